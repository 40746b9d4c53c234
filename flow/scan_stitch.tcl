# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains of fred, stitched by location
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

set fabric {}
foreach cell [all_registers -clock clk_fabric -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend fabric $inst
  }
}
set core {}
foreach cell [all_registers -clock clk_core -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend core $inst
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != [llength $core] + [llength $fabric]} {
  error "scan stitch: $flops scan flops, of which [llength $core] on clk_core and [llength $fabric] on clk_fabric"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Chain order
# ============================================================================

# A chain takes a horizontal band of flops and runs through it in lanes,
# east to west and back, so that it begins and ends on the east side where
# the scan ports are.
proc serpentine {insts lanes} {
  set by_y [lsort -integer -decreasing -index 2 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set count [llength $by_y]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last  [expr {($lane + 1) * $count / $lanes - 1}]
    set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lmap e [lrange $by_y $first $last] {list [lindex $e 0] [lindex $e 1]}]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set total  [expr {[llength $core] + [llength $fabric]}]
set length [expr {double($total) / $scan_chains}]

# The clk_fabric flops close the chain whose band lies level with them.
set fabric_y 0.0
foreach inst $fabric {
  set fabric_y [expr {$fabric_y + [lindex [centre $inst] 1]}]
}
set fabric_y [expr {$fabric_y / max(1, [llength $fabric])}]
set core_by_y [lsort -integer -decreasing -index 2 [lmap inst $core {list $inst {*}[centre $inst]}]]
set above 0
foreach entry $core_by_y {
  if {[lindex $entry 2] > $fabric_y} { incr above }
}
set fabric_chain [expr {min($scan_chains - 1, int($above / $length))}]

set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {int(round(($chain + 1) * $length))}]
  if {$chain >= $fabric_chain} {
    set end [expr {$end - [llength $fabric]}]
  }
  if {$chain == $scan_chains - 1} {
    set end [llength $core]
  }
  set band [lmap entry [lrange $core_by_y $taken [expr {$end - 1}]] {lindex $entry 0}]
  set taken $end
  set order [serpentine $band $scan_lanes]
  if {$chain == $fabric_chain} {
    lappend order lockup {*}[serpentine $fabric 2]
  }
  lappend chains $order
}

# No chain may end on the first stage of a synchronizer: the crossing check
# would see the scan output as a second reader of the asynchronous input.
# Such a flop changes places with the nearest one before it.
set ordered {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && ([lindex $order $index] eq "lockup" || [string match $sync_first_stage [[lindex $order $index] getName]])} {
    incr index -1
  }
  if {$index != $last} {
    set item  [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $last]]
    set order [lreplace $order $last $last $item]
  }
  lappend ordered $order
}

# ============================================================================
# Stitch
# ============================================================================

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

# The outputs were tied low until now; their tie cells and buffers go once
# nothing reads them.
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend old_nets $net
  }
}

set lockup_master [$db findMaster $scan_lockup_master]
set report [open [stage_report scan_chains.rpt] w]
puts $report [format "%-6s %7s  %-s" chain flops "first, last"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $ordered $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set flops 0
  set last_flop ""
  foreach item $order {
    if {$item eq "lockup"} {
      # The lockup latch is open while the clk_core flop before it holds, so
      # the clk_fabric flop after it samples a stable bit whatever the skew
      # between the two trees.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      $latch setLocation {*}[centre $last_flop]
      $latch setPlacementStatus PLACED
      set previous [pin_net $latch Q]
      continue
    }
    [$item findITerm SI] connect $previous
    set previous [pin_net $item QN]
    set last_flop $item
    incr flops
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts $report [format "%-6d %7d  %s, %s" $chain $flops [[lindex $order 0] getName] [$last_flop getName]]
}
close $report

foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set before "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set before [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $before
  }
}

save_stage

# The netlist of this stage is the one proved against the RTL.
write_verilog -remove_cells [list $tap_master] [file rootname $::env(FLOW_OUT)].v
