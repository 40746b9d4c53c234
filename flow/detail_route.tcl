# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing and antenna repair of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

# ============================================================================
# Route
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [stage_report route_drc.rpt] -droute_time_limit $route_time_limit

# ============================================================================
# Hold on extracted wires
# ============================================================================

# Global routes place the clock arrivals 17 to 52 ps late, unevenly over the
# branches, so hold is repaired once more on the extracted layout and the
# touched nets are routed again.
extract_wires [file rootname $::env(FLOW_OUT)].def [file rootname $::env(FLOW_OUT)].spef

set routed_hold_margin 10
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_cells
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [stage_report route_drc.rpt] -droute_time_limit $route_time_limit

# ============================================================================
# Antennas
# ============================================================================

# The kit has no diode cell, so what the router's own cure leaves is mended
# with metal bridges.
set antennas [check_antennas -report_file [stage_report route_antennas.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [stage_report route_drc.rpt] -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file [stage_report route_antennas.rpt]]
}

# ============================================================================
# Reports
# ============================================================================

detailed_route -check_only -output_drc [stage_report route_drc.rpt]
set drc [open [stage_report route_drc.rpt]]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
set report [open [stage_report route_drc_count.rpt] w]
puts $report [format "%-22s %8s" "router violations" $violations]
puts $report [format "%-22s %8s" "antenna violations" $antennas]
close $report

report_wire_length -summary -detailed_route > [stage_report route_wires.rpt]

save_stage
