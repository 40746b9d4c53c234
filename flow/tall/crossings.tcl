# ----------------------------------------------------------------------------
# crossings.tcl
# Global-route wires across the staging rows
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(CROSSINGS_THREADS)
read_db $::env(FLOW_IN)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set form  $::env(CROSSINGS_FORM)

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

if {$form ni {bands row}} {
  error "crossings: CROSSINGS_FORM is $form, not bands or row"
}

# ============================================================================
# Gcells
# ============================================================================

set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  error "crossings: [file tail $::env(FLOW_IN)] has no gcell grid, so it was not routed"
}
set die    [$block getDieArea]
set edges(x) [concat [$gcells getGridX] [$die xMax]]
set edges(y) [concat [$gcells getGridY] [$die yMax]]
set count(x) [expr {[llength $edges(x)] - 1}]
set count(y) [expr {[llength $edges(y)] - 1}]
set gcell_step [expr {min([lindex $edges(x) 1] - [lindex $edges(x) 0], [lindex $edges(y) 1] - [lindex $edges(y) 0])}]

# Gcell of a coordinate, and the gcells whose middle lies between two
proc gcell_of {axis at} {
  set index [lsearch -bisect -integer $::edges($axis) [expr {int(floor($at))}]]
  expr {max(0, min($::count($axis) - 1, $index))}
}
proc gcells_within {axis from to} {
  set inside {}
  for {set i [gcell_of $axis $from]} {$i <= [gcell_of $axis $to]} {incr i} {
    set middle [expr {([lindex $::edges($axis) $i] + [lindex $::edges($axis) $i+1]) / 2.0}]
    if {$middle > $from && $middle < $to} {
      lappend inside $i
    }
  }
  return $inside
}

# ============================================================================
# Guides
# ============================================================================

# Clock nets are routed with the rest and count as signal nets. A guide one
# gcell long crosses no gcell edge (it holds a via or a pin access), so only
# longer guides are kept.
set routed 0
set kept   0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_guides [$net getGuides]
  if {![llength $net_guides]} continue
  incr routed
  set id [$net getId]
  foreach guide $net_guides {
    set box [$guide getBox]
    if {[$box getDX] <= $gcell_step && [$box getDY] <= $gcell_step} continue
    lappend guides([[$guide getLayer] getName]) [list $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr kept
  }
}
if {!$routed || !$kept} {
  error "crossings: no signal net of [file tail $::env(FLOW_IN)] has global-route guides"
}

set layers [lsort -command {apply {{a b} {
  expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]}
}}} [array names guides]]

# A horizontal layer runs along x: its lanes are gcell rows and it crosses
# the vertical gcell edges, and a vertical layer the other way round.
foreach layer $layers {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set along($layer) x
    set across($layer) y
  } else {
    set along($layer) y
    set across($layer) x
  }
}

# Nets whose guides cross a line, by layer, on the layers over the macros
# and in all. The line stands at a gcell edge on axis (x = at for axis x),
# and a guide counts where its middle lies between from and to on the other
# axis.
proc crossings {axis at from to} {
  set all [dict create]
  set over [dict create]
  set nets [dict create]
  foreach layer $::layers {
    set seen [dict create]
    foreach guide $::guides($layer) {
      lassign $guide net xl yl xh yh
      if {$axis eq "x"} {
        if {$xl >= $at || $xh <= $at} continue
        set middle [expr {($yl + $yh) / 2}]
      } else {
        if {$yl >= $at || $yh <= $at} continue
        set middle [expr {($xl + $xh) / 2}]
      }
      if {$middle < $from || $middle > $to} continue
      dict set seen $net 1
      dict set all $net 1
      if {$layer in $::over_layers} {
        dict set over $net 1
      }
    }
    dict set nets $layer [dict size $seen]
  }
  dict set nets all [dict size $all]
  dict set nets over [dict size $over]
  return $nets
}

