# ----------------------------------------------------------------------------
# clock_tree.tcl
# Port buffers, clock trees and timing repair of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 0

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan enable is held by case analysis in the functional mode, which
# buffer_ports leaves out, so its buffer is put in by hand.
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell $port_buffer \
  -buffer_name scan_en_port -net_name scan_en_port

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The macros leave the tree while it is built, so that they are not put on
# a macro tree of their own far ahead of the registers. Each is hung on the
# register tree afterwards.
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_insts $inst
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set clock_name [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# ============================================================================
# Trees
# ============================================================================

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# A leaf net serves a macro if only buffers lie between it and the clock
# port, so the macro is neither gated nor inverted. The two clock pins of a
# macro load 50 fF, far more than a leaf can carry, so each macro gets a
# buffer of its own beside the nearest leaf buffer. That buffer hangs
# macro_clock_lead levels above the leaf, so the macro is clocked ahead of
# the write registers and its 50 ps of hold need fewer buffers. The buffer
# is put at the clock pins and legalized out of the halo from there.
#
# Spare flops are left out of the choice of leaf. The north-band spares
# make leaves of their own beside the stage macros, which drew eight or
# nine macro buffers onto one tree net.
#
# The macro buffers that hang from one tree net share a branch buffer, put
# at their centre, so the net takes one input more and not several. The
# tree builder has balanced it without them, and their load made every
# register below it late (the egress data of g_dest[3] by 17 ps in release
# 1.2). The branch costs a buffer delay, which the lead of three levels
# gives back.
proc plain_leaf {net root} {
  if {[dict exists $::leaf_of $net]} {
    return [dict get $::leaf_of $net]
  }
  set plain 0
  if {$net eq $root} {
    set plain 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set plain [plain_leaf [[$driver findITerm A] getNet] $root]
      }
    }
  }
  dict set ::leaf_of $net $plain
  return $plain
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_root [$block findNet $clock_name]
set leaf_of {}
set leaf_set {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_[cf]\d+_flop\d$} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![plain_leaf $net $clock_root]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_set [$iterm getInst] 1
    }
  }
}
set leaf_buffers [dict keys $leaf_set]
if {![llength $leaf_buffers]} {
  error "clock tree: no register hangs on a plain leaf of [$clock_root getName]"
}

set macro_buffer [$db findMaster $macro_clock_buffer]
set branches {}
set spots {}
set index 0
foreach inst $macro_insts {
  lassign [centre_of [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]] x y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [centre_of [$buffer getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $buffer
      set nearest $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set parent [[$driver findITerm A] getNet]
  }
  if {![dict exists $branches $parent]} {
    set branch [odb::dbInst_create $block $macro_buffer macro_branch_[dict size $branches]]
    set branch_net [odb::dbNet_create $block macro_branch_net_[dict size $branches]]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $parent
    [$branch findITerm Y] connect $branch_net
    dict set branches $parent [list $branch $branch_net]
  }
  lassign [dict get $branches $parent] branch branch_net
  dict lappend spots $branch [list $x $y]

  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

dict for {branch points} $spots {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  $branch setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $branch setPlacementStatus PLACED
}

repair_clock_nets
detailed_placement

# ============================================================================
# Scan order
# ============================================================================

source flow/scan_order.tcl

# ============================================================================
# Tree balance
# ============================================================================

# The port budgets count from the registers' mean clock arrival from here on.
set ::clock_tree_built 1
estimate_wires -placement

# The scan mode times both clocks from one source, so the small clk_fabric
# tree would launch into clk_core long before it captures. Buffers ahead of
# its root bring its mean arrival up to that of clk_core.
set core_mean [mean_clock_arrival clk_core ss_scan]
set fabric_net [[$block findBTerm clk_fabric] getNet]
set delays 0
while {[mean_clock_arrival clk_fabric ss_scan] < $core_mean - $balance_margin} {
  insert_buffer -net [$fabric_net getName] -buffer_cell $tree_delay_buffer \
    -buffer_name fabric_delay -net_name fabric_delay
  incr delays
  if {$delays > 20} {
    error "clock tree: clk_fabric still early after $delays delay buffers"
  }
  estimate_parasitics -placement
}
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

estimate_wires -placement
repair_timing -setup -setup_margin $tree_setup_margin

# The delay cells, barred elsewhere for their weak drive, give hold repair
# the most delay for its area.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_wires -placement
report_scene_slack tree_scenes.rpt
report_cts -out_file [stage_report tree.rpt]
report_clock_latency -digits 1                         > [stage_report tree_latency.rpt]
report_clock_skew -digits 1                            > [stage_report tree_skew.rpt]
report_clock_skew -hold -digits 1                      >> [stage_report tree_skew.rpt]
report_design_area                                     > [stage_report tree_area.rpt]
report_worst_slack -max -digits 1                      > [stage_report tree_slack.rpt]
report_tns -digits 1                                   >> [stage_report tree_slack.rpt]
report_worst_slack -min -digits 1                      >> [stage_report tree_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report tree_limits.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report tree_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1          > [stage_report tree_hold_paths.rpt]

save_stage 1
