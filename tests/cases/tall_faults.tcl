# ----------------------------------------------------------------------------
# tall_faults.tcl
# One broken copy of the placed layout of fred_tall
# ----------------------------------------------------------------------------

# TALL_FAULT names the edit. The floorplan check must fail on the copy and
# name the fault.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} { expr {double($value) / $::dbu} }

set band_height [expr {[microns [$core dy]] / 4.0}]

switch $::env(TALL_FAULT) {
  edge {
    # An ingress pin moved from the west to the north edge
    place_pin -pin_name {qin0_data[5]} -layer $pin_layer_north \
      -location [list 60.0 [expr {[microns [$die yMax]] - 0.2}]] -pin_size {0.024 0.4}
  }
  band {
    # An egress pin of destination 0 moved up the east edge into band 2
    place_pin -pin_name {qout0_data[3]} -layer $pin_layer_east \
      -location [list [expr {[microns [$die xMax]] - 0.2}] [expr {[microns [$core yMin]] + 2.5 * $band_height + 0.3}]] \
      -pin_size {0.4 0.024}
  }
  macro {
    # A staging macro of destination 1 moved 30 um north, across its band's
    # north edge
    set moved 0
    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq {g_dest[1].u_stage.u_ram_p0_lo.u_macro}} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(30.0 * $dbu)}]
        $inst setPlacementStatus FIRM
        incr moved
      }
    }
    if {$moved != 1} {
      error "tall faults: $moved staging macros p0_lo of destination 1 found, 1 expected"
    }
  }
  outline {
    # The die one row taller than the frozen outline, which also takes it
    # over the area limit
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set taller [odb::Rect]
    $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]
    $block setDieArea $taller
  }
  default {
    error "tall faults: TALL_FAULT is '$::env(TALL_FAULT)', not edge, band, macro or outline"
  }
}

write_db $::env(FLOW_OUT)
