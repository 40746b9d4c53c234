# ----------------------------------------------------------------------------
# pins.tcl
# Port pins of fred_rf64 along its edges
# ----------------------------------------------------------------------------

# Sourced by the derivative's floorplan once the macros stand. The edges and
# orders are fred's, spread over the longer outline.

# Ports spread evenly between two points of one edge, in the order given,
# each on a track of its layer.
proc spread_pins {ports side from to layer} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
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

proc grid_point {grid axis value} {
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [microns [lindex $lines 0]]
  set pitch [expr {[microns [lindex $lines 1]] - $first}]
  expr {$first + round(($value - $first) / $pitch) * $pitch}
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

set quarter [expr {$core_width / 4.0}]

# Egress north and ingress south, numbered west to east under their units
for {set unit 0} {$unit < 4} {incr unit} {
  set from [expr {$core_lx + $unit * $quarter + 1.0}]
  set to   [expr {$from + $quarter - 2.0}]
  spread_pins [concat qout${unit}_valid [bus qout${unit}_data 128] qout${unit}_credit] north $from $to $pin_layer_north
  spread_pins [concat qin${unit}_valid [bus qin${unit}_data 128] qin${unit}_ready] south $from $to $pin_layer_south
}

# Ticket stream west, level with the top of the release regions
set ticket_ports [concat tkt_valid [bus tkt_data 40] tkt_ready]
spread_pins $ticket_ports west [expr {$staging_y - 2.0}] [expr {$staging_y - 2.0 - 0.48 * 41}] $pin_layer_west

# Control, clocks, resets and scan east, below the macro row
set east_ports [concat \
  hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready \
  hreadyout hresp [bus hrdata 32] \
  clk_core clk_fabric rst_core_n rst_fabric_n \
  scan_en [bus scan_in 16] [bus scan_out 16]]
spread_pins $east_ports east [expr {$staging_y - 2.0}] [expr {$core_ly + 2.0}] $pin_layer_east

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

