# ----------------------------------------------------------------------------
# floorplan_check.tcl
# Floorplan and scan targets held against the layout
# ----------------------------------------------------------------------------

# Run in the layout tool from the project root. FLOW_IN names the database,
# CHECK_STAGE is floorplan (before placement, scan flops swapped in), placed
# or routed, and FLOW_REPORTS the folder of the report. CHECK_SPARES_USED may
# name the list of spare cells in use, one instance a line. Any fault, or a
# step that cannot be made, ends the run with exit 1.

source flow/settings.tcl
source flow/common.tcl

# ============================================================================
# Targets of the specification
# ============================================================================

set target_utilization 0.52
set utilization_margin 0.005
set target_aspect      1.6
set aspect_margin      0.01
set target_chains      16
set chain_spread       0.10
set top_signal_layer   M7
set target_supply      {M8 M9}
set allowed_orients    {R0 MY MX R180}
set slvt_limit         0.25

# Macro count and die area limit of fred, where a level names none
set count_by_master [info exists macro_count]
if {![info exists macro_count]} {
  set macro_count 20
}
if {![info exists die_area_limit]} {
  set die_area_limit 31516.0
}

set stage   $::env(CHECK_STAGE)
set faults  {}
set figures {}

proc fault {kind text} {
  lappend ::faults [format "%-12s %s" $kind $text]
}
proc figure {name value} {
  lappend ::figures [format "%-34s %s" $name $value]
}

if {$stage ni {floorplan placed routed}} {
  error "floorplan check: CHECK_STAGE is '$stage', not floorplan, placed or routed"
}
if {$outline_target ni {aspect frozen}} {
  error "floorplan check: outline_target is '$outline_target', not aspect or frozen"
}
if {$macro_layout ni {row bands columns}} {
  error "floorplan check: macro_layout is '$macro_layout', not row, bands or columns"
}
if {$macro_layout eq "columns" && ![info exists column_gap]} {
  error "floorplan check: macro_layout columns without column_gap"
}

set_thread_count $flow_threads
read_kit_timing
read_db $::env(FLOW_IN)
read_sdc $flow_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ ""} $name }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ============================================================================
# Settings against the targets
# ============================================================================

