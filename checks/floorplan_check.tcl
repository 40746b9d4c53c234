# ----------------------------------------------------------------------------
# floorplan_check.tcl
# Floorplan and scan targets held against the layout
# ----------------------------------------------------------------------------

# Run in the layout tool from the project root. FLOW_IN names the database,
# CHECK_STAGE is floorplan (before placement, scan flops swapped in), placed
# or routed, and FLOW_REPORTS the folder of the report. Any fault, or a step
# that cannot be made, ends the run with exit 1.

source flow/settings.tcl
source flow/common.tcl

# ============================================================================
# Targets of the specification
# ============================================================================

set target_utilization 0.52
set utilization_margin 0.005
set target_aspect      1.6
set aspect_margin      0.01
set target_chains      16
set chain_spread       0.10
set top_signal_layer   M7
set target_supply      {M8 M9}
set allowed_orients    {R0 MY MX R180}
set slvt_limit         0.25

set stage   $::env(CHECK_STAGE)
set faults  {}
set figures {}

proc fault {kind text} {
  lappend ::faults [format "%-12s %s" $kind $text]
}
proc figure {name value} {
  lappend ::figures [format "%-34s %s" $name $value]
}

if {$stage ni {floorplan placed routed}} {
  error "floorplan check: CHECK_STAGE is '$stage', not floorplan, placed or routed"
}

set_thread_count $flow_threads
read_kit_timing
read_db $::env(FLOW_IN)
read_sdc $flow_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ ""} $name }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ============================================================================
# Settings against the targets
# ============================================================================