# Demand at each gcell edge: the nets whose guide on the layer crosses the
# edge that a gcell shares with the next one along the layer, in the
# gcell's lane. Stored by layer as lists of lanes.
foreach layer $layers {
  set axis $along($layer)
  set lanes [expr {$count($across($layer))}]
  set edge_demand($layer) [lrepeat $lanes [lrepeat $count($axis) 0]]
  set last_net ""
  foreach guide $guides($layer) {
    lassign $guide net xl yl xh yh
    if {$net ne $last_net} {
      set seen [dict create]
      set last_net $net
    }
    if {$axis eq "x"} {
      lassign [list $xl $xh [expr {($yl + $yh) / 2}]] low high middle
    } else {
      lassign [list $yl $yh [expr {($xl + $xh) / 2}]] low high middle
    }
    set lane [gcell_of $across($layer) $middle]
    for {set i [gcell_of $axis $low]} {[lindex $edges($axis) $i+1] < $high} {incr i} {
      if {[dict exists $seen $lane,$i]} continue
      dict set seen $lane,$i 1
      lset edge_demand($layer) $lane $i [expr {[lindex $edge_demand($layer) $lane $i] + 1}]
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

# Each staging macro's name gives its destination and place in the row:
# g_dest[d].u_stage...u_ram_p{0,1}_{lo,hi}, from west to east p0_lo, p0_hi,
# p1_lo and p1_hi.
set destinations 4
set slots {p0_lo p0_hi p1_lo p1_hi}
set staging [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set plain [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_dest\[(\d+)\]\.u_stage\..*u_ram_(p[01]_(?:lo|hi))\.} $plain -> dest slot]} continue
  dict set staging $dest $slot [lindex $macro_boxes end]
}
if {![llength $macro_boxes]} {
  error "crossings: no macro in [file tail $::env(FLOW_IN)]"
}
set staging_count 0
dict for {dest row} $staging {
  incr staging_count [dict size $row]
}
if {$staging_count != [llength $slots] * $destinations || [dict size $staging] != $destinations} {
  error "crossings: $staging_count staging macros in [dict size $staging] destinations,\
    [expr {[llength $slots] * $destinations}] in $destinations expected"
}
dict for {dest row} $staging {
  set previous ""
  foreach slot $slots {
    if {![dict exists $row $slot]} {
      error "crossings: destination $dest has no staging macro $slot"
    }
    set box [dict get $row $slot]
    if {[lindex $box 1] != [lindex [dict get $row p0_lo] 1]} {
      error "crossings: the staging macros of destination $dest do not stand level"
    }
    if {$previous ne "" && [lindex $box 0] <= [lindex $previous 2]} {
      error "crossings: staging macro $slot of destination $dest is not east of the one before it"
    }
    set previous $box
  }
}

# Highest routing layer that the macro obstructs
set blocked_level 0
foreach obstruction [[$db findMaster $macro_master] getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    set blocked_level [expr {max($blocked_level, [$layer getRoutingLevel])}]
  }
}

# Layers free over the macros, and those of them that run across the row
set row_axis [expr {$form eq "bands" ? "x" : "y"}]
set free_layers {}
set over_layers {}
foreach layer $layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $blocked_level} {
    lappend free_layers $layer
    if {$along($layer) eq $row_axis} {
      lappend over_layers $layer
    }
  }
}
if {![llength $over_layers]} {
  error "crossings: no routing layer runs across the staging row over the macros"
}

# ============================================================================
# Free tracks
# ============================================================================

