# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, destination bands, pins and taps of fred_tall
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

# ============================================================================
# Outline
# ============================================================================

# Flops count at the size of their scan twin, as in fred's floorplan.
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

if {[llength $frozen_outline] != 2} {
  error "floorplan: the tall outline needs frozen_outline {sites rows}"
}
lassign $frozen_outline sites rows
initialize_floorplan -site $place_site -rows $rows -sites $sites -core_space $core_margin
source $tracks_script
align_tracks
set_routing_layers -signal $signal_layers

set core        [$block getCoreArea]
set core_lx     [microns [$core xMin]]
set core_ly     [microns [$core yMin]]
set core_ux     [microns [$core xMax]]
set core_uy     [microns [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die         [$block getDieArea]
set die_ux      [microns [$die xMax]]
set die_uy      [microns [$die yMax]]
set band_height [expr {$core_height / $band_count}]

foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]

# ============================================================================
# Macros
# ============================================================================

set ram        [$db findMaster $macro_master]
set ram_width  [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# Macro pins sit on M4 at one vertical edge, 0.060 um above each track step
# of the origin, and the origin is moved by whole sites until the M5 tracks
# cross the pin column away from its middle (see fred's floorplan).
set m4_grid    [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin  [microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch   0.048
set pin_offset 0.060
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

# The macros of a band stand level in its middle, which leaves a free strip
# north and south of them for the wires that go round the row.
proc band_macro_y {dest} {
  on_track [expr {$::core_ly + ($dest + 0.5) * $::band_height - $::ram_height / 2.0}]
}

# Staging row: two pairs of lo (MY) and hi (R0) macros, each pair facing its
# channel, so that the pins of both halves open into it.
set pair_width [expr {2 * $ram_width + $pair_channel}]
set row_west   [on_site [expr {$core_lx + $staging_west}]]
set row_east   [expr {$row_west + 2 * $pair_width + $pair_spacing}]

# The scoreboard stands east of the release region, beside the egress band,
# its pins facing west towards the slot registers.
set board_x    [on_site [expr {$core_ux - $egress_band - $board_egress_gap - $ram_width}]]
if {$board_x - $row_east < 4 * $macro_halo + 8.0} {
  error "floorplan: [format %.1f [expr {$board_x - $row_east}]] um between staging row and scoreboard"
}

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name  [$inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp {g_dest\[(\d)\]} $plain -> dest]} {
    error "floorplan: macro $name belongs to no destination"
  }
  set y [band_macro_y $dest]
  if {[regexp {u_stage.*u_ram_p(\d)_(lo|hi)} $plain -> pair half]} {
    set left  [on_site [expr {$row_west + $pair * ($pair_width + $pair_spacing)}]]
    set right [on_site [expr {$left + $ram_width + $pair_channel}]]
    set shift [site_shift $right]
    if {$half eq "lo"} {
      set x [expr {$left + $shift}]
      set orient MY
    } else {
      set x [expr {$right + $shift}]
      set orient R0
    }
  } elseif {[regexp {u_board} $plain]} {
    set x [expr {$board_x + [site_shift $board_x]}]
    set orient R0
  } else {
    error "floorplan: macro $name is neither staging nor scoreboard"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed_macros
}
if {$placed_macros != 20} {
  error "floorplan: $placed_macros macros placed, 20 expected"
}

# ============================================================================
# Pins
# ============================================================================

source flow/tall/pins.tcl

# ============================================================================
# Taps
# ============================================================================

# The halo is cut out of the rows, so no cell comes within it of a macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Report
# ============================================================================

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]

set report [open [stage_report floorplan.rpt] w]
puts $report [format "%-22s %10.3f um"     "core width"       $core_width]
puts $report [format "%-22s %10.3f um"     "core height"      $core_height]
puts $report [format "%-22s %10.3f um2"    "die area"         [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts $report [format "%-22s %10.3f um2"    "cell area (scan)" $cell_area]
puts $report [format "%-22s %10.3f um2"    "macro area"       $macro_area]
puts $report [format "%-22s %10.3f um2"    "tap area"         $tap_area]
puts $report [format "%-22s %10.4f"        "tap share"        [expr {$tap_area / $core_area}]]
puts $report [format "%-22s %10.2f %%"     "utilization"      [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report [format "%-22s %10.3f um"     "band height"      $band_height]
puts $report [format "%-22s %10.3f um"     "staging row west" $row_west]
puts $report [format "%-22s %10.3f um"     "staging row east" $row_east]
puts $report [format "%-22s %10.3f um"     "scoreboard x"     $board_x]
for {set dest 0} {$dest < $band_count} {incr dest} {
  puts $report [format "%-22s %10.3f um" "macro y, band $dest" [band_macro_y $dest]]
}
close $report

save_stage 1
