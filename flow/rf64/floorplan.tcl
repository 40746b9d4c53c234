# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, pins and taps of fred_rf64
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set_thread_count $flow_threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_kit_timing
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $flow_sdc
source $rc_script

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value}  { expr {round($value * $::dbu)} }

source flow/rf64/read_select.tcl

# ============================================================================
# Outline
# ============================================================================

# Flops are counted at the size of their scan twin, which replaces them right
# after this stage, so the outline holds the scan netlist at the target.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Taps and end caps take a share of the core that follows from the macro
# rows and the tap distance, measured on this floorplan.
set core_area [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share)}]

set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
set sites       [expr {int(round($core_width / $site_width))}]
set rows        [expr {int(round($core_height / $row_height))}]

# Once frozen, the outline no longer follows the netlist
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline sites rows
}

initialize_floorplan -site $place_site -rows $rows -sites $sites -core_space $core_margin
source $tracks_script
align_tracks
set_routing_layers -signal $signal_layers

set core       [$block getCoreArea]
set core_lx    [microns [$core xMin]]
set core_ly    [microns [$core yMin]]
set core_ux    [microns [$core xMax]]
set core_uy    [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set die        [$block getDieArea]
set die_ux     [microns [$die xMax]]
set die_uy     [microns [$die yMax]]

# ============================================================================
# Macros
# ============================================================================

set ram        [$db findMaster $macro_master]
set ram_width  [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# Pins of the macro sit on M4 at its left edge, 0.060 um above each track
# step of its origin; the origin is put so that they meet the M4 tracks.
set m4_grid    [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin  [microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch   0.048
set pin_offset 0.060

# The M5 tracks cross the pin column of a macro in a different place for
# every site of its origin. Where one runs through the middle of the pins,
# the router stacks vias on them and cannot clear the spacing, so the origin
# is moved by whole sites until the pin edge lies pin_phase of a track pitch
# past the track before it.
set m5_grid    [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin  [microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch   0.048
set pin_phase  0.375

proc site_shift {pin_x} {
  set best 0
  set nearest 1.0
  for {set sites 0} {$sites < 8} {incr sites} {
    set track [expr {($pin_x + $sites * $::site_width - $::m5_origin) / $::m5_pitch}]
    set miss [expr {abs($track - floor($track) - $::pin_phase)}]
    if {$miss < $nearest - 1e-6} {
      set best $sites
      set nearest $miss
    }
  }
  expr {$best * $::site_width}
}

proc on_site {x} {
  expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}
}
proc on_track {y} {
  set step [expr {round(($y + $::pin_offset - $::m4_origin) / $::m4_pitch)}]
  expr {$::m4_origin + $step * $::m4_pitch - $::pin_offset}
}

# Staging row under the north egress band. Each staging memory is a column
# of two macros, the even source's above the odd one's, and a pair's lo (MY)
# and hi (R0) columns face each other across the pair's channel.
set pair_pitch [expr {$core_width / 8.0}]
set pair_gap   [expr {$pair_pitch - 2 * $ram_width - $pair_channel}]
if {$pair_gap < 0} {
  error "floorplan: pair pitch $pair_pitch um leaves no room for a $pair_channel um channel"
}
set upper_y    [on_track [expr {$core_uy - $north_band - $ram_height}]]
set lower_y    [on_track [expr {$upper_y - $column_gap - $ram_height}]]
set staging_y  $lower_y
set board_y    [on_track [expr {$staging_y - $board_gap - $ram_height}]]

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp {g_dest\[(\d)\]} $plain -> dest]} {
    error "floorplan: macro $name belongs to no destination"
  }
  if {[regexp {u_stage.*u_ram_p(\d)_(lo|hi).*u_macro_s(\d)} $plain -> pair half source]} {
    set left [on_site [expr {$core_lx + (2 * $dest + $pair) * $pair_pitch + $pair_gap / 2.0}]]
    set right [on_site [expr {$left + $ram_width + $pair_channel}]]
    set shift [site_shift $right]
    if {$half eq "lo"} {
      set x [expr {$left + $shift}]
      set orient MY
    } else {
      set x [expr {$right + $shift}]
      set orient R0
    }
    set y [expr {$source == 0 ? $upper_y : $lower_y}]
  } elseif {[regexp {u_board} $plain]} {
    set x [on_site [expr {$core_lx + ($dest + 0.5) * $core_width / 4.0 - $ram_width / 2.0}]]
    set x [expr {$x + [site_shift $x]}]
    set y $board_y
    set orient R0
  } else {
    error "floorplan: macro $name is neither staging nor scoreboard"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed_macros
}
if {$placed_macros != $macro_count} {
  error "floorplan: $placed_macros macros placed, $macro_count expected"
}

# ============================================================================
# Pins
# ============================================================================

source flow/rf64/pins.tcl

# ============================================================================
# Taps and keep-outs
# ============================================================================

# The halo is cut out of the rows, so no cell comes within it of a macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages at the channel mouths, where the congestion map asks for them
foreach mouth $channel_mouths {
  lassign $mouth pair depth
  set left  [expr {$core_lx + $pair * $pair_pitch + $pair_gap / 2.0 + $ram_width + $macro_halo}]
  set right [expr {$left + $pair_channel - 2 * $macro_halo}]
  create_blockage -region [list $left [expr {$staging_y - $depth}] $right $staging_y] -soft
}

# Cells are held below a density cap along the macros' pin edges, where the
# 210 pins of each macro meet their wires on M4. The caps stop short of the
# end caps at the row ends, which may not lie under them.
set end_cap [expr {2 * [microns [[$db findMaster $tap_master] getWidth]]}]
if {$channel_density > 0} {
  for {set pair 0} {$pair < 8} {incr pair} {
    set left  [expr {$core_lx + $pair * $pair_pitch + $pair_gap / 2.0 + $ram_width + $macro_halo + $end_cap}]
    set right [expr {$left + $pair_channel - 2 * $macro_halo - 2 * $end_cap}]
    create_blockage -region [list $left $staging_y $right [expr {$upper_y + $ram_height}]] -max_density $channel_density
  }
}
lassign $board_pin_strip strip_width strip_density
if {$strip_width > 0} {
  foreach inst [$block getInsts] {
    if {![string match *u_board* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [microns [$box xMax]] + $macro_halo + $end_cap : [microns [$box xMin]] - $macro_halo - $end_cap - $strip_width}]
    create_blockage -region [list $edge [microns [$box yMin]] [expr {$edge + $strip_width}] [microns [$box yMax]]] \
      -max_density $strip_density
  }
}

# ============================================================================
# Report
# ============================================================================

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {$core_width * ($core_uy - $core_ly)}]

set report [open [stage_report floorplan.rpt] w]
puts $report [format "%-22s %10.3f um"     "core width"      $core_width]
puts $report [format "%-22s %10.3f um"     "core height"     [expr {$core_uy - $core_ly}]]
puts $report [format "%-22s %10.3f um2"    "cell area (scan)" $cell_area]
puts $report [format "%-22s %10.3f um2"    "macro area"      $macro_area]
puts $report [format "%-22s %10.3f um2"    "tap area"        $tap_area]
puts $report [format "%-22s %10.4f"        "tap share"       [expr {$tap_area / $core_area}]]
puts $report [format "%-22s %10.2f %%"     "utilization"     [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report [format "%-22s %10.3f um"     "pair channel"    $pair_channel]
puts $report [format "%-22s %10.3f um"     "pair gap"        $pair_gap]
puts $report [format "%-22s %10.3f um"     "staging row y"   $staging_y]
puts $report [format "%-22s %10.3f um"     "upper macros y"  $upper_y]
puts $report [format "%-22s %10.3f um"     "scoreboard y"    $board_y]
close $report

save_stage 1
