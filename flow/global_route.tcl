# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing and timing repair of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_report global_route_congestion.rpt] -verbose

# ============================================================================
# Timing repair
# ============================================================================

estimate_wires -global_routing
report_scene_slack global_route_before_repair.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells

# A delay cell of hold repair can end on a long scan wire, over the slew
# limit, so the limits are repaired once more behind it.
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_report global_route_congestion.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_wires -global_routing
report_scene_slack global_route_scenes.rpt
report_design_area                                     > [stage_report global_route_area.rpt]
report_worst_slack -max -digits 1                      > [stage_report global_route_slack.rpt]
report_tns -digits 1                                   >> [stage_report global_route_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report global_route_slack.rpt]
report_clock_latency -digits 1                         > [stage_report global_route_latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report global_route_limits.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report global_route_paths.rpt]
report_wire_length -summary -global_route              > [stage_report global_route_wires.rpt]
check_antennas -report_file [stage_report global_route_antennas.rpt]

save_stage