if {abs($core_utilization - $target_utilization) > 1e-9} {
  fault settings "core_utilization $core_utilization, the specification asks $target_utilization"
}
if {$outline_target eq "aspect" && abs($core_aspect - $target_aspect) > 1e-9} {
  fault settings "core_aspect $core_aspect, the specification asks $target_aspect"
}
if {$scan_chains != $target_chains} {
  fault settings "scan_chains $scan_chains, the specification asks $target_chains"
}
lassign [split $signal_layers -] low_layer high_layer
if {[[$tech findLayer $high_layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fault settings "signal layers $signal_layers reach above $top_signal_layer"
}
if {$supply_layers ne $target_supply} {
  fault settings "supply layers $supply_layers, the specification asks $target_supply"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {$core_width / $core_height}]
figure "core (um)" [format "%.3f x %.3f" $core_width $core_height]
figure "aspect" [format "%.3f" $aspect]
if {$outline_target eq "aspect" && abs($aspect - $target_aspect) > $aspect_margin} {
  fault outline [format "aspect %.3f, target %.2f" $aspect $target_aspect]
}

# A frozen outline of sites by rows fixes the core, and the die around it
# with the core margin on every side.
if {$outline_target eq "frozen"} {
  lassign $frozen_outline sites rows
  set site NULL
  foreach lib [$db getLibs] {
    set site [$lib findSite $place_site]
    if {$site ne "NULL"} break
  }
  if {$site eq "NULL"} {
    fault outline "no site $place_site to measure the frozen outline by"
  } else {
    set margin    [expr {round($core_margin * $dbu)}]
    set want_core [list $margin $margin [expr {$sites * [$site getWidth]}] [expr {$rows * [$site getHeight]}]]
    set core_here [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] [$core dx] [$core dy]]
    if {$core_here ne $want_core} {
      fault outline "core $core_here (dbu, offset and size), the frozen outline of $sites sites by $rows rows asks $want_core"
    }
    set want_die [list [expr {[lindex $want_core 2] + 2 * $margin}] [expr {[lindex $want_core 3] + 2 * $margin}]]
    if {[list [$die dx] [$die dy]] ne $want_die} {
      fault outline [format "die %.3f x %.3f um differs from the frozen outline's %.3f x %.3f um" \
        [microns [$die dx]] [microns [$die dy]] [microns [lindex $want_die 0]] [microns [lindex $want_die 1]]]
    }
  }
  set die_area [area $die]
  set area_limit [format [expr {$die_area_limit == round($die_area_limit) ? "%.0f" : "%.2f"}] $die_area_limit]
  figure "die (um)" [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
  figure "die area (um2)" [format "%.3f, at most %s" $die_area $area_limit]
  if {$die_area > $die_area_limit} {
    fault outline [format "die area %.3f um2, over the specification's %s um2" $die_area $area_limit]
  }
}

set cell_area  0.0
set macro_area 0.0
set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $size}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
figure "utilization (${stage})" [format "%.2f %%" [expr {100 * $utilization}]]

# A level that keeps the outline of fred (utilization_ceiling in its
# settings) has its utilization as an outcome, held to the ceiling.
set keeps_outline [info exists utilization_ceiling]
if {$stage eq "floorplan" && $keeps_outline} {
  if {$utilization > $utilization_ceiling} {
    fault utilization [format "%.2f %% at floorplan, at most %.0f %%" [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
  }
} elseif {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_margin} {
  fault utilization [format "%.2f %% at floorplan, target %.0f %%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {$cells == 0} {
  fault cells "the database holds no standard cells"
} else {
  figure "SLVT share" [format "%.1f %% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
  if {$slvt > $slvt_limit * $cells} {
    fault threshold [format "SLVT %.1f %% of cells, limit %.0f %%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
  }
}

# ============================================================================
# Macros
# ============================================================================

# Every block is of macro_master, macro_count of them in all. Levels that
# name their count report the blocks by master.
set masters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {$master ne $macro_master} {
    fault macro "[plain [$inst getName]] is a $master, not $macro_master"
  }
}
set found [expr {[dict exists $masters $macro_master] ? [dict get $masters $macro_master] : 0}]
if {$found != $macro_count} {
  fault macro "$found macros of $macro_master, $macro_count expected"
}
if {$count_by_master} {
  set counts [lmap {master count} [lsort -stride 2 $masters] { string cat "$count $master" }]
  figure "macros by master" [expr {[llength $counts] ? [join $counts ", "] : "none"}]
}

# A staging macro is keyed by destination, pair and half, and in columns by
# its source as well.
set staging {}
set boards  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [plain [$inst getName]]
  if {![regexp {g_dest\[(\d)\]} $name -> dest]} {
    fault macro "$name belongs to no destination"
    continue
  }
  if {$macro_layout eq "columns" && [regexp {u_stage.*u_ram_p(\d)_(lo|hi).*u_macro_s(\d)} $name -> pair half source]} {
    dict set staging $dest,$pair,$half,$source $inst
  } elseif {$macro_layout ne "columns" && [regexp {u_stage.*u_ram_p(\d)_(lo|hi)} $name -> pair half]} {
    dict set staging $dest,$pair,$half $inst
  } elseif {[string match *u_board* $name]} {
    dict set boards $dest $inst
  } else {
    fault macro "$name is neither staging nor scoreboard"
  }
  if {[$inst getOrient] ni $allowed_orients} {
    fault macro "$name is turned [$inst getOrient]"
  }
}
set sources [expr {$macro_layout eq "columns" ? {0 1} : {{}}}]
set staging_count [expr {16 * [llength $sources]}]
if {[dict size $staging] != $staging_count || [dict size $boards] != 4} {
  fault macro "[dict size $staging] staging and [dict size $boards] scoreboard macros, $staging_count and 4 expected"
}
for {set dest 0} {$dest < 4} {incr dest} {
  foreach pair {0 1} {
    foreach half {lo hi} {
      foreach source $sources {
        set key [join [concat $dest $pair $half $source] ,]
        if {![dict exists $staging $key]} {
          fault macro "staging macro u_ram_p${pair}_$half[expr {$source eq {} ? {} : " s$source"}] of destination $dest is missing"
        }
      }
    }
  }
  if {![dict exists $boards $dest]} {
    fault macro "scoreboard macro of destination $dest is missing"
  }
}

# The destinations take quarters of the core from west to east below a
# staging row under the north edge (row, columns), or bands of the core from
# south to north, each with its staging row west of its scoreboard (bands).
# In columns each staging memory is a column of two macros, the even
# source's above the odd one's.
set quarter     [expr {$core_width / 4.0}]
set band_height [expr {$core_height / 4.0}]

proc outside_band {box dest} {
  set low [expr {$::core_ly + $dest * $::band_height}]
  expr {[microns [$box yMin]] < $low - 0.01 || [microns [$box yMax]] > $low + $::band_height + 0.01}
}
proc outside_quarter {box dest} {
  set west [expr {$::core_lx + $dest * $::quarter}]
  expr {[microns [$box xMin]] < $west - 0.01 || [microns [$box xMax]] > $west + $::quarter + 0.01}
}

# East end and south side of a destination's staging row (dbu), empty
# without its macros
proc row_edge {dest edge} {
  set ends {}
  dict for {key inst} $::staging {
    if {[lindex [split $key ,] 0] == $dest} {
      lappend ends [[$inst getBBox] $edge]
    }
  }
  if {![llength $ends]} {
    return ""
  }
  expr {$edge eq "xMax" ? [tcl::mathfunc::max {*}$ends] : [tcl::mathfunc::min {*}$ends]}
}
proc row_east {dest} { row_edge $dest xMax }
proc row_south {dest} { row_edge $dest yMin }

set channels {}
set column_gaps {}
dict for {key inst} $staging {
  lassign [split $key ,] dest pair half source
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  set want [expr {$half eq "lo" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fault macro "$name is [$inst getOrient], its pins must face the channel ($want)"
  }
  if {$macro_layout in {row columns}} {
    if {[outside_quarter $box $dest]} {
      fault macro "$name lies outside the quarter of destination $dest"
    }
    if {$source ne "1" && abs([microns [$box yMax]] - ($core_uy - $north_band)) > 0.1} {
      fault macro [format "%s top at %.3f um, not %.1f um under the north edge" $name [microns [$box yMax]] $north_band]
    }
  } elseif {[outside_band $box $dest]} {
    fault macro [format "%s lies outside band %d, at y %.3f to %.3f um" $name $dest [microns [$box yMin]] [microns [$box yMax]]]
  }

  if {$source eq "0" && [dict exists $staging $dest,$pair,$half,1]} {
    set lower [dict get $staging $dest,$pair,$half,1]
    set below [$lower getBBox]
    set gap [expr {[microns [$box yMin]] - [microns [$below yMax]]}]
    lappend column_gaps $gap
    if {[$below xMin] != [$box xMin]} {
      fault macro [format "%s at x %.3f um, not under %s at x %.3f um" [plain [$lower getName]] [microns [$below xMin]] $name [microns [$box xMin]]]
    }
    if {[$below yMax] > [$box yMin]} {
      fault macro "$name is not above [plain [$lower getName]]"
    } elseif {abs($gap - $column_gap) > 0.1} {
      fault macro [format "column of destination %d u_ram_p%d_%s has a gap of %.3f um, not %.1f" $dest $pair $half $gap $column_gap]
    }
  }

  set partner_key [join [lreplace [split $key ,] 2 2 hi] ,]
  if {$half eq "lo" && [dict exists $staging $partner_key]} {
    set partner [[dict get $staging $partner_key] getBBox]
    set channel [expr {[microns [$partner xMin]] - [microns [$box xMax]]}]
    lappend channels $channel
    if {abs($channel - $pair_channel) > 0.1} {
      fault macro [format "channel of destination %d pair %d%s is %.3f um, not %.1f" \
        $dest $pair [expr {$source eq "" ? "" : " s$source"}] $channel $pair_channel]
    }
  }
}
if {[llength $channels]} {
  figure "pair channels (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}
if {[llength $column_gaps]} {
  figure "column gaps (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$column_gaps] [tcl::mathfunc::max {*}$column_gaps]]
}

set board_gaps {}
dict for {dest inst} $boards {
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  if {$macro_layout eq "row"} {
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    if {$centre < $core_lx + $dest * $quarter || $centre > $core_lx + ($dest + 1) * $quarter} {
      fault macro "$name lies outside the quarter of destination $dest"
    }
    foreach pair {0 1} {
      if {![dict exists $staging $dest,$pair,lo]} continue
      if {[$box yMax] > [[[dict get $staging $dest,$pair,lo] getBBox] yMin]} {
        fault macro "$name is not south of the staging macros of destination $dest"
      }
    }
    continue
  }

  if {$macro_layout eq "columns"} {
    if {[$inst getOrient] ne "R0"} {
      fault macro "$name is [$inst getOrient], not R0"
    }
    if {[outside_quarter $box $dest]} {
      fault macro "$name lies outside the quarter of destination $dest"
    }
    if {[row_south $dest] eq ""} continue
    set gap [microns [expr {[row_south $dest] - [$box yMax]}]]
    lappend board_gaps $gap
    if {$gap < 0} {
      fault macro "$name is not south of the staging macros of destination $dest"
    }
    continue
  }

  if {[outside_band $box $dest]} {
    fault macro [format "%s lies outside band %d, at y %.3f to %.3f um" $name $dest [microns [$box yMin]] [microns [$box yMax]]]
  }
  if {[row_east $dest] eq ""} continue
  set gap [microns [expr {[$box xMin] - [row_east $dest]}]]
  lappend board_gaps $gap
  if {$gap < 0} {
    fault macro [format "%s begins %.3f um west of the east end of the staging row of destination %d" $name [expr {-$gap}] $dest]
  }
}
if {$macro_layout eq "bands"} {
  figure "band height (um)" [format "%.3f" $band_height]
}
if {[llength $board_gaps]} {
  figure "staging row to scoreboard (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$board_gaps] [tcl::mathfunc::max {*}$board_gaps]]
}

# ============================================================================
# Outline and macros of fred
# ============================================================================

# Such a level names the floorplan DEF of fred in CHECK_REFERENCE. Its die,
# its rows and the place and orientation of every macro must be those of
# fred.
set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}

proc read_reference {path} {
  set handle [open $path]
  set units 0
  set die {}
  set rows {}
  set macros {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> lx ly ux uy]} {
      set die [list $lx $ly $ux $uy]
    } elseif {[regexp {^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
    } elseif {[string first $::macro_master $line] >= 0
              && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]
              && $master eq $::macro_master} {
      dict set macros [plain $name] [list $x $y [dict get $::def_orients $orient]]
    }
  }
  close $handle
  if {$units == 0 || ![llength $die] || ![llength $rows]} {
    error "no units, die area or rows in $path"
  }
  list $units $die $rows $macros
}

if {$keeps_outline} {
  set reference [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
  if {$reference eq ""} {
    fault reference "the settings keep the outline of fred, and CHECK_REFERENCE names no DEF of it"
  } elseif {[catch {read_reference $reference} found]} {
    fault reference "reference floorplan: $found"
  } else {
    lassign $found units fred_die fred_rows fred_macros
    set scale [expr {double($dbu) / $units}]
    proc scaled {values} { lmap value $values { expr {round($value * $::scale)} } }

    set die_here [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$die_here ne [scaled $fred_die]} {
      fault outline "die $die_here, fred has [scaled $fred_die] (dbu)"
    }
    set rows_here [lmap row [$block getRows] {
      set box [$row getBBox]
      list [$box xMin] [$box yMin] [$box xMax]
    }]
    set rows_fred [lmap row $fred_rows { scaled $row }]
    if {[lsort $rows_here] ne [lsort $rows_fred]} {
      fault outline "[llength $rows_here] rows differ from the [llength $rows_fred] rows of fred"
    }

    set moved 0
    set seen 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $macro_master} continue
      set name [plain [$inst getName]]
      incr seen
      if {![dict exists $fred_macros $name]} {
        fault macro "$name is no macro of fred"
        continue
      }
      lassign [dict get $fred_macros $name] x y orient
      lassign [$inst getLocation] here_x here_y
      if {[list $here_x $here_y] ne [scaled [list $x $y]] || [$inst getOrient] ne $orient} {
        incr moved
        fault macro "$name at ($here_x $here_y) [$inst getOrient], in fred at ([scaled [list $x $y]]) $orient"
      }
    }
    if {$seen != [dict size $fred_macros]} {
      fault macro "$seen macros here, [dict size $fred_macros] in fred"
    }
    figure "against fred" "die, [llength $rows_here] rows and [expr {$seen - $moved}] of [dict size $fred_macros] macros the same"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [expr {round($macro_halo * $dbu) - 1}]
set inside 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain [$inst getName]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep lx ly ux uy owner
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      incr inside
      if {$inside <= 5} {
        fault keepout "[plain [$inst getName]] lies in the halo of $owner"
      }
    }
  }
}
if {$inside > 5} {
  fault keepout "[expr {$inside - 5}] more cells in macro halos"
}
figure "cells in halos" $inside

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
figure "soft blockages" $soft
if {$soft != [llength $channel_mouths]} {
  fault keepout "$soft soft blockages, the settings ask [llength $channel_mouths]"
}

# ============================================================================
# Pins
# ============================================================================

# Edge, layer and order of each port group of pin_edges; groups on one edge
# follow one another in the order listed, west to east or north to south. A
# group of several patterns may interleave within its span.
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  [[lindex $boxes 0] getTechLayer] getName
}
proc along {bterm side} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : -([$box yMin] + [$box yMax]) / 2}
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set layers [dict create north $pin_layer_north south $pin_layer_south east $pin_layer_east west $pin_layer_west]

