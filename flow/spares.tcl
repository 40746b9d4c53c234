# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell groups of fred, placed after global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Standard-cell area
# ============================================================================

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc in_macro {x y clearance} {
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x > $lx - $clearance && $x < $ux + $clearance && $y > $ly - $clearance && $y < $uy + $clearance} {
      return 1
    }
  }
  return 0
}

proc unit_centre {prefix {clock ""}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    if {$clock ne ""} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getName] ne [[[$::block findBTerm $clock] getNet] getName]} continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell in $prefix"
  }
  list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

proc free_site {x y} {
  set step 0.0
  while {[in_macro $x $y [expr {$::macro_halo + $::spare_clearance}]]} {
    set step [expr {$step + 1.0}]
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
      if {![in_macro [expr {$x + $dx}] [expr {$y + $dy}] [expr {$::macro_halo + $::spare_clearance}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  list $x $y
}

# ============================================================================
# Group sites
# ============================================================================

# The level's site script lists each site as {x y clock role}.
source $spare_site_script

# ============================================================================
# Cover
# ============================================================================

# Standard cells as globally placed; a cell still too far from every site
# gets a site of its own. Cells that global placement left over a macro are
# skipped, since legalization moves them into the channels.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[in_macro $x $y $macro_halo]} continue
  lappend cells [list $x $y]
}

proc farthest {} {
  set worst 0.0
  set where {}
  foreach cell $::cells {
    lassign $cell x y
    set nearest 1e9
    foreach site $::sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest < $worst} break
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $cell
    }
  }
  list $worst {*}$where
}

set added 0
lassign [farthest] worst worst_x worst_y
while {$worst > $spare_reach} {
  set worst_x [expr {min(max($worst_x, $core_lx + $spare_group_width), $core_ux - $spare_group_width)}]
  lappend sites [list {*}[free_site $worst_x $worst_y] clk_core cover]
  incr added
  if {$added > 20} {
    error "spares: cells still [format %.1f $worst] um from a group after $added added groups"
  }
  lassign [farthest] worst worst_x worst_y
}

# ============================================================================
# Groups
# ============================================================================

# Each gate's inputs are tied so that its series stack is held off: low for
# NAND, AOI, XOR, inverter and buffer, high for NOR and OAI. Each flop takes
# the scan enable on D as on SE. D is then timed from the scan_en port in
# mode scan and held by its case analysis in mode func, as SE is, so the
# flop loads 0 and keeps it, and the equivalence check sees a constant next
# state. The flops stay free of dont_touch until the finish stage, because
# the scan stitch, the tree builder and hold repair must still connect their
# clock, scan and enable pins.
set group_cells {
  flop0 SDFHx1_ASAP7_75t_L  {}
  flop1 SDFHx1_ASAP7_75t_L  {}
  nand0 NAND2x1_ASAP7_75t_L lo
  nand1 NAND2x1_ASAP7_75t_L lo
  nor0  NOR2x1_ASAP7_75t_L  hi
  nor1  NOR2x1_ASAP7_75t_L  hi
  inv0  INVx1_ASAP7_75t_L   lo
  inv1  INVx1_ASAP7_75t_L   lo
  aoi   AOI22x1_ASAP7_75t_L lo
  oai   OAI22x1_ASAP7_75t_L hi
  xor   XOR2x2_ASAP7_75t_L  lo
  buf   BUFx2_ASAP7_75t_L   lo
  tielo TIELOx1_ASAP7_75t_L {}
  tiehi TIEHIx1_ASAP7_75t_L {}
}
set first_row {flop0 nand0 nor0 inv0 aoi xor tielo}

set scan_enable [[$block findBTerm scan_en] getNet]
set counts [dict create clk_core 0 clk_fabric 0]
set report [open [stage_report spares.rpt] w]
puts $report [format "%-10s %-10s %-10s %8s %8s" group clock role x y]

foreach site $sites {
  lassign $site x y clock role
  set index [dict get $counts $clock]
  dict incr counts $clock
  set group [format "spare_%s%02d" [expr {$clock eq "clk_core" ? "c" : "f"}] $index]

  set insts {}
  foreach {cell master tie} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$cell]
    dict set insts $cell $inst
  }
  set low  [odb::dbNet_create $block ${group}_lo]
  set high [odb::dbNet_create $block ${group}_hi]
  [[dict get $insts tielo] findITerm L] connect $low
  [[dict get $insts tiehi] findITerm H] connect $high

  foreach {cell master tie} $group_cells {
    if {$tie eq ""} continue
    foreach iterm [[dict get $insts $cell] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "lo" ? $low : $high}]
      }
    }
  }

  set clock_net [[$block findBTerm $clock] getNet]
  foreach bit {0 1} {
    set flop [dict get $insts flop$bit]
    [$flop findITerm QN] connect [odb::dbNet_create $block ${group}_q$bit]
    [$flop findITerm D] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
  }
  $low  setDoNotTouch 1
  $high setDoNotTouch 1

  # Two abutted rows at the site, legalized with the rest
  set row_x(0) [expr {round(($x - 1.8) * $dbu)}]
  set row_x(1) $row_x(0)
  foreach {cell master tie} $group_cells {
    set inst [dict get $insts $cell]
    set row [expr {$cell in $first_row ? 0 : 1}]
    $inst setLocation $row_x($row) [expr {round(($y + 0.27 * $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    set row_x($row) [expr {$row_x($row) + [[$inst getMaster] getWidth]}]
    if {![string match flop* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%-10s %-10s %-10s %8.2f %8.2f" $group $clock $role $x $y]
}

# ============================================================================
# Report
# ============================================================================

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_[cf]\d+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts $report ""
puts $report [format "%-26s %8d" "groups on clk_core" [dict get $counts clk_core]]
puts $report [format "%-26s %8d" "groups on clk_fabric" [dict get $counts clk_fabric]]
puts $report [format "%-26s %8d" "groups added to cover" $added]
puts $report [format "%-26s %8.1f um2" "spare area" $spare_area]
puts $report [format "%-26s %8.2f %%" "spare share of cell area" [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "%-26s %8.1f um" "farthest cell from a site" $worst]
close $report

save_stage
