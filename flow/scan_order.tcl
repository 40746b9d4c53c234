# ----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains of fred stitched again along the clock tree
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage once the trees are built. The chains of the
# stitch stage follow location, so the two flops of a hop often hang on
# different clock gates, and hold then pays the derates of both branches.
# Here the flops are taken in the order of a walk through each tree, so that
# the flops of a leaf follow one another and a hop between leaves joins
# leaves that part low in the tree and lie close together.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Walk of the trees
# ============================================================================

# The loads of a clock net, split into flops and the nets driven by the
# cells that pass the clock on (buffers, inverters and clock gates)
proc clock_loads {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    set output "NULL"
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set output [$out getNet]
      }
    }
    if {$output ne "NULL" && ([$output getSigType] eq "CLOCK" || [regexp {^(BUF|INV|ICG)} [$master getName]])} {
      lappend children $output
    }
  }
  list $flops $children
}

proc branch_flops {net} {
  if {[dict exists $::branch_of $net]} {
    return [dict get $::branch_of $net]
  }
  lassign [clock_loads $net] flops children
  foreach child $children {
    lappend flops {*}[branch_flops $child]
  }
  dict set ::branch_of $net $flops
  return $flops
}

proc branch_centre {net} {
  set x 0.0
  set y 0.0
  set flops [branch_flops $net]
  foreach inst $flops {
    lassign [scan_centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set count [llength $flops]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# The flops of a net come first, nearest first from where the walk stands,
# then its branches, nearest centre first. ::cursor is left at the last flop.
proc walk_tree {net} {
  lassign [clock_loads $net] flops children
  set order {}
  while {[llength $flops]} {
    set best 0
    set nearest ""
    set index 0
    foreach inst $flops {
      set gap [distance $::cursor [scan_centre $inst]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    set ::cursor [scan_centre $inst]
  }
  set children [lmap child $children {
    if {![llength [branch_flops $child]]} continue
    set child
  }]
  while {[llength $children]} {
    set best 0
    set nearest ""
    set index 0
    foreach child $children {
      set gap [distance $::cursor [branch_centre $child]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set best $index
      }
      incr index
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    lappend order {*}[walk_tree $child]
  }
  return $order
}

# Both walks start at the middle of the east edge, where the scan ports are.
set die [$block getDieArea]
set east_middle [list [$die xMax] [expr {([$die yMin] + [$die yMax]) / 2}]]
set branch_of {}
set cursor $east_middle
set core [walk_tree [[$block findBTerm clk_core] getNet]]
set cursor $east_middle
set fabric [walk_tree [[$block findBTerm clk_fabric] getNet]]

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
set walked [concat $core $fabric]
if {$flops != [llength $walked] || [llength [lsort -unique $walked]] != [llength $walked]} {
  error "scan order: $flops scan flops, of which the trees reach [llength $core] on clk_core and [llength $fabric] on clk_fabric"
}

# ============================================================================
# Chains
# ============================================================================

# Every chain takes an equal share of the flops. The clk_fabric flops close
# the chain whose clk_core part ends nearest them.
set total  [expr {[llength $core] + [llength $fabric]}]
set length [expr {double($total) / $scan_chains}]
set fabric_x 0.0
set fabric_y 0.0
foreach inst $fabric {
  lassign [scan_centre $inst] x y
  set fabric_x [expr {$fabric_x + double($x) / [llength $fabric]}]
  set fabric_y [expr {$fabric_y + double($y) / [llength $fabric]}]
}
set fabric_chain 0
set nearest ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {int(round(($chain + 1) * $length)) - [llength $fabric] - 1}]
  set gap [distance [list $fabric_x $fabric_y] [scan_centre [lindex $core $last]]]
  if {$nearest eq "" || $gap < $nearest} {
    set nearest $gap
    set fabric_chain $chain
  }
}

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
  set order [lrange $core $taken [expr {$end - 1}]]
  set taken $end
  if {$chain == $fabric_chain} {
    lappend order lockup {*}$fabric
  }
  lappend chains $order
}

# No chain may end on the first stage of a synchronizer, where the crossing
# check would see the scan output as a second reader of the asynchronous
# input. Such a flop changes places with the nearest one before it.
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
# Chain ends
# ============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A chain starts on the net that the buffers of its scan_in port hand to the
# first scan input, and ends on the input of the first buffer of its
# scan_out port, or on the port itself.
proc chain_entry {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [output_net $inst Y]
      }
    }
    if {$next eq ""} {
      error "scan order: scan_in\[$chain\] reaches no scan input"
    }
    set net $next
  }
}

proc chain_exit {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set sink $bterm
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan order: scan_out\[$chain\] has no driver"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]] || $loads != 1} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

set entries {}
set exits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend entries [chain_entry $chain]
  lappend exits [chain_exit $chain]
}

# ============================================================================
# Stitch
# ============================================================================

# Every scan input and chain end is taken off its net first. The nets are
# kept by name, because the clean-up below destroys some of them.
set old_nets {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach sink $exits {
  lappend old_nets [[$sink getNet] getName]
  $sink disconnect
}

set latch "NULL"
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch $inst
  }
}
if {$latch eq "NULL"} {
  error "scan order: no lockup latch"
}

set report [open [stage_report scan_chains.rpt] w]
puts $report [format "%-6s %7s  %-s" chain flops "first, last"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $entries $chain]
  set flops 0
  set last_flop ""
  foreach item [lindex $ordered $chain] {
    if {$item eq "lockup"} {
      # The latch is open while the clk_core flop before it holds, so the
      # clk_fabric flop after it samples a stable bit.
      [$latch findITerm D] disconnect
      [$latch findITerm CLK] disconnect
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      $latch setLocation {*}[scan_centre $last_flop]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
      continue
    }
    [$item findITerm SI] connect $previous
    set previous [output_net $item QN]
    set last_flop $item
    incr flops
  }
  [lindex $exits $chain] connect $previous
  puts $report [format "%-6d %7d  %s, %s" $chain $flops [[lindex [lindex $ordered $chain] 0] getName] [$last_flop getName]]
}
close $report

# Buffers that served only the old chains go.
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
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