if {abs($core_utilization - $target_utilization) > 1e-9} {
  fault settings "core_utilization $core_utilization, the specification asks $target_utilization"
}
if {abs($core_aspect - $target_aspect) > 1e-9} {
  fault settings "core_aspect $core_aspect, the specification asks $target_aspect"
}
if {$scan_chains != $target_chains} {
  fault settings "scan_chains $scan_chains, the specification asks $target_chains"
}
lassign [split $signal_layers -] low_layer high_layer
if {[[$tech findLayer $high_layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fault settings "signal layers $signal_layers reach above $top_signal_layer"
}
if {$supply_layers ne $target_supply} {
  fault settings "supply layers $supply_layers, the specification asks $target_supply"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {$core_width / $core_height}]
figure "core (um)" [format "%.3f x %.3f" $core_width $core_height]
figure "aspect" [format "%.3f" $aspect]
if {abs($aspect - $target_aspect) > $aspect_margin} {
  fault outline [format "aspect %.3f, target %.2f" $aspect $target_aspect]
}

set cell_area  0.0
set macro_area 0.0
set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $size}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
figure "utilization (${stage})" [format "%.2f %%" [expr {100 * $utilization}]]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_margin} {
  fault utilization [format "%.2f %% at floorplan, target %.0f %%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {$cells == 0} {
  fault cells "the database holds no standard cells"
} else {
  figure "SLVT share" [format "%.1f %% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
  if {$slvt > $slvt_limit * $cells} {
    fault threshold [format "SLVT %.1f %% of cells, limit %.0f %%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
  }
}

# ============================================================================
# Macros
# ============================================================================

set staging {}
set boards  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [plain [$inst getName]]
  if {![regexp {g_dest\[(\d)\]} $name -> dest]} {
    fault macro "$name belongs to no destination"
    continue
  }
  if {[regexp {u_stage.*u_ram_p(\d)_(lo|hi)} $name -> pair half]} {
    dict set staging $dest,$pair,$half $inst
  } elseif {[string match *u_board* $name]} {
    dict set boards $dest $inst
  } else {
    fault macro "$name is neither staging nor scoreboard"
  }
  if {[$inst getOrient] ni $allowed_orients} {
    fault macro "$name is turned [$inst getOrient]"
  }
}
if {[dict size $staging] != 16 || [dict size $boards] != 4} {
  fault macro "[dict size $staging] staging and [dict size $boards] scoreboard macros, 16 and 4 expected"
}

set quarter [expr {$core_width / 4.0}]
set channels {}
dict for {key inst} $staging {
  lassign [split $key ,] dest pair half
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  set want [expr {$half eq "lo" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fault macro "$name is [$inst getOrient], its pins must face the channel ($want)"
  }
  set left [microns [$box xMin]]
  if {$left < $core_lx + $dest * $quarter - 0.01 || [microns [$box xMax]] > $core_lx + ($dest + 1) * $quarter + 0.01} {
    fault macro "$name lies outside the quarter of destination $dest"
  }
  if {abs([microns [$box yMax]] - ($core_uy - $north_band)) > 0.1} {
    fault macro [format "%s top at %.3f um, not %.1f um under the north edge" $name [microns [$box yMax]] $north_band]
  }
  if {$half eq "lo" && [dict exists $staging $dest,$pair,hi]} {
    set partner [[dict get $staging $dest,$pair,hi] getBBox]
    set channel [expr {[microns [$partner xMin]] - [microns [$box xMax]]}]
    lappend channels $channel
    if {abs($channel - $pair_channel) > 0.1} {
      fault macro [format "channel of destination %d pair %d is %.3f um, not %.1f" $dest $pair $channel $pair_channel]
    }
  }
}
if {[llength $channels]} {
  figure "pair channels (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}
dict for {dest inst} $boards {
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  if {$centre < $core_lx + $dest * $quarter || $centre > $core_lx + ($dest + 1) * $quarter} {
    fault macro "$name lies outside the quarter of destination $dest"
  }
  foreach pair {0 1} {
    if {![dict exists $staging $dest,$pair,lo]} continue
    if {[$box yMax] > [[[dict get $staging $dest,$pair,lo] getBBox] yMin]} {
      fault macro "$name is not south of the staging macros of destination $dest"
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [expr {round($macro_halo * $dbu) - 1}]
set inside 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain [$inst getName]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep lx ly ux uy owner
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      incr inside
      if {$inside <= 5} {
        fault keepout "[plain [$inst getName]] lies in the halo of $owner"
      }
    }
  }
}
if {$inside > 5} {
  fault keepout "[expr {$inside - 5}] more cells in macro halos"
}
figure "cells in halos" $inside

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
figure "soft blockages" $soft
if {$soft != [llength $channel_mouths]} {
  fault keepout "$soft soft blockages, the settings ask [llength $channel_mouths]"
}

# ============================================================================
# Pins
# ============================================================================

# Edge, layer and order of each port group; groups on one edge follow one
# another in the order listed, west to east or north to south.
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  [[lindex $boxes 0] getTechLayer] getName
}
proc along {bterm side} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : -([$box yMin] + [$box yMax]) / 2}
}

set groups {
  north {qout0_* qout1_* qout2_* qout3_*}
  south {qin0_* qin1_* qin2_* qin3_*}
  west  {tkt_*}
  east  {h* clk_* rst_* scan_*}
}
set layers [dict create north $pin_layer_north south $pin_layer_south east $pin_layer_east west $pin_layer_west]

set placed_pins 0
dict for {side patterns} $groups {
  set previous ""
  foreach pattern $patterns {
    set positions {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
      if {[llength [$bterm getBPins]] == 0} {
        fault pins "$name has no pin"
        continue
      }
      incr placed_pins
      if {[side_of $bterm] ne $side} {
        fault pins "$name is on the [side_of $bterm] edge, not $side"
      }
      if {[pin_layer $bterm] ne [dict get $layers $side]} {
        fault pins "$name is on [pin_layer $bterm], not [dict get $layers $side]"
      }
      lappend positions [along $bterm $side]
    }
    if {![llength $positions]} {
      fault pins "no port matches $pattern"
      continue
    }
    set first [tcl::mathfunc::min {*}$positions]
    set last  [tcl::mathfunc::max {*}$positions]
    if {$previous ne "" && $first < $previous} {
      fault pins "$pattern begins before the group ahead of it on the $side edge"
    }
    set previous $last
  }
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
figure "pins checked" "$placed_pins of $ports"
if {$placed_pins != $ports} {
  fault pins "[expr {$ports - $placed_pins}] ports belong to no group"
}

# ============================================================================
# Routing and supply layers
# ============================================================================

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $target_supply} {
          fault layers "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set found {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fault layers "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set found [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer $target_supply {
    if {![dict exists $found $layer]} { fault layers "$net has no $layer mesh" }
  }
  figure "$net layers" [lsort [dict keys $found]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$net getSWires] {
    fault layers "signal net [$net getName] has special wires"
  }
}

# Every routed wire and via of a signal net stays within the signal layers.
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [[$via getTopLayer] getRoutingLevel]
  }
  [$shape getTechLayer] getRoutingLevel
}

