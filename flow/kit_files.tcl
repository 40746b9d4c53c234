# ----------------------------------------------------------------------------
# kit_files.tcl
# Kit file lists of the settings, for make
# ----------------------------------------------------------------------------

# tclsh flow/kit_files.tcl NAME.. prints the named settings on one line.

source [file join [file dirname [info script]] settings.tcl]
set words {}
foreach name $argv {
  lappend words {*}[set $name]
}
puts [join $words " "]
