# ----------------------------------------------------------------------------
# pins.tcl
# Port pins of fred_tall on their edges
# ----------------------------------------------------------------------------

# Sourced by the level's floorplan, which sets the outline, band height and
# scoreboard place.

proc grid_point {grid axis value} {
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [microns [lindex $lines 0]]
  set pitch [expr {[microns [lindex $lines 1]] - $first}]
  expr {$first + round(($value - $first) / $pitch) * $pitch}
}

# Ports spread evenly from one point of an edge to another, in the order
# given, each on a track of its layer
proc spread_pins {ports side from to layer} {
  set grid  [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set depth 0.4
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + $index * $step}]
    switch $side {
      north { set location [list [grid_point $grid x $along] [expr {$::die_uy - $depth / 2}]] }
      south { set location [list [grid_point $grid x $along] [expr {$depth / 2}]] }
      east  { set location [list [expr {$::die_ux - $depth / 2}] [grid_point $grid y $along]] }
      west  { set location [list [expr {$depth / 2}] [grid_point $grid y $along]] }
    }
    set size [expr {$side in {north south} ? [list 0.024 $depth] : [list $depth 0.024]}]
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# ============================================================================
# Ingress west, egress east
# ============================================================================

# Source and destination n share band n, numbered from south to north.
for {set unit 0} {$unit < $band_count} {incr unit} {
  set from [expr {$core_ly + $unit * $band_height + 1.0}]
  set to   [expr {$from + $band_height - 2.0}]
  spread_pins [concat qin${unit}_valid [bus qin${unit}_data 128] qin${unit}_ready] west $from $to $pin_layer_west
  spread_pins [concat qout${unit}_valid [bus qout${unit}_data 128] qout${unit}_credit] east $from $to $pin_layer_east
}

# ============================================================================
# Ticket stream south
# ============================================================================

# Centred under the release regions, whose scoreboards take the broadcast
set ticket_ports  [concat tkt_valid [bus tkt_data 40] tkt_ready]
set ticket_centre [expr {($row_east + $board_x) / 2.0}]
set ticket_span   [expr {0.48 * ([llength $ticket_ports] - 1)}]
spread_pins $ticket_ports south [expr {$ticket_centre - $ticket_span / 2}] [expr {$ticket_centre + $ticket_span / 2}] $pin_layer_south

# ============================================================================
# Control, clocks, resets and scan north
# ============================================================================

set north_ports [concat \
  hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready \
  clk_core clk_fabric rst_core_n rst_fabric_n \
  hreadyout hresp [bus hrdata 32] \
  scan_en [bus scan_in 16] [bus scan_out 16]]
spread_pins $north_ports north [expr {$core_lx + 2.0}] [expr {$core_ux - 2.0}] $pin_layer_north

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: ports without a pin: [lrange $unplaced 0 9]"
}
