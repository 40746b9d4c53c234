# ----------------------------------------------------------------------------
# spare_sites.tcl
# Spare group sites of fred's floorplan
# ----------------------------------------------------------------------------

# Sourced by the spare stage, whose procs find macros and units.

# The staging row is the row of macros nearest the north edge. The spaces
# between its macros, core edges included, are its channels.
set staging_uy 0.0
foreach box $macro_boxes {
  set staging_uy [expr {max($staging_uy, [lindex $box 3])}]
}
set staging {}
foreach box $macro_boxes {
  if {abs([lindex $box 3] - $staging_uy) < 0.01} {
    lappend staging $box
  }
}
set staging    [lsort -real -index 0 $staging]
set staging_ly [lindex $staging 0 1]

set channels {}
set left $core_lx
foreach box [concat $staging [list [list $core_ux 0 $core_ux 0]]] {
  set width [expr {[lindex $box 0] - $left - 2 * $macro_halo}]
  if {$width >= $spare_channel_width} {
    lappend channels [list [expr {($left + [lindex $box 0]) / 2.0}] $width]
  }
  set left [lindex $box 2]
}

set sites {}

# The north band is crossed low and each channel entered at its mouth, so
# that the two sites of a channel lie less than the reach from its middle.
# A gap too narrow for a group gets its mouth site just south of the row.
set north_y [expr {$staging_uy + $macro_halo + $spare_mouth_depth / 2}]
foreach channel $channels {
  lassign $channel x width
  if {$width >= $spare_group_width} {
    set mouth_y [expr {$staging_ly + $macro_halo + $spare_mouth_depth / 4}]
  } else {
    set mouth_y [expr {$staging_ly - $macro_halo - $spare_mouth_depth}]
  }
  lappend sites [list $x $north_y clk_core north]
  lappend sites [list $x $mouth_y clk_core mouth]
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
