# ----------------------------------------------------------------------------
# loop_slack.tcl
# Setup slack of the release loop of each destination
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage
read_spef $::env(FLOW_SPEF)
read_constraints

# The loop starts at the head flags, the round-robin state, the credit flag
# and the enables, and ends at the release unit's registers.
set report [open $::env(LOOP_REPORT) w]
puts $report [format "%-6s %10s  %s" dest "slack (ps)" "worst path"]
for {set dest 0} {$dest < 4} {incr dest} {
  set starts [get_cells [list \
    "g_dest\\\[$dest\\\].u_release.head_oldest*" \
    "g_dest\\\[$dest\\\].u_release.release_last*" \
    "g_dest\\\[$dest\\\].u_release.head_marker*" \
    "g_dest\\\[$dest\\\].u_egress.credit_available*" \
    "u_regs.dest_enable_q\\\[$dest\\\]*" \
    "g_dest\\\[$dest\\\].u_throttle.allow_q*"]]
  set ends [get_pins "g_dest\\\[$dest\\\].u_release.*/D"]
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "loop slack: no path found for destination $dest"
  }
  puts $report [format "%-6d %10.1f  %s -> %s" $dest [sta::time_sta_ui [$path slack]] \
    [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
}
close $report
