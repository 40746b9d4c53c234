# ----------------------------------------------------------------------------
# spare_sites.tcl
# Spare group sites of the derivative's floorplan
# ----------------------------------------------------------------------------

# Sourced by the spare stage, whose procs find macros and units.

# The staging row is the two rows of macros nearest the north edge, the even
# sources' macros above the odd ones'. The spaces between its columns, core
# edges included, are its channels.
set staging_uy 0.0
foreach box $macro_boxes {
  set staging_uy [expr {max($staging_uy, [lindex $box 3])}]
}
set upper {}
foreach box $macro_boxes {
  if {abs([lindex $box 3] - $staging_uy) < 0.01} {
    lappend upper $box
  }
}
set upper      [lsort -real -index 0 $upper]
set upper_ly   [lindex $upper 0 1]
set staging_ly $upper_ly
foreach box $macro_boxes {
  if {[lindex $box 3] <= $upper_ly + 0.01 && [lindex $box 3] > $upper_ly - 3 * $macro_halo} {
    set staging_ly [expr {min($staging_ly, [lindex $box 1])}]
  }
}

set channels {}
set left $core_lx
foreach box [concat $upper [list [list $core_ux 0 $core_ux 0]]] {
  set width [expr {[lindex $box 0] - $left - 2 * $macro_halo}]
  if {$width >= $spare_channel_width} {
    lappend channels [list [expr {($left + [lindex $box 0]) / 2.0}] $width]
  }
  set left [lindex $box 2]
}

set sites {}

# The north band is crossed low and each channel entered at its mouth. A
# channel wide enough for a group takes a third at mid-height, since its
# middle lies farther than the reach from both ends. A gap too narrow for a
# group gets its mouth site just south of the row.
set north_y  [expr {$staging_uy + $macro_halo + $spare_mouth_depth / 2}]
set middle_y [expr {($staging_uy + $staging_ly) / 2}]
foreach channel $channels {
  lassign $channel x width
  lappend sites [list $x $north_y clk_core north]
  if {$width >= $spare_group_width} {
    lappend sites [list $x [expr {$staging_ly + $macro_halo + $spare_mouth_depth / 4}] clk_core mouth]
    lappend sites [list $x $middle_y clk_core middle]
  } else {
    lappend sites [list $x [expr {$staging_ly - $macro_halo - $spare_mouth_depth}] clk_core mouth]
  }
}

# Regular grid south of the staging row, off the macros
set grid_uy  [expr {$staging_ly - $macro_halo - 2 * $spare_mouth_depth}]
set columns  [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows     [expr {int(ceil(($grid_uy - $core_ly) / $spare_pitch))}]
set pitch_x  [expr {($core_ux - $core_lx) / $columns}]
set pitch_y  [expr {($grid_uy - $core_ly) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
    if {[in_macro $x $y [expr {$macro_halo + $spare_clearance}]]} continue
    lappend sites [list $x $y clk_core grid]
  }
}

# Beside the units that a late fix is most likely to touch
lassign [unit_centre u_regs.] x y
lappend sites [list {*}[free_site [expr {$x - $spare_beside}] $y] clk_core registers]
lappend sites [list {*}[free_site [expr {$x + $spare_beside}] $y] clk_core registers]
lassign [unit_centre u_bridge. clk_fabric] x y
lappend sites [list {*}[free_site $x [expr {$y - $spare_beside}]] clk_fabric bridge]
lappend sites [list {*}[free_site $x [expr {$y + $spare_beside}]] clk_fabric bridge]
for {set dest 0} {$dest < 4} {incr dest} {
  lassign [unit_centre "g_dest\\\[$dest\\\].u_release."] x y
  lappend sites [list {*}[free_site $x $y] clk_core release]
}
