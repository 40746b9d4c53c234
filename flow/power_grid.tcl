# ----------------------------------------------------------------------------
# power_grid.tcl
# Supply rails, straps and mesh of fred
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 along the rows, straps on M5 to M7, and the M8 and M9
# mesh that carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper cut_pitch} $grid_cut_pitch {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
}

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins run across them on M4: M5 straps over each macro
# reach down to them and up to the M6 straps of the core grid. The grid's
# halo is kept off the macros' top and bottom, so that the core straps reach
# the rails of the rows just outside the keep-out.
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo 0.0] \
  -voltage_domains CORE
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Strap slivers
# ============================================================================

# Where the macro grids of two neighbouring pairs meet in the gap between
# them, pdngen clips a macro strap to a sliver one via wide, which still
# feeds the short rows there. The sliver ends flush with its last via and
# misses the M5 end enclosure, so it is drawn again a little longer.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set min_dbu  [expr {round([lindex $macro_straps 1] * $dbu)}]
set overhang [expr {round(0.020 * $dbu)}]
set slivers  0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= $min_dbu} continue
      set layer [$box getTechLayer]
      set area  [list [$box xMin] [expr {[$box yMin] - $overhang}] [$box xMax] [expr {[$box yMax] + $overhang}]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$area STRIPE
      incr slivers
    }
  }
}
puts "power grid: $slivers strap slivers lengthened"

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD -error_file [stage_report grid_vdd.rpt]
check_power_grid -net VSS -error_file [stage_report grid_vss.rpt]

save_stage
