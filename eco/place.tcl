# ----------------------------------------------------------------------------
# place.tcl
# Throttle cells into the routed fred database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Frozen cells
# ============================================================================

remove_fillers

# Clock-pin slew of every leaf at SS on the frozen wires, for the choice of
# leaves for the new flops below
read_spef $::env(ECO_FROZEN_SPEF)
set leaf_slew {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  dict set leaf_slew [$net getName] $worst
}

set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}

# ============================================================================
# Netlist patch
# ============================================================================

set new_insts {}
set changed_nets {}

proc eco_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::new_insts [odb::dbInst_create $::block $cell_master $name]
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: connection $inst_name/$pin to $net_name names nothing"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets $net_name 1
}

source $::env(ECO_EDITS)

set new_flops {}
foreach inst $new_insts {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them flops"

# ============================================================================
# First positions
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean of the frozen cells on its nets, so the
# legalizer puts it in the nearest free sites. Cells that touch only new
# cells take the mean of those, in a few rounds.
set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set position {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq [$inst getName]} continue
        if {[dict exists $is_new $other_name]} {
          if {![dict exists $position $other_name]} continue
          lassign [dict get $position $other_name] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    error "eco: no position found for [$inst getName]"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock leaves
# ============================================================================

# A leaf is plain when only buffers lie between it and the clock port, so a
# new flop on it is never gated. Leaves that clock a port register are left
# alone, because their skew is bounded at the ports.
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

# Port registers: flops next to a signal port, through port buffers only
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach branch [buffered_nets $net] {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
          dict set port_registers [[$iterm getInst] getName] 1
        }
      }
    }
  } else {
    set current $net
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[regexp {^SDFH} [[$driver getMaster] getName]]} {
        dict set port_registers [$driver getName] 1
        break
      }
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set current [[$driver findITerm A] getNet]
    }
  }
}
puts "eco: [dict size $port_registers] port registers"

set clock_root [$block findNet clk_core]
set leaf_of {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[dict exists $is_new [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict set leaves [$net getName] 1
}
# A leaf takes new flops only if its clock pins see at most 52 ps of slew at
# SS before the change, about 38 ps at TT. Four new flops raised a leaf's TT
# slew by up to 11 ps, so the TT target of 55 ps then holds.
set leaf_slew_limit 52.0
set free_leaves {}
dict for {name unused} $leaves {
  set net [$block findNet $name]
  if {![plain_leaf $net $clock_root]} continue
  set serves_port 0
  foreach iterm [$net getITerms] {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      set serves_port 1
    }
  }
  if {$serves_port} continue
  if {![dict exists $leaf_slew $name] || [dict get $leaf_slew $name] > $leaf_slew_limit} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set free_leaves $name [centre [$iterm getInst]]
    }
  }
}
puts "eco: [dict size $free_leaves] plain clk_core leaves without port registers, at most $leaf_slew_limit ps of slew at SS"
if {![dict size $free_leaves]} {
  error "eco: no plain clk_core leaf to hang the new flops on"
}

set leaf_added {}
set leaf_limit 4
foreach flop $new_flops {
  lassign [dict get $position [$flop getName]] x y
  set best ""
  dict for {name point} $free_leaves {
    if {[dict exists $leaf_added $name] && [dict get $leaf_added $name] >= $leaf_limit} continue
    lassign $point bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $name
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "eco: every plain leaf near [$flop getName] is full"
  }
  [$flop findITerm CLK] connect [$block findNet $best]
  dict set changed_nets $best 1
  dict incr leaf_added $best
}

# ============================================================================
# Scan chains
# ============================================================================

# Each new flop joins the clk_core part of the nearest chain: it goes in
# after a clk_core flop whose chain successor is a clk_core flop too, so it
# never lands behind a lockup latch.
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(HB|BUF)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

proc core_flop {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    if {[$net getName] eq "clk_fabric"} {
      return 0
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[dict exists $is_new [$inst getName]]} continue
  lappend chain_flops [list $inst {*}[centre $inst]]
}

set used_links {}
foreach flop $new_flops {
  lassign [dict get $position [$flop getName]] x y
  set candidates {}
  foreach entry $chain_flops {
    lassign $entry inst cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  set linked 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set before [lindex $candidate 1]
    if {[dict exists $used_links [$before getName]]} continue
    if {![core_flop $before]} continue
    set successor [scan_successor $before]
    if {$successor eq "NULL"} continue
    if {![core_flop [$successor getInst]]} continue

    # A spare flop keeps its own scan links, so the change touches no spare.
    if {[$before isDoNotTouch] || [[$successor getInst] isDoNotTouch]} continue

    # The new flop takes the successor's scan input, and its QN, which
    # already drives its own loads, feeds the successor.
    set scan_net [$successor getNet]
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm SE] connect [[$before findITerm SE] getNet]
    dict set changed_nets [$scan_net getName] 1
    dict set changed_nets [[[$before findITerm SE] getNet] getName] 1
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    dict set used_links [$before getName] 1
    set linked 1
    break
  }
  if {!$linked} {
    error "eco: no clk_core chain link near [$flop getName]"
  }
}

# ============================================================================
# Legalization
# ============================================================================

# Frozen cells are locked while the new ones are legalized, then set back.
# A site of space on each side of a new cell keeps its pins reachable
# beside the frozen wires on M2.
dict for {name status} $frozen_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
set new_names {}
foreach inst $new_insts {
  lappend new_names [$inst getName]
}
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
check_placement -verbose
dict for {name status} $frozen_status {
  [$block findInst $name] setPlacementStatus $status
}

set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
set moved [expr {double($moved) / [$block getDbUnitsPerMicron]}]
set report [open [stage_report eco_place.rpt] w]
puts $report [format "%-34s %8d" "cells added" [llength $new_insts]]
puts $report [format "%-34s %8d" "flops added" [llength $new_flops]]
puts $report [format "%-34s %8d" "plain leaves used" [dict size $leaf_added]]
puts $report [format "%-34s %8.1f" "largest legalization move (um)" $moved]
close $report

# Nets whose pins changed, for the router
set changed_file [open [file rootname $::env(FLOW_OUT)].nets w]
puts $changed_file [join [lsort [dict keys $changed_nets]] "\n"]
close $changed_file

save_stage 1
