# ----------------------------------------------------------------------------
# repair.tcl
# Timing of every endpoint after the ECO route, and repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Timing
# ============================================================================

extract_wires [file rootname $::env(FLOW_OUT)]_routed.def [file rootname $::env(FLOW_OUT)]_routed.spef
report_scene_slack eco_before_repair.rpt

set worst_setup 1e9
set worst_hold  1e9
foreach scene [sta::scenes] {
  set worst_setup [expr {min($worst_setup, [worst_slack -max -scene [$scene name]])}]
  set worst_hold  [expr {min($worst_hold,  [worst_slack -min -scene [$scene name]])}]
}
set slew_violations [sta::max_slew_violation_count]
puts "eco repair: worst setup $worst_setup ps, worst hold $worst_hold ps, $slew_violations slew violations before repair"

# ============================================================================
# Repair
# ============================================================================

# Setup keeps a margin over the constraints' uncertainty. Hold is repaired
# to zero on the extracted wires, since a margin of 1 ps here already
# buffered about 450 frozen paths that meet hold at sign-off; the second
# round takes what the route after the first leaves.
set eco_setup_margin 10
set eco_hold_margin  0

# Frozen cells keep their size and place: repair may only add cells or
# resize the ones the ECO added.
set frozen {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![string match *u_throttle* [$inst getName]] && ![string match u_regs.throttle_q* [$inst getName]]} {
    lappend frozen $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set changed {}
if {$worst_setup < $eco_setup_margin || $worst_hold < $eco_hold_margin || $slew_violations} {
  set frozen_names {}
  set frozen_status {}
  foreach inst $frozen {
    if {![$inst isDoNotTouch]} {
      lappend frozen_names [$inst getName]
    }
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_dont_touch [get_cells $frozen_names]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set count_before [llength [$block getInsts]]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_cells
  set hold_added [expr {[llength [$block getInsts]] - $count_before}]
  repair_design
  set slew_added [expr {[llength [$block getInsts]] - $count_before - $hold_added}]
  puts "eco repair: $hold_added cells for hold, $slew_added for slew"
  unset_dont_touch [get_cells $frozen_names]
  detailed_placement
  check_placement -verbose
  dict for {name status} $frozen_status {
    [$block findInst $name] setPlacementStatus $status
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

set report [open [stage_report eco_repair.rpt] w]
puts $report [format "%-34s %8.1f" "worst setup before (ps)" $worst_setup]
puts $report [format "%-34s %8.1f" "worst hold before (ps)" $worst_hold]
puts $report [format "%-34s %8d" "slew violations before" $slew_violations]
puts $report [format "%-34s %8d" "cells added by repair" $added]
puts $report [format "%-34s %8d" "cells resized by repair" $resized]
puts $report [format "%-34s %8d" "nets to route again" [dict size $changed]]
close $report

set changed_file [open [file rootname $::env(FLOW_OUT)].nets w]
puts $changed_file [join [lsort [dict keys $changed]] "\n"]
close $changed_file

save_stage 1
