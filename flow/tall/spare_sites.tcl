# ----------------------------------------------------------------------------
# spare_sites.tcl
# Spare group sites of fred_tall's bands
# ----------------------------------------------------------------------------

# Sourced by the spare stage, whose procs find macros and units.

set sites {}

# ============================================================================
# Pair channels
# ============================================================================

# A channel lies between two macros of one band that stand less than a
# pair channel and two halos apart. Its site sits at the middle of the
# channel, which keeps both mouths within reach.
set boxes [lsort -real -index 0 [lsort -real -index 1 $macro_boxes]]
foreach box $boxes {
  lassign $box lx ly ux uy
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {abs($oly - $ly) > 0.01 || $olx <= $ux} continue
    set gap [expr {$olx - $ux}]
    if {$gap <= $pair_channel + 2 * $macro_halo && $gap - 2 * $macro_halo >= $spare_group_width} {
      lappend sites [list [expr {($ux + $olx) / 2.0}] [expr {($ly + $uy) / 2.0}] clk_core channel]
    }
  }
}

# ============================================================================
# Grid
# ============================================================================

set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
    if {[in_macro $x $y [expr {$macro_halo + $spare_clearance}]]} continue
    lappend sites [list $x $y clk_core grid]
  }
}

# ============================================================================
# Units
# ============================================================================

# Beside the units that a late fix is most likely to touch
lassign [unit_centre u_regs.] x y
lappend sites [list {*}[free_site [expr {$x - $spare_beside}] $y] clk_core registers]
lappend sites [list {*}[free_site [expr {$x + $spare_beside}] $y] clk_core registers]
lassign [unit_centre u_bridge. clk_fabric] x y
lappend sites [list {*}[free_site [expr {$x - $spare_beside}] $y] clk_fabric bridge]
lappend sites [list {*}[free_site [expr {$x + $spare_beside}] $y] clk_fabric bridge]
for {set dest 0} {$dest < 4} {incr dest} {
  lassign [unit_centre "g_dest\\\[$dest\\\].u_release."] x y
  lappend sites [list {*}[free_site $x $y] clk_core release]
}
