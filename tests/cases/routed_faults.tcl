# ----------------------------------------------------------------------------
# routed_faults.tcl
# Broken copy of the routed layout for the floorplan check
# ----------------------------------------------------------------------------

# Each edit breaks one target of the floorplan check, which must then fail.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# A third of the LVT logic cells swapped to SLVT. The spare cells are
# dont_touch on the routed layout, which refuses a swap.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$inst isDoNotTouch]} continue
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> cell]} continue
  if {[incr swapped] % 3} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# A signal net rerouted on the M8 supply layer
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint [expr {20 * $dbu}] [expr {40 * $dbu}]
  $encoder addPoint [expr {40 * $dbu}] [expr {40 * $dbu}]
  $encoder end
  break
}

write_db $::env(FLOW_OUT)