if {$stage eq "routed"} {
  set routed 0
  set above 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $shapes begin $wire
    set highest 0
    while {[$shapes next $shape]} {
      set highest [expr {max($highest, [shape_level $shape])}]
    }
    if {$highest > $top_level} {
      incr above
      if {$above <= 5} {
        fault layers "signal net [plain [$net getName]] is routed above $top_signal_layer"
      }
    }
  }
  if {$above > 5} {
    fault layers "[expr {$above - 5}] more signal nets routed above $top_signal_layer"
  }
  figure "routed signal nets" $routed
  if {$routed == 0} {
    fault layers "the routed layout holds no signal wire"
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# The scan inputs, flops, latch and outputs of a chain follow one another
# through buffers and inverters that repair may have put on their nets.
proc successors {net} {
  set next {}
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [regexp {^SDFH} $master]) || ($pin eq "D" && $master eq $::scan_lockup_master)} {
        lappend next $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend ends [$port getName] }
    }
  }
  list $next $ends
}

if {$stage in {placed routed}} {
  set clock_of {}
  foreach clock {clk_core clk_fabric} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }

  set in_chain {}
  set lengths {}
  set fabric_chains 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault chains "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domain clk_core
    set after_latch 0
    set last ""
    while 1 {
      lassign [successors $net] next ends
      if {[llength $next] + [llength $ends] != 1} {
        fault chains "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [plain [$last getName]]}]"
        break
      }
      if {[llength $ends]} {
        if {[lindex $ends 0] ne "scan_out\[$chain\]"} {
          fault chains "chain $chain ends on [lindex $ends 0]"
        }
        break
      }
      set inst [lindex $next 0]
      if {[[$inst getMaster] getName] eq $scan_lockup_master} {
        set after_latch 1
        set net [[$inst findITerm Q] getNet]
        continue
      }
      set name [$inst getName]
      if {[dict exists $in_chain $name]} {
        fault chains "[plain $name] is in two chains or a loop"
        break
      }
      dict set in_chain $name $chain
      set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
      if {$clock ne $domain} {
        if {$clock eq "clk_fabric" && $domain eq "clk_core" && $after_latch} {
          set domain clk_fabric
          incr fabric_chains
        } else {
          fault chains "chain $chain passes from $domain to $clock at [plain $name] without a lockup latch"
          set domain $clock
        }
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault chains "chain $chain breaks at [plain $name]"
        break
      }
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fault chains "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend lengths $length
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      incr flops
      if {![dict exists $in_chain [$inst getName]]} {
        fault chains "[plain [$inst getName]] is in no chain"
      }
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
      fault chains "[plain [$inst getName]] is no scan flop"
    }
  }
  if {[llength $lengths] == $target_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    figure "chains" "$target_chains, $shortest to $longest flops, $flops in all"
    if {$longest - $shortest > $chain_spread * $shortest} {
      fault chains "lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}] %"
    }
  }
  if {$fabric_chains != 1} {
    fault chains "the clk_fabric flops close $fabric_chains chains, one expected"
  }
}

# ============================================================================
# Release regions
# ============================================================================

# Each destination's release region spans its quarter from the bottom of its
# scoreboard macro to the staging row; the density is that of the standard
# cells over the room that the rows leave there.
if {$stage in {placed routed}} {
  for {set dest 0} {$dest < 4} {incr dest} {
    if {![dict exists $boards $dest] || ![dict exists $staging $dest,0,lo]} continue
    set lx [expr {round(($core_lx + $dest * $quarter) * $dbu)}]
    set ux [expr {round(($core_lx + ($dest + 1) * $quarter) * $dbu)}]
    set ly [[[dict get $boards $dest] getBBox] yMin]
    set uy [[[dict get $staging $dest,0,lo] getBBox] yMin]
    set room 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x0 [expr {max([$box xMin], $lx)}]
      set x1 [expr {min([$box xMax], $ux)}]
      if {$x1 > $x0 && [$box yMin] >= $ly && [$box yMax] <= $uy} {
        set room [expr {$room + [microns [expr {$x1 - $x0}]] * [microns [$box dy]]}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
      lassign [$inst getLocation] x y
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set used [expr {$used + [area [$inst getBBox]]}]
      }
    }
    if {$room <= 0} {
      fault regions "release region $dest has no rows"
      continue
    }
    figure "release region $dest density" [format "%.1f %% (%.0f um2 free)" [expr {100 * $used / $room}] [expr {$room - $used}]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open [stage_report floorplan_check_$stage.rpt] w]
foreach line $figures {
  puts $report $line
}
puts $report ""
foreach line [lrange $faults 0 99] {
  puts $report $line
}
puts $report "[llength $faults] faults"
close $report

foreach line $figures {
  puts $line
}
foreach line [lrange $faults 0 19] {
  puts $line
}
if {[llength $faults]} {
  puts stderr "floorplan check ($stage): [llength $faults] faults"
  exit 1
}
puts "floorplan check ($stage): clean"