set placed_pins 0
dict for {side groups} $pin_edges {
  if {![dict exists $layers $side]} {
    error "floorplan check: pin_edges names the edge '$side'"
  }
  set previous ""
  foreach group $groups {
    set positions {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![matches $group $name]} continue
      if {[llength [$bterm getBPins]] == 0} {
        fault pins "$name has no pin"
        continue
      }
      incr placed_pins
      if {[side_of $bterm] ne $side} {
        fault pins "$name is on the [side_of $bterm] edge, not $side"
      }
      if {[pin_layer $bterm] ne [dict get $layers $side]} {
        fault pins "$name is on [pin_layer $bterm], not [dict get $layers $side]"
      }
      lappend positions [along $bterm $side]
    }
    if {![llength $positions]} {
      fault pins "no port matches $group"
      continue
    }
    set first [tcl::mathfunc::min {*}$positions]
    set last  [tcl::mathfunc::max {*}$positions]
    if {$previous ne "" && $first < $previous} {
      fault pins "$group begins before the group ahead of it on the $side edge"
    }
    set previous $last
  }
}

# The pins of unit n of each prefix in pin_bands lie within band n.
set banded  0
set outside 0
foreach prefix $pin_bands {
  for {set unit 0} {$unit < 4} {incr unit} {
    set low  [expr {$core_ly + $unit * $band_height}]
    set high [expr {$low + $band_height}]
    set found 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match ${prefix}${unit}_* $name] || ![llength [$bterm getBPins]]} continue
      incr found
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[microns [$box yMin]] < $low || [microns [$box yMax]] > $high} {
        incr outside
        if {$outside <= 5} {
          fault pins [format "%s lies outside band %d, at y %.3f um (band %.3f to %.3f um)" \
            $name $unit [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $low $high]
        }
      }
    }
    if {!$found} {
      fault pins "no port matches ${prefix}${unit}_*"
    }
    incr banded $found
  }
}
if {$outside > 5} {
  fault pins "[expr {$outside - 5}] more pins outside their band"
}
if {[llength $pin_bands]} {
  figure "pins within their band" "[expr {$banded - $outside}] of $banded"
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
figure "pins checked" "$placed_pins of $ports"
if {$placed_pins != $ports} {
  fault pins "[expr {$ports - $placed_pins}] ports belong to no group"
}

# ============================================================================
# Routing and supply layers
# ============================================================================

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $target_supply} {
          fault layers "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set found {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fault layers "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set found [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer $target_supply {
    if {![dict exists $found $layer]} { fault layers "$net has no $layer mesh" }
  }
  figure "$net layers" [lsort [dict keys $found]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$net getSWires] {
    fault layers "signal net [$net getName] has special wires"
  }
}

# Every routed wire and via of a signal net stays within the signal layers.
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [[$via getTopLayer] getRoutingLevel]
  }
  [$shape getTechLayer] getRoutingLevel
}

