# ----------------------------------------------------------------------------
# port_skew.tcl
# Port-register clock spread about the mean arrival
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

# The routed layout is timed with its extracted wires, an earlier stage with
# the estimate named in SKEW_WIRES.
if {[info exists ::env(SKEW_SPEF)]} {
  read_spef $::env(SKEW_SPEF)
  read_scene_constraints
} elseif {[info exists ::env(SKEW_WIRES)]} {
  estimate_wires $::env(SKEW_WIRES)
} else {
  error "port skew: neither SKEW_SPEF nor SKEW_WIRES is set"
}

# ============================================================================
# Port registers
# ============================================================================

# A port register is one that a timed path joins to a port in the mode,
# as the sign-off counts them. The resets, bounded by set_max_delay alone,
# give no port budget, so their synchronizers are left out.
set mode   [expr {[info exists ::env(SKEW_MODE)] ? $::env(SKEW_MODE) : "func"}]
set scenes [lmap scene [sta::scenes] { $scene name }]
set scenes [lsearch -all -inline $scenes *_$mode]

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -glob $untimed_ports $name] < 0} {
    lappend inputs $port
  }
}

set registers {}
foreach scene $scenes {
  foreach end [find_timing_paths -from $inputs -path_delay max -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [[get_property $end endpoint] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
}

# ============================================================================
# Spread
# ============================================================================

set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-10s %-12s %10s %10s %10s  %s" clock scene registers "mean (ps)" "skew (ps)" register]
foreach clock {clk_core clk_fabric} {
  set arrivals [::clock_arrival::sinks $clock]
  foreach scene $scenes {
    set pins [dict get $arrivals $scene]
    set mean [::clock_arrival::mean $pins]
    set worst -1.0
    set count 0
    dict for {pin time} $pins {
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      incr count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set where [get_full_name $pin]
      }
    }
    puts $report [format "%-10s %-12s %10d %10.1f %10.1f  %s" $clock $scene $count \
      $mean $worst $where]
  }
}
close $report
