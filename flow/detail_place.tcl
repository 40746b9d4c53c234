# ----------------------------------------------------------------------------
# detail_place.tcl
# Design repair and legal placement of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

# ============================================================================
# Repair
# ============================================================================

# The scan enable is held by case analysis in this mode, so it is named for
# repair: its thousands of loads get a buffer tree like any other net.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area                                     > [stage_report placed_area.rpt]
report_worst_slack -max -digits 1                      > [stage_report placed_slack.rpt]
report_tns -digits 1                                   >> [stage_report placed_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report placed_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report placed_limits.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report placed_paths.rpt]
report_failing_paths -format tsv -slack_max 0 -file [stage_report placed_failing.tsv]

# A trial global route of a copy tells where the placement will crowd the
# router; the design itself is not routed here.
set routable [check_routability -report_file [stage_report placed_congestion.rpt]]
set report [open [stage_report placed_routability.rpt] w]
puts $report "routable $routable"
close $report

save_stage 1
