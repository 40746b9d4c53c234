# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final views and timing of the ECO layout
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

set final $::env(FLOW_FINAL)

# ============================================================================
# Fill
# ============================================================================

filler_placement $filler_masters
check_placement -verbose

# ============================================================================
# Views
# ============================================================================

save_stage 1
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $final.v

extract_wires $final.def $final.spef

# ============================================================================
# Reports
# ============================================================================

report_scene_slack eco_final_scenes.rpt
report_design_area                                     > [stage_report eco_final_area.rpt]
report_worst_slack -max -digits 1                      > [stage_report eco_final_slack.rpt]
report_tns -digits 1                                   >> [stage_report eco_final_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report eco_final_slack.rpt]
report_clock_skew -digits 1                            > [stage_report eco_final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report eco_final_limits.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report eco_final_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report eco_final_hold_paths.rpt]
