# ----------------------------------------------------------------------------
# extract.tcl
# Wire parasitics of a routed DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance comes from the cut layers, which the kit leaves at zero,
# so they take the platform's values (kilohms per cut in its RC script).
set technology [ord::get_db_tech]
set script [open $rc_script]
foreach line [split [read $script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$technology findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)

# The header's date is left empty, so that one layout always gives the same
# file, which the hand-off compares byte for byte.
exec sed -i {0,/^\*DATE /s/^\*DATE .*/*DATE ""/} $::env(EXTRACT_SPEF)
