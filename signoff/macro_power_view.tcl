# ----------------------------------------------------------------------------
# macro_power_view.tcl
# Macro timing view without its internal power tables
# ----------------------------------------------------------------------------

# The kit's view of the 128x64 macro charges 1.345 pJ on every clock edge of
# each clock pin, about 7.7 mW a macro at 1.125 GHz. The specification sets
# the macro's power for IR analysis at 1.5 mW at 1.125 GHz, scaled with the
# clock to 1.67 mW for fred_fast, which each level's limits add to each
# instance, so the sign-off reads a copy of the view without internal power
# and with every timing table unchanged. Usage: tclsh macro_power_view.tcl IN OUT

lassign $argv source target

set input [open $source r]
set lines [split [read $input] "\n"]
close $input

set kept    {}
set depth   0
set removed 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    incr removed
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}

if {$removed == 0} {
  puts stderr "macro_power_view: no internal_power group in $source"
  exit 1
}

file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "macro_power_view: $removed internal power groups removed, $target written"
