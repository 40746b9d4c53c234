# ----------------------------------------------------------------------------
# route.tcl
# Incremental routing of the changed nets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Changed and held nets
# ============================================================================

set changed {}
set changed_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $changed_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name not found"
  }
  dict set changed $name $net
}
close $changed_file

# Clock nets and the nets between the ports and their registers keep their
# wires. The router would otherwise also move them while it clears the
# changed nets' violations, and their skew and budgets are bounded.
proc clock_net {net} {
  if {[string match clknet_* [$net getName]] || [$net getName] in {clk_core clk_fabric}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && ([string match ICG* $master] || [string match clkbuf* [[$iterm getInst] getName]])} {
      return 1
    }
    if {$pin in {CLK rclk wclk clk}} {
      return 1
    }
  }
  return 0
}

# A metal-only change holds every wire but those of the changed nets.
set hold_all [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "all"}]

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $changed [$net getName]]} continue
  if {[$net getWire] eq "NULL"} continue
  if {$hold_all || [clock_net $net] || [llength [$net getBTerms]]} {
    dict set held [$net getName] $net
  }
}

# Port buffers: the net on their far side is held too
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set far [$other getNet]
      if {$far eq "NULL" || $far eq $net || [$far getSigType] in {POWER GROUND}} continue
      if {[dict exists $changed [$far getName]] || [$far getWire] eq "NULL"} continue
      dict set held [$far getName] $far
    }
  }
}

# ============================================================================
# Changed nets that keep their wires
# ============================================================================

# A metal-only change keeps the wires of the nets it changes, so that only
# the layers of the new wires change. A changed net is cut at the pins it
# lost, and only its new pins are routed, to the kept wire. The kept wire
# must come back whole, and the route's violations are read on the result.
set keep [expr {[info exists ::env(ECO_KEEP)] && $::env(ECO_KEEP)}]
set pending {}
set routed $changed
if {$keep} {
  if {![info exists ::env(ECO_LAYERS)]} {
    error "eco route: keeping wires needs ECO_LAYERS"
  }
  source eco/wire_keep.tcl
  set keep_top [layer_number [lindex [split $::env(ECO_LAYERS) -] 1]]
  set pending [keep_prepare $changed $keep_top [stage_report eco_keep.rpt]]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL" && ![dict exists $pending $name]} {
      dict set held $name $net
      dict unset routed $name
    }
  }
}
puts "eco route: [dict size $changed] changed nets, [dict size $routed] to route, [dict size $held] held nets"

# ============================================================================
# Held nets as special wires
# ============================================================================

proc wire_digest {net} {
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes "via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return $shapes
}

# The router reads a special net's wires as fixed shapes and never rips
# them up, so marking the held nets special is enough. Each wire's shapes
# are kept, to show afterwards that none moved.
set digest {}
dict for {name net} $held {
  dict set digest $name [wire_digest $net]
  $net setSpecial
}

# ============================================================================
# Routing
# ============================================================================

