# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1 > [stage_report global_place_slack.rpt]
report_tns -digits 1              >> [stage_report global_place_slack.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [stage_report global_place_paths.rpt]

save_stage
