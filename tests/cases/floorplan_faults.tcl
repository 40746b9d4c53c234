# ----------------------------------------------------------------------------
# floorplan_faults.tcl
# Broken copy of the placed layout for the floorplan check
# ----------------------------------------------------------------------------

# Each edit breaks one target of the floorplan check, which must then fail.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A staging macro turned so that its pins leave the channel
foreach inst [$block getInsts] {
  if {[string match *u_ram_p0_lo* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# An ingress pin moved from the south to the north edge
set die [$block getDieArea]
place_pin -pin_name {qin0_data[5]} -layer $pin_layer_north \
  -location [list 100.0 [expr {[$die yMax] / double($dbu) - 0.2}]] -pin_size {0.024 0.4}

# A cell placed into the halo of a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMax] + 100}] [$macro yMin]
    break
  }
}

# A scan chain cut open at one flop
set cut 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr cut] == 5000} {
    [$inst findITerm SI] disconnect
    break
  }
}

# A soft blockage that the settings do not ask for
create_blockage -region {20 20 30 30} -soft

write_db $::env(FLOW_OUT)