if {$stage eq "routed"} {
  set routed 0
  set above 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $shapes begin $wire
    set highest 0
    while {[$shapes next $shape]} {
      set highest [expr {max($highest, [shape_level $shape])}]
    }
    if {$highest > $top_level} {
      incr above
      if {$above <= 5} {
        fault layers "signal net [plain [$net getName]] is routed above $top_signal_layer"
      }
    }
  }
  if {$above > 5} {
    fault layers "[expr {$above - 5}] more signal nets routed above $top_signal_layer"
  }
  figure "routed signal nets" $routed
  if {$routed == 0} {
    fault layers "the routed layout holds no signal wire"
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# The scan inputs, flops, latch and outputs of a chain follow one another
# through buffers and inverters that repair may have put on their nets.
proc successors {net} {
  set next {}
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [regexp {^SDFH} $master]) || ($pin eq "D" && $master eq $::scan_lockup_master)} {
        lappend next $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend ends [$port getName] }
    }
  }
  list $next $ends
}

if {$stage in {placed routed}} {
  set clock_of {}
  foreach clock {clk_core clk_fabric} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }

  set in_chain {}
  set lengths {}
  set fabric_chains 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault chains "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domain clk_core
    set after_latch 0
    set last ""
    while 1 {
      lassign [successors $net] next ends
      if {[llength $next] + [llength $ends] != 1} {
        fault chains "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [plain [$last getName]]}]"
        break
      }
      if {[llength $ends]} {
        if {[lindex $ends 0] ne "scan_out\[$chain\]"} {
          fault chains "chain $chain ends on [lindex $ends 0]"
        }
        break
      }
      set inst [lindex $next 0]
      if {[[$inst getMaster] getName] eq $scan_lockup_master} {
        set after_latch 1
        set net [[$inst findITerm Q] getNet]
        continue
      }
      set name [$inst getName]
      if {[dict exists $in_chain $name]} {
        fault chains "[plain $name] is in two chains or a loop"
        break
      }
      dict set in_chain $name $chain
      set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
      if {$clock ne $domain} {
        if {$clock eq "clk_fabric" && $domain eq "clk_core" && $after_latch} {
          set domain clk_fabric
          incr fabric_chains
        } else {
          fault chains "chain $chain passes from $domain to $clock at [plain $name] without a lockup latch"
          set domain $clock
        }
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault chains "chain $chain breaks at [plain $name]"
        break
      }
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      fault chains "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
    lappend lengths $length
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      incr flops
      if {![dict exists $in_chain [$inst getName]]} {
        fault chains "[plain [$inst getName]] is in no chain"
      }
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
      fault chains "[plain [$inst getName]] is no scan flop"
    }
  }
  if {[llength $lengths] == $target_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    figure "chains" "$target_chains, $shortest to $longest flops, $flops in all"
    if {$longest - $shortest > $chain_spread * $shortest} {
      fault chains "lengths $shortest to $longest differ by more than [expr {100 * $chain_spread}] %"
    }
  }
  if {$fabric_chains != 1} {
    fault chains "the clk_fabric flops close $fabric_chains chains, one expected"
  }
}

