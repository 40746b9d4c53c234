# ----------------------------------------------------------------------------
# metal_finish.tcl
# Final views and new-path timing of the metal change
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

set final $::env(FLOW_FINAL)

# ============================================================================
# Views
# ============================================================================

# Fill stays as the base layers left it.
save_stage 1
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $final.v

extract_wires $final.def $final.spef

# ============================================================================
# New paths
# ============================================================================

# Every path into the flag and into read data bit 17, and out of the flag,
# at each corner and mode on the extracted wires
set flag_flop  [lindex [split [string trim [exec grep -m1 flop $::env(METAL_SPARES)]] "\n"] 0]
set endpoints  [list "$flag_flop/D" "u_bridge.held_rdata\[17\]\$_DFF_P_/D"]

set report [stage_report metal_paths.rpt]
close [open $report w]
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  foreach pin $endpoints {
    foreach check {max min} {
      exec echo "scene $scene_name, [expr {$check eq "max" ? "setup" : "hold"}]" >> $report
      report_checks -scenes $scene_name -to [get_pins $pin] -path_delay $check -format end \
        -digits 1 >> $report
    }
  }
}

report_scene_slack metal_final_scenes.rpt
report_checks -path_delay max -through [get_nets {credit_flag_next credit_flag_read}] -group_path_count 4 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > [stage_report metal_setup_paths.rpt]
report_checks -path_delay min -through [get_nets {credit_flag_next credit_flag_read}] -group_path_count 4 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > [stage_report metal_hold_paths.rpt]
report_worst_slack -max -digits 1                      > [stage_report metal_final_slack.rpt]
report_tns -digits 1                                   >> [stage_report metal_final_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report metal_final_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report metal_final_limits.rpt]