# Supply wires on each layer, and the macros on the layers they block
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend obstacles([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer $layers {
  if {![info exists obstacles($layer)]} {
    if {$layer in $free_layers} {
      error "crossings: no supply strap on $layer"
    }
    set obstacles($layer) {}
  }
  if {[[$tech findLayer $layer] getRoutingLevel] <= $blocked_level} {
    lappend obstacles($layer) {*}$macro_boxes
  }
}

# Free tracks at each gcell edge, stored like the demand: the tracks of the
# gcell's lane less those that an obstacle across the edge covers or comes
# within the layer's spacing of
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$track_grid eq "NULL"} {
    error "crossings: no track grid on $layer"
  }
  set axis $along($layer)
  set side $across($layer)
  set tracks [lsort -integer [expr {$side eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}]]
  if {![llength $tracks]} {
    error "crossings: no track on $layer"
  }
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  for {set lane 0} {$lane < $count($side)} {incr lane} {
    set lane_tracks($lane) {}
  }
  foreach track $tracks {
    lappend lane_tracks([gcell_of $side $track]) $track
  }
  foreach obstacle $obstacles($layer) {
    lassign $obstacle xl yl xh yh
    if {$side eq "y"} {
      lassign [list [expr {$yl - $reach}] [expr {$yh + $reach}] $xl $xh] low high start end
    } else {
      lassign [list [expr {$xl - $reach}] [expr {$xh + $reach}] $yl $yh] low high start end
    }
    set first [gcell_of $axis $start]
    if {$first > 0 && [lindex $edges($axis) $first] == $start} {
      incr first -1
    }
    set last [expr {[gcell_of $axis $end] - 1}]
    for {set lane [gcell_of $side $low]} {$lane <= [gcell_of $side $high]} {incr lane} {
      set covered {}
      foreach track $lane_tracks($lane) {
        if {$track > $low && $track < $high} {
          lappend covered $track
        }
      }
      if {![llength $covered]} continue
      for {set i $first} {$i <= $last} {incr i} {
        lappend covers($lane,$i) {*}$covered
      }
    }
  }
  set edge_free($layer) {}
  for {set lane 0} {$lane < $count($side)} {incr lane} {
    set row {}
    set total [llength $lane_tracks($lane)]
    for {set i 0} {$i < $count($axis)} {incr i} {
      if {[info exists covers($lane,$i)]} {
        lappend row [expr {$total - [llength [lsort -unique $covers($lane,$i)]]}]
      } else {
        lappend row $total
      }
    }
    lappend edge_free($layer) $row
  }
  set raw($layer) [array get lane_tracks]
  array unset lane_tracks
  array unset covers
}

proc share {demand free} {
  expr {$free > 0 ? double($demand) / $free : ($demand > 0 ? "inf" : 0.0)}
}

# Demand and free tracks of a layer at each gcell edge inside a box, summed
# over the lanes whose middle lies in the box: the tracks of those lanes,
# the mean free tracks, the mean and the most demand and the highest share
proc edge_load {layer box} {
  lassign $box xl yl xh yh
  set axis $::along($layer)
  if {$axis eq "x"} {
    lassign [list $xl $xh $yl $yh] start end from to
  } else {
    lassign [list $yl $yh $xl $xh] start end from to
  }
  set lanes [gcells_within $::across($layer) $from $to]
  if {![llength $lanes]} {
    error "crossings: no $layer lane within [um $from] to [um $to] um"
  }
  set tracks 0
  array set lane_tracks $::raw($layer)
  foreach lane $lanes {
    incr tracks [llength $lane_tracks($lane)]
  }
  set loads {}
  for {set i [gcell_of $axis $start]} {$i < $::count($axis) - 1} {incr i} {
    set edge [lindex $::edges($axis) $i+1]
    if {$edge <= $start} continue
    if {$edge >= $end} break
    set demand 0
    set free 0
    foreach lane $lanes {
      incr demand [lindex $::edge_demand($layer) $lane $i]
      incr free [lindex $::edge_free($layer) $lane $i]
    }
    lappend loads [list $demand $free]
  }
  if {![llength $loads]} {
    error "crossings: no gcell edge within [um $start] to [um $end] um"
  }
  set demands [lmap load $loads {lindex $load 0}]
  set frees [lmap load $loads {lindex $load 1}]
  set shares [lmap load $loads {share {*}$load}]
  list $tracks [expr {double([tcl::mathop::+ {*}$frees]) / [llength $frees]}] \
    [expr {double([tcl::mathop::+ {*}$demands]) / [llength $demands]}] \
    [tcl::mathfunc::max {*}$demands] [tcl::mathfunc::max {*}$shares]
}

# ============================================================================
# Router's overflow
# ============================================================================