# ============================================================================
# Release regions
# ============================================================================

# Each destination's release region spans its quarter from the bottom of its
# scoreboard macro to the staging row (row, columns), or its band from the
# east end of the staging row to the east side of its scoreboard (bands); the
# density is that of the standard cells over the room that the rows leave
# there.
if {$stage in {placed routed}} {
  for {set dest 0} {$dest < 4} {incr dest} {
    set lowest [expr {$macro_layout eq "columns" ? "$dest,0,lo,1" : "$dest,0,lo"}]
    if {![dict exists $boards $dest] || ![dict exists $staging $lowest]} continue
    set board [[dict get $boards $dest] getBBox]
    if {$macro_layout in {row columns}} {
      set lx [expr {round(($core_lx + $dest * $quarter) * $dbu)}]
      set ux [expr {round(($core_lx + ($dest + 1) * $quarter) * $dbu)}]
      set ly [$board yMin]
      set uy [[[dict get $staging $lowest] getBBox] yMin]
    } else {
      set lx [row_east $dest]
      set ux [$board xMax]
      set ly [expr {round(($core_ly + $dest * $band_height) * $dbu)}]
      set uy [expr {round(($core_ly + ($dest + 1) * $band_height) * $dbu)}]
    }
    set room 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x0 [expr {max([$box xMin], $lx)}]
      set x1 [expr {min([$box xMax], $ux)}]
      if {$x1 > $x0 && [$box yMin] >= $ly && [$box yMax] <= $uy} {
        set room [expr {$room + [microns [expr {$x1 - $x0}]] * [microns [$box dy]]}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
      lassign [$inst getLocation] x y
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        set used [expr {$used + [area [$inst getBBox]]}]
      }
    }
    if {$room <= 0} {
      fault regions "release region $dest has no rows"
      continue
    }
    figure "release region $dest density" [format "%.1f %% (%.0f um2 free)" [expr {100 * $used / $room}] [expr {$room - $used}]]
  }
}