# A metal-only change may keep to a band of layers, so that the masks above
# stay as they are.
set layer_options {}
if {[info exists ::env(ECO_LAYERS)] && $keep} {
  # Kept wire above the band leaves the routed nets for the route (see
  # keep_open), so the band holds for them all.
  set_routing_layers -signal $::env(ECO_LAYERS)
  set_net_routing -layers $::env(ECO_LAYERS) [dict keys $routed]
} elseif {[info exists ::env(ECO_LAYERS)]} {
  set_routing_layers -signal $::env(ECO_LAYERS)
  lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
  set layer_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Frozen nets whose wires cross a new cell show up as violations of the
# first round. Their wires are taken out and routed again, in up to three
# more rounds.
proc route_round {nets round} {
  global_route -start_incremental
  if {$round == 0 && $::keep} {
    set ::lifted [keep_open $::pending $::keep_top]
  }
  foreach net $nets {
    if {[dict exists $::pending [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [stage_report eco_route_congestion_$round.rpt]
  detailed_route {*}$::layer_options \
    -output_drc [stage_report eco_route_drc.rpt] -verbose 0
}

proc violation_nets {} {
  set nets {}
  set drc [open [stage_report eco_route_drc.rpt]]
  foreach line [split [read $drc] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $drc
  return [dict keys $nets]
}

set rerouted {}
set released {}
set released_clocks {}
route_round [dict values $routed] 0
# With kept wires the route sees pins of the kept nets as freed and their
# wires as special, so its violations are read only once these are back.
set rounds [expr {$keep ? 0 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set again {}
  foreach name [violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $held $name] && $hold_all} {
      error "eco route: held net $name is in a routing violation"
    }
    if {[dict exists $held $name]} {
      # A held net under a new cell is let go and routed again. The
      # legalizer does not see wires, so a new flop can land under a clock
      # net's M2 wire. At most two clock nets may be let go, so that the
      # tree's trunks never move, and the clock checks of the sign-off
      # judge the nets that were.
      if {[clock_net $net]} {
        dict set released_clocks $name 1
        if {[dict size $released_clocks] > 2} {
          error "eco route: more than two held clock nets lie under new cells ([dict keys $released_clocks])"
        }
      }
      $net clearSpecial
      dict unset held $name
      dict set released $name 1
      puts "eco route: held net $name lies under a new cell and is routed again"
    }
    lappend again $net
    dict set rerouted $name 1
  }
  if {![llength $again]} break
  puts "eco route: round $round routes [llength $again] nets again"
  route_round $again $round
}

# ============================================================================
# Held nets back
# ============================================================================

if {$keep} {
  keep_close $lifted

  detailed_route -check_only -output_drc [stage_report eco_route_drc.rpt] -verbose 0
  dict for {name entry} $pending {
    set final [wire_elements [[$block findNet $name] getWire]]
    set missing [uncovered_boxes [lindex $entry 0] $final]
    if {[llength $missing]} {
      error "eco route: kept wire of $name lost [llength $missing] pieces, first [lindex $missing 0]"
    }
  }

  # New wire of each routed net by layer
  set report [open [stage_report eco_keep_wire.rpt] w]
  puts $report [format "%-26s %8s  %s" net "new (um)" "by layer (um)"]
  dict for {name net} $routed {
    set final [element_lengths [wire_elements [$net getWire]]]
    set kept {}
    if {[dict exists $pending $name]} {
      set kept [element_lengths [lindex [dict get $pending $name] 0]]
    }
    set total 0.0
    set layers {}
    foreach layer [lsort [dict keys $final]] {
      set length [dict get $final $layer]
      if {[dict exists $kept $layer]} {
        set length [expr {$length - [dict get $kept $layer]}]
      }
      if {$length > 0.0005} {
        lappend layers [format "%s %.2f" $layer $length]
        set total [expr {$total + $length}]
      }
    }
    puts $report [format "%-26s %8.2f  %s" $name $total [join $layers ", "]]
  }
  close $report
}

set changed_held 0
dict for {name net} $held {
  $net clearSpecial
  if {[$net getWire] eq "NULL" || [wire_digest $net] ne [dict get $digest $name]} {
    incr changed_held
    puts "eco route: held net $name changed"
  }
}

set unrouted 0
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "eco route: changed net $name has no wire"
  }
}

# Cut branches end in dead ends by design, and are counted apart.
set violations 0
set dead_ends 0
if {[file exists [stage_report eco_route_drc.rpt]]} {
  set drc [open [stage_report eco_route_drc.rpt]]
  set text [read $drc]
  close $drc
  set dead_ends [regexp -all -line {^\s*violation type: DeadEnd} $text]
  set violations [expr {[regexp -all -line {^\s*violation type} $text] - $dead_ends}]
}

set report [open [stage_report eco_route.rpt] w]
puts $report [format "%-34s %8d" "changed nets" [dict size $changed]]
puts $report [format "%-34s %8d" "held nets" [dict size $held]]
puts $report [format "%-34s %8d" "frozen nets routed again" [llength [dict keys $rerouted]]]
puts $report [format "%-34s %8d" "held nets let go under new cells" [dict size $released]]
puts $report [format "%-34s %8d" "of them clock nets" [dict size $released_clocks]]
puts $report [format "%-34s %8d" "held nets changed" $changed_held]
puts $report [format "%-34s %8d" "changed nets left unrouted" $unrouted]
puts $report [format "%-34s %8d" "routing violations" $violations]
if {$keep} {
  puts $report [format "%-34s %8d" "dead ends of cut branches" $dead_ends]
}
close $report

if {$changed_held || $unrouted} {
  error "eco route: $changed_held held nets changed, $unrouted changed nets unrouted"
}

save_stage 1