# Overflowed edges of the router's congestion report, each as its overflow
# in tracks and the middle of its box
set overflows {}
set congestion_file [expr {[info exists ::env(CROSSINGS_CONGESTION)] ? $::env(CROSSINGS_CONGESTION) : ""}]
if {$congestion_file ne ""} {
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  foreach {match capacity usage x1 y1 x2 y2} [regexp -all -inline \
      {capacity:(\d+) usage:(\d+)[^\n]*\n[^\n]*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend overflows [list [expr {$usage - $capacity}] \
      [expr {round(($x1 + $x2) / 2.0 * $dbu)}] [expr {round(($y1 + $y2) / 2.0 * $dbu)}]]
  }
  set listed [regexp -all {violation type:} $text]
  if {$listed != [llength $overflows]} {
    error "crossings: [llength $overflows] of the $listed entries of $congestion_file were read"
  }
}

proc router_overflow {box} {
  if {$::congestion_file eq ""} {
    return -
  }
  lassign $box xl yl xh yh
  set edges 0
  set tracks 0
  foreach entry $::overflows {
    lassign $entry overflow x y
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      incr edges
      incr tracks $overflow
    }
  }
  return $edges/$tracks
}

# ============================================================================
# Report
# ============================================================================

proc rule {widths {mark =}} {
  join [lmap width $widths {string repeat $mark $width}] " "
}

proc row {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  string trimright [join $cells " "]
}

proc table {report widths heading rows} {
  puts $report [rule $widths]
  puts $report [row $widths $heading]
  puts $report [rule $widths]
  foreach values $rows {
    if {$values eq "-"} {
      puts $report [rule $widths -]
    } else {
      puts $report [row $widths $values]
    }
  }
  puts $report [rule $widths]
  puts $report ""
}

proc percent {share} {
  expr {$share eq "inf" ? "full" : [format %.0f [expr {100.0 * $share}]]}
}

# Tracks over each staging macro, and the highest share on each layer
proc macro_rows {} {
  set rows {}
  set most [dict create]
  foreach dest [lsort -integer [dict keys $::staging]] {
    foreach slot $::slots {
      foreach layer $::free_layers {
        set box [dict get $::staging $dest $slot]
        lassign [edge_load $layer $box] tracks free mean peak share
        if {![dict exists $most $layer] || $share > [dict get $most $layer]} {
          dict set most $layer $share
        }
        lappend rows [list $dest $slot $layer $tracks [format %.0f $free] [format %.0f $mean] $peak \
          [percent [share $mean $free]] [percent $share] [router_overflow $box]]
      }
    }
    lappend rows -
  }
  list [lrange $rows 0 end-1] $most
}

set core [$block getCoreArea]
set report [open $::env(CROSSINGS_REPORT) w]
puts $report "Global-route wires across the staging rows"
puts $report ""
puts $report "layout       $::env(FLOW_IN)"
puts $report "nets         $routed with guides, $kept guides longer than one gcell"
puts $report "gcells       [um $gcell_step] um, $count(x) x $count(y)"
puts $report "congestion   [expr {$congestion_file eq "" ? "no router report read" : "$congestion_file, [llength $overflows] overflowed edges"}]"
puts $report "over macros  [join $free_layers {, }], across the row [join $over_layers {, }] (the macros block routing layers 1 to $blocked_level)"
puts $report ""

set first_column [expr {$form eq "bands" ? "band" : "dest"}]
set cut_widths [concat 5 5 9 [lmap layer $layers {expr 6}] 6 6]
set cut_heading [list $first_column cut "at (um)" {*}$layers nets "[join $over_layers /] %"]
set load_widths {5 6 6 7 6 6 6 7 7 8}
set load_heading [list $first_column macro layer tracks free mean most "mean %" "most %" overflow]

# ----------------------------------------------------------------------------
# Four destination bands, each row crossed from west to east
# ----------------------------------------------------------------------------