# ============================================================================
# Spare cells
# ============================================================================

# A group spare_cNN (clk_core) or spare_fNN (clk_fabric) holds 14 spares.
# Past group 99 the spare stage writes three digits, so names are matched on
# two or more, or such groups would drop out of the reach unseen. An unused
# spare flop takes the scan enable on D as on SE, so that it is timed in mode
# scan and holds 0 in mode func.
set spare_members {
  flop0 SDFHx1_ASAP7_75t_L   flop1 SDFHx1_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L   nor1  NOR2x1_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L    inv1  INVx1_ASAP7_75t_L
  aoi   AOI22x1_ASAP7_75t_L  oai   OAI22x1_ASAP7_75t_L
  xor   XOR2x2_ASAP7_75t_L   buf   BUFx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L  tiehi TIEHIx1_ASAP7_75t_L
}
set spare_gates      {nand0 nand1 nor0 nor1 inv0 inv1 aoi oai xor buf}
set spare_groups_min 60
set spare_reach      25.0
set spare_shown      5

# Faults of one kind past the first few are only counted.
set spare_faults {}
proc spare_fault {kind text} {
  dict incr ::spare_faults $kind
  if {[dict get $::spare_faults $kind] <= $::spare_shown} {
    fault $kind $text
  }
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Driver of a net, followed back through the buffers and inverter pairs
# that repair may have added, and the number of inverters passed
proc source_of {net} {
  set inverters 0
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [list "port [$port getName]" $inverters] }
      }
      return [list nothing $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [string match spare_* [$inst getName]]} {
      return [list $driver $inverters]
    }
    if {[regexp {^(INV|CKINV)} $master]} { incr inverters }
    set net [[$inst getFirstInput] getNet]
  }
  return [list nothing $inverters]
}

