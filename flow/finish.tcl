# ----------------------------------------------------------------------------
# finish.tcl
# Fill, hand-off views and final timing of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

set final $::env(FLOW_FINAL)

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells put in after routing can break the spacing
# to wires on M1.
filler_placement $filler_masters
check_placement -verbose

# ============================================================================
# Spare flops
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[cf]\d+_flop\d$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Views
# ============================================================================

save_stage 1
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $final.v
extract_wires $final.def $final.spef

# ============================================================================
# Reports
# ============================================================================

report_scene_slack final_scenes.rpt
report_design_area                                     > [stage_report final_area.rpt]
report_worst_slack -max -digits 1                      > [stage_report final_slack.rpt]
report_tns -digits 1                                   >> [stage_report final_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report final_slack.rpt]
report_clock_latency -digits 1                         > [stage_report final_latency.rpt]
report_clock_skew -digits 1                            > [stage_report final_skew.rpt]
report_clock_skew -hold -digits 1                      >> [stage_report final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report final_limits.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report final_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report final_hold_paths.rpt]
report_power -scene ss_func                            > [stage_report final_power.rpt]
report_wire_length -summary -detailed_route            > [stage_report final_wires.rpt]