if {$form eq "bands"} {
  if {![info exists band_count] || $band_count != $destinations} {
    error "crossings: the settings of grade $flow_grade give no band for each of $destinations destinations"
  }
  set core_lx     [$core xMin]
  set core_ux     [$core xMax]
  set core_ly     [$core yMin]
  set band_height [expr {double([$core dy]) / $band_count}]
  dict for {dest row} $staging {
    set middle [expr {([lindex [dict get $row p0_lo] 1] + [lindex [dict get $row p0_lo] 3]) / 2.0}]
    set band [expr {int(floor(($middle - $core_ly) / $band_height))}]
    if {$band != $dest} {
      error "crossings: the staging row of destination $dest stands in band $band of $band_count"
    }
  }

  # Cuts at the gcell edge just inside the row's west and east edges and
  # at the one nearest the middle of the gap between the pairs
  set cut_rows {}
  set total_crossings 0
  foreach dest [lsort -integer [dict keys $staging]] {
    set row [dict get $staging $dest]
    lassign [dict get $row p0_lo] row_xl row_yl - row_yh
    set row_xh [lindex [dict get $row p1_hi] 2]
    set gap_middle [expr {([lindex [dict get $row p0_hi] 2] + [lindex [dict get $row p1_lo] 0]) / 2.0}]
    set gap_gcell  [gcell_of x $gap_middle]
    set gap_edge   [lindex $edges(x) $gap_gcell]
    if {$gap_middle - $gap_edge > $gcell_step / 2.0} {
      set gap_edge [lindex $edges(x) $gap_gcell+1]
    }
    set west_edge  [lindex $edges(x) [gcell_of x $row_xl]+1]
    set east_edge  [lindex $edges(x) [gcell_of x $row_xh]]
    set band_total 0
    foreach {cut at} [list west $west_edge gap $gap_edge east $east_edge] {
      set counts [crossings x $at $row_yl $row_yh]
      set nets [dict get $counts all]
      incr band_total $nets
      lappend cut_rows [list $dest $cut [um $at] {*}[lmap layer $layers {dict get $counts $layer}] $nets \
        [expr {$nets ? [format %.0f [expr {100.0 * [dict get $counts over] / $nets}]] : "-"}]]
    }
    if {!$band_total} {
      error "crossings: no guide crosses the staging row of band $dest"
    }
    incr total_crossings $band_total
    lappend cut_rows -
  }
  puts $report "1 Nets across the staging rows"
  puts $report ""
  puts $report "Nets whose guides cross the gcell edge just inside the row's west and east"
  puts $report "edges and the one nearest the middle of the gap between its pairs, over the"
  puts $report "macros' height, by layer. A net on two layers counts on each, and once under"
  puts $report "nets."
  puts $report ""
  table $report $cut_widths $cut_heading [lrange $cut_rows 0 end-1]

  lassign [macro_rows] macro_table most_share
  puts $report "2 Tracks over the staging macros"
  puts $report ""
  puts $report "At each gcell edge across a macro, the free tracks of the layer over the"
  puts $report "macro's height (tracks less those within the spacing of a supply strap) and"
  puts $report "the demand (one track for each net and gcell row whose guide crosses the"
  puts $report "edge), as the mean and the most over the edges. Overflow gives the edges and"
  puts $report "tracks over capacity in the router's congestion report."
  puts $report ""
  table $report $load_widths $load_heading $macro_table

  # Free strips south and north of each band's macro row
  set strip_rows {}
  foreach dest [lsort -integer [dict keys $staging]] {
    set row [dict get $staging $dest]
    lassign [dict get $row p0_lo] row_xl row_yl - row_yh
    set row_xh [lindex [dict get $row p1_hi] 2]
    set band_ly [expr {round($core_ly + $dest * $band_height)}]
    set band_uy [expr {round($core_ly + ($dest + 1) * $band_height)}]
    foreach {strip yl yh} [list south $band_ly $row_yl north $row_yh $band_uy] {
      foreach {part xl xh} [list core $core_lx $core_ux west $core_lx $row_xl beside $row_xl $row_xh] {
        set box [list $xl $yl $xh $yh]
        set loads [lmap layer $layers {
          lassign [edge_load $layer $box] tracks free mean peak share
          format %s/%s [percent [share $mean $free]] [percent $share]
        }]
        lappend strip_rows [list $dest $strip $part [um [expr {$yh - $yl}]] [um [expr {$xh - $xl}]] \
          {*}$loads [router_overflow $box]]
      }
    }
    lappend strip_rows -
  }
  puts $report "3 Free strips"
  puts $report ""
  puts $report "Demand against free tracks at the gcell edges of the strips south and north of"
  puts $report "each band's macro row, by layer, as the mean and the fullest edge in percent"
  puts $report "(core: the full core width, west: from the core's west edge to the staging"
  puts $report "row, beside: over the row's width). Free tracks are counted as in 2, so cell"
  puts $report "pins and the router's layer adjustment are not taken off. Overflow gives the"
  puts $report "edges and tracks over capacity in the router's congestion report."
  puts $report ""
  table $report [concat 5 6 7 7 8 [lmap layer $layers {expr 8}] 8] \
    [list band strip part "h (um)" "w (um)" {*}$layers overflow] [lrange $strip_rows 0 end-1]

  set summary "$total_crossings net crossings over $band_count bands"
}