# Loads of a spare flop's QN, through buffers and inverters, other than scan
# inputs, the lockup latch and scan_out
proc stray_loads {net} {
  set stray {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [regexp {^SDFH} $master]) || ($pin eq "D" && $master eq $::scan_lockup_master)} {
        continue
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match spare_* [$inst getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        continue
      }
      lappend stray [pin_name $iterm]
    }
    foreach port [$net getBTerms] {
      if {![string match scan_out* [$port getName]]} { lappend stray "port [$port getName]" }
    }
  }
  return $stray
}

# Largest Manhattan distance from a cell centre to the nearest group box
proc farthest_cell {centres boxes} {
  set worst -1.0
  set worst_name ""
  set beyond 0
  foreach {name x y} $centres {
    set nearest 1e30
    foreach {lx ly ux uy} $boxes {
      set dx [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
      set dy [expr {$y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0)}]
      if {$dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
        if {$nearest == 0} break
      }
    }
    if {$nearest > $::spare_reach * $::dbu} { incr beyond }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  list [microns $worst] $worst_name $beyond
}

if {$stage in {placed routed}} {
  set used {}
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {[catch {open $::env(CHECK_SPARES_USED)} handle]} {
      fault spares "used-spares list: $handle"
    } else {
      foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} { dict set used [string trim $line] 1 }
      }
      close $handle
    }
  }

  # Groups and their members
  set spare_groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[cf]\d{2,})_(\w+)$} [$inst getName] -> group member]} continue
    if {![dict exists $spare_members $member]} {
      spare_fault spares "[$inst getName] is no member of a spare group"
      continue
    }
    dict set spare_groups $group $member $inst
  }
  foreach name [dict keys $used] {
    if {![regexp {^(spare_[cf]\d{2,})_(\w+)$} $name -> group member] || $member ni [dict keys $spare_members]
        || ![dict exists $spare_groups $group $member]} {
      spare_fault spares "the used-spares list names $name, which is no spare of the layout"
    }
  }

  set core_groups   0
  set fabric_groups 0
  set spare_cells   0
  set spare_area    0.0
  set boxes {}
  dict for {group members} $spare_groups {
    set clock [expr {[string index $group 6] eq "c" ? "clk_core" : "clk_fabric"}]
    if {$clock eq "clk_core"} { incr core_groups } else { incr fabric_groups }
    set missing {}
    foreach {member master} $spare_members {
      if {![dict exists $members $member]} {
        lappend missing $member
        continue
      }
      set inst [dict get $members $member]
      if {[[$inst getMaster] getName] ne $master} {
        spare_fault spares "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
      # The flops take dont_touch in the finish stage, after the tree and
      # the last hold repair have connected them.
      if {[catch {$inst isDoNotTouch} touch]} {
        spare_fault donttouch "[$inst getName]: the dont_touch flag cannot be read ($touch)"
      } elseif {!$touch && ($stage eq "routed" || ![string match flop* $member])} {
        spare_fault donttouch "[$inst getName] is not dont_touch"
      }
      incr spare_cells
      set spare_area [expr {$spare_area + [area [$inst getBBox]]}]
    }
    if {[llength $missing]} {
      spare_fault spares "$group lacks [join $missing {, }]"
    }

    set lx {}
    set ly {}
    set ux {}
    set uy {}
    dict for {member inst} $members {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      lappend lx [$box xMin]
      lappend ly [$box yMin]
      lappend ux [$box xMax]
      lappend uy [$box yMax]
    }
    if {[llength $lx]} {
      lappend boxes [tcl::mathfunc::min {*}$lx] [tcl::mathfunc::min {*}$ly] [tcl::mathfunc::max {*}$ux] [tcl::mathfunc::max {*}$uy]
    }

    # Unused gates: inputs on tie cells, outputs without load
    foreach member $spare_gates {
      if {![dict exists $members $member] || [dict exists $used ${group}_$member]} continue
      foreach iterm [[dict get $members $member] getITerms] {
        if {[$iterm isInputSignal]} {
          if {[$iterm getNet] eq "NULL"} {
            spare_fault inputs "[pin_name $iterm] is open"
            continue
          }
          set driver [lindex [source_of [$iterm getNet]] 0]
          if {[string match {port *} $driver] || $driver eq "nothing"} {
            spare_fault inputs "[pin_name $iterm] is driven by $driver, not a tie cell"
          } elseif {![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
            spare_fault inputs "[pin_name $iterm] is driven by [pin_name $driver], not a tie cell"
          }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [pin_name $load] : [continue]}}]
          lappend loads {*}[lmap port [$net getBTerms] {string cat "port " [$port getName]}]
          if {[llength $loads]} {
            spare_fault outputs "[pin_name $iterm] of an unused spare drives [lindex $loads 0][expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more" : ""}]"
          }
        }
      }
    }

    # Unused flops: clock, scan enable on SE and D, chain
    foreach k {0 1} {
      if {![dict exists $members flop$k] || [dict exists $used ${group}_flop$k]} continue
      set flop [dict get $members flop$k]
      foreach pin {CLK SE SI D} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
          spare_fault inputs "[plain [$flop getName]]/$pin is open"
        }
      }
      set name [$flop getName]
      set flop_clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "no clock"}]
      if {$flop_clock ne $clock} {
        spare_fault inputs "$name is clocked by $flop_clock, its group by $clock"
      }
      foreach pin {SE D} {
        set enable [[$flop findITerm $pin] getNet]
        if {$enable eq "NULL"} continue
        lassign [source_of $enable] driver inverters
        if {$driver ne "port scan_en" || $inverters % 2} {
          spare_fault flops "$name/$pin is not on scan_en"
        }
      }
      set output [[$flop findITerm QN] getNet]
      if {$output eq "NULL"} {
        spare_fault flops "$name/QN is open"
        continue
      }
      set stray [stray_loads $output]
      if {[llength $stray]} {
        spare_fault flops "$name/QN feeds [lindex $stray 0][expr {[llength $stray] > 1 ? " and [expr {[llength $stray] - 1}] more" : ""}]"
      }
    }
  }

  # Reach of the groups over every standard cell
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend centres [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }

  figure "spare groups" "[dict size $spare_groups] ($core_groups clk_core, $fabric_groups clk_fabric)"
  figure "spare cells" [format "%d, %.1f um2, %.2f %% of cell area" $spare_cells $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]]
  if {[dict size $spare_groups] < $spare_groups_min} {
    fault spares "[dict size $spare_groups] spare groups, at least $spare_groups_min asked"
  }
  if {![llength $boxes]} {
    fault reach "no placed spare group to measure from"
  } else {
    lassign [farthest_cell $centres $boxes] farthest far_cell beyond
    figure "farthest cell from a spare group" [format "%.2f um (%s)" $farthest [plain $far_cell]]
    if {$farthest > $spare_reach} {
      fault reach [format "%d cells lie more than %.0f um from a spare group, %s at %.2f um" $beyond $spare_reach [plain $far_cell] $farthest]
    }
  }
  figure "used spares" [expr {[dict size $used] ? "[dict size $used] listed in $::env(CHECK_SPARES_USED)" : "none"}]
  dict for {kind count} $spare_faults {
    if {$count > $spare_shown} {
      fault $kind "[expr {$count - $spare_shown}] more faults of this kind"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open [stage_report floorplan_check_$stage.rpt] w]
foreach line $figures {
  puts $report $line
}
puts $report ""
foreach line [lrange $faults 0 99] {
  puts $report $line
}
puts $report "[llength $faults] faults"
close $report

foreach line $figures {
  puts $line
}
foreach line [lrange $faults 0 19] {
  puts $line
}
if {[llength $faults]} {
  puts stderr "floorplan check ($stage): [llength $faults] faults"
  exit 1
}
puts "floorplan check ($stage): clean"