# ----------------------------------------------------------------------------
# One staging row along the north edge, crossed from south to north
# ----------------------------------------------------------------------------

if {$form eq "row"} {
  set boxes [concat {*}[lmap dest [dict keys $staging] {dict values [dict get $staging $dest]}]]
  set row_yl [lindex $boxes 0 1]
  foreach box $boxes {
    if {[lindex $box 1] != $row_yl} {
      error "crossings: the staging macros do not stand in one row"
    }
  }
  set row_xl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set row_xh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set south_edge [lindex $edges(y) [gcell_of y $row_yl]+1]
  set counts [crossings y $south_edge $row_xl $row_xh]
  set total_crossings [dict get $counts all]
  if {!$total_crossings} {
    error "crossings: no guide crosses the staging row"
  }
  puts $report "1 Nets across the staging row"
  puts $report ""
  puts $report "Nets whose guides cross the gcell edge just inside the row's south edge, over"
  puts $report "the row's width, by layer. A net on two layers counts on each, and once under"
  puts $report "nets."
  puts $report ""
  table $report $cut_widths $cut_heading [list [list all south [um $south_edge] \
    {*}[lmap layer $layers {dict get $counts $layer}] $total_crossings \
    [format %.0f [expr {100.0 * [dict get $counts over] / $total_crossings}]]]]

  lassign [macro_rows] macro_table most_share
  puts $report "2 Tracks over the staging macros"
  puts $report ""
  puts $report "At each gcell edge across a macro, the free tracks of the layer over the"
  puts $report "macro's width (tracks less those within the spacing of a supply strap) and"
  puts $report "the demand (one track for each net and gcell column whose guide crosses the"
  puts $report "edge), as the mean and the most over the edges."
  puts $report ""
  table $report $load_widths $load_heading $macro_table
  puts $report "Free strips are counted in the form of four bands only."

  set summary "$total_crossings nets across the staging row"
}
close $report

# ============================================================================
# Gcell map
# ============================================================================

# Demand and free tracks at each gcell's edge on every layer, with the
# macros, for the congestion picture
if {[info exists ::env(CROSSINGS_MAP)] && $::env(CROSSINGS_MAP) ne ""} {
  set map [open $::env(CROSSINGS_MAP) w]
  puts $map "# layout $::env(FLOW_IN)"
  puts $map "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  foreach box $macro_boxes {
    puts $map "# macro [lmap value $box {um $value}]"
  }
  puts $map [join [list column row x_um y_um {*}[concat {*}[lmap layer $layers {list ${layer}_demand ${layer}_free}]]] "\t"]
  for {set j 0} {$j < $count(y)} {incr j} {
    for {set i 0} {$i < $count(x)} {incr i} {
      set values [list $i $j [um [lindex $edges(x) $i]] [um [lindex $edges(y) $j]]]
      foreach layer $layers {
        if {$along($layer) eq "x"} {
          lappend values [lindex $edge_demand($layer) $j $i] [lindex $edge_free($layer) $j $i]
        } else {
          lappend values [lindex $edge_demand($layer) $i $j] [lindex $edge_free($layer) $i $j]
        }
      }
      puts $map [join $values "\t"]
    }
  }
  close $map
}

puts "crossings: $summary, fullest edge over a staging macro\
  [join [lmap {layer share} $most_share {format "%s %s%%" $layer [percent $share]}] {, }], report $::env(CROSSINGS_REPORT)"
