# ----------------------------------------------------------------------------
# row_tracks.tcl
# Vertical global-route tracks across the staging row
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(ROW_TRACKS_THREADS)
read_db $::env(FLOW_IN)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set form  $::env(ROW_TRACKS_FORM)

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

if {$form ni {columns row}} {
  error "row tracks: ROW_TRACKS_FORM is $form, not columns or row"
}

# ============================================================================
# Gcells
# ============================================================================

set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  error "row tracks: [file tail $::env(FLOW_IN)] has no gcell grid, so it was not routed"
}
set die [$block getDieArea]
set edges(x) [concat [$gcells getGridX] [$die xMax]]
set edges(y) [concat [$gcells getGridY] [$die yMax]]
set count(x) [expr {[llength $edges(x)] - 1}]
set count(y) [expr {[llength $edges(y)] - 1}]
set gcell_step [expr {min([lindex $edges(x) 1] - [lindex $edges(x) 0], [lindex $edges(y) 1] - [lindex $edges(y) 0])}]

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

# Clock nets count as signal nets. A guide of one gcell holds a via or a pin
# access and crosses no gcell edge.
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
  error "row tracks: no signal net of [file tail $::env(FLOW_IN)] has global-route guides"
}

set layers [lsort -command {apply {{a b} {
  expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]}
}}} [array names guides]]

foreach layer $layers {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set along($layer)  x
    set across($layer) y
  } else {
    set along($layer)  y
    set across($layer) x
  }
}
set vertical_layers {}
foreach layer $layers {
  if {$along($layer) eq "y"} {
    lappend vertical_layers $layer
  }
}

# Demand at each gcell edge: one track for each net whose guide crosses the
# edge that a gcell shares with the next one along the layer, in the
# gcell's lane
foreach layer $layers {
  set axis $along($layer)
  set edge_demand($layer) [lrepeat $count($across($layer)) [lrepeat $count($axis) 0]]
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
# Staging macros
# ============================================================================

# Columns: g_dest[d].u_stage.u_ram_p{0,1}_{lo,hi}.g_pair.u_macro_s{0,1},
# the even source above the odd. Row: g_dest[d].u_stage.u_ram_p{0,1}_{lo,hi}
# with one macro each.
set destinations 4
set slots   {p0_lo p0_hi p1_lo p1_hi}
set sources [expr {$form eq "columns" ? {s0 s1} : {s}}]
set staging [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set plain [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_dest\[(\d+)\]\.u_stage\.u_ram_(p[01]_(?:lo|hi))\.(.*)$} $plain -> dest slot rest]} continue
  if {[regexp {u_macro_(s[01])$} $rest -> source]} {
    if {$form ne "columns"} {
      error "row tracks: staging macro $plain is one of a column, not of a row"
    }
  } else {
    set source s
  }
  dict set staging $dest $slot $source [lindex $macro_boxes end]
}
if {![llength $macro_boxes]} {
  error "row tracks: no macro in [file tail $::env(FLOW_IN)]"
}
set expected [expr {$destinations * [llength $slots] * [llength $sources]}]
set found 0
dict for {dest row} $staging {
  dict for {slot column} $row {
    incr found [dict size $column]
  }
}
if {$found != $expected} {
  error "row tracks: $found staging macros found, $expected expected in the form of $form"
}

# Every column stands east of the one before it, and every macro of a
# source at the same height
set columns {}
set level [dict create]
foreach dest [lsort -integer [dict keys $staging]] {
  foreach slot $slots {
    if {![dict exists $staging $dest $slot]} {
      error "row tracks: destination $dest has no staging memory $slot"
    }
    set boxes {}
    foreach source $sources {
      if {![dict exists $staging $dest $slot $source]} {
        error "row tracks: staging memory $slot of destination $dest has no macro $source"
      }
      set box [dict get $staging $dest $slot $source]
      if {![dict exists $level $source]} {
        dict set level $source [lrange $box 1 3]
      }
      if {[lindex $box 1] != [lindex [dict get $level $source] 0]} {
        error "row tracks: macro $source of staging memory $slot of destination $dest is out of level"
      }
      lappend boxes $box
    }
    set xl [lindex $boxes 0 0]
    set xh [lindex $boxes 0 2]
    foreach box $boxes {
      if {[lindex $box 0] != $xl || [lindex $box 2] != $xh} {
        error "row tracks: the macros of staging memory $slot of destination $dest do not stand in one column"
      }
    }
    if {[llength $columns] && $xl <= [lindex $columns end 3]} {
      error "row tracks: staging memory $slot of destination $dest is not east of the one before it"
    }
    set yl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set yh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend columns [list $dest $slot $xl $xh $yl $yh]
  }
}
if {$form eq "columns" && [lindex [dict get $level s0] 0] <= [lindex [dict get $level s1] 1]} {
  error "row tracks: the even-source macros do not stand above the odd ones"
}

# Highest routing layer that the macro obstructs
set blocked_level 0
foreach obstruction [[$db findMaster $macro_master] getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    set blocked_level [expr {max($blocked_level, [$layer getRoutingLevel])}]
  }
}

# ============================================================================
# Free tracks
# ============================================================================

# Supply wires on each layer, and the macros on the layers they block. On a
# blocked vertical layer a staging column counts as one obstacle over its
# full height, since a wire in the gap between its macros leads nowhere.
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
    set obstacles($layer) {}
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $blocked_level} continue
  lappend obstacles($layer) {*}$macro_boxes
  if {$along($layer) eq "y"} {
    foreach column $columns {
      lassign $column - - xl xh yl yh
      lappend obstacles($layer) [list $xl $yl $xh $yh]
    }
  }
}
foreach layer $vertical_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $blocked_level && ![llength $obstacles($layer)]} {
    error "row tracks: no supply strap on $layer"
  }
}

# Free tracks at each gcell edge: the tracks of the lane less those that an
# obstacle across the edge covers or comes within the layer's spacing of
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$track_grid eq "NULL"} {
    error "row tracks: no track grid on $layer"
  }
  set axis $along($layer)
  set side $across($layer)
  set tracks [lsort -integer [expr {$side eq "y" ? [$track_grid getGridY] : [$track_grid getGridX]}]]
  if {![llength $tracks]} {
    error "row tracks: no track on $layer"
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
  set edge_tracks($layer) {}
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
    lappend edge_tracks($layer) $total
  }
  array unset lane_tracks
  array unset covers
}

# ============================================================================
# Cuts and spans
# ============================================================================

# Each cut lies on the gcell edge nearest its height. The gap cut must lie
# inside the gap between the upper and lower macros.
proc nearest_edge {at} {
  set index [gcell_of y $at]
  if {$at - [lindex $::edges(y) $index] > [lindex $::edges(y) $index+1] - $at} {
    incr index
  }
  return $index
}

set cuts {}
if {$form eq "columns"} {
  lassign [dict get $level s0] upper_yl - upper_yh
  lassign [dict get $level s1] lower_yl - lower_yh
  foreach {name at} [list upper [expr {($upper_yl + $upper_yh) / 2.0}] \
                          gap   [expr {($lower_yh + $upper_yl) / 2.0}] \
                          lower [expr {($lower_yl + $lower_yh) / 2.0}]] {
    lappend cuts $name [nearest_edge $at]
  }
  set gap_edge [lindex $edges(y) [dict get $cuts gap]]
  if {$gap_edge <= $lower_yh || $gap_edge >= $upper_yl} {
    error "row tracks: no gcell edge lies in the gap of [um [expr {$upper_yl - $lower_yh}]] um between the macros"
  }
} else {
  lassign [dict get $level s] row_yl - row_yh
  lappend cuts middle [nearest_edge [expr {($row_yl + $row_yh) / 2.0}]]
}

# Spans across the core: each column, the pair channels between lo and hi,
# the gaps between pairs and the strips at the core's ends
set core [$block getCoreArea]
set spans {}
set previous ""
foreach column $columns {
  lassign $column dest slot xl xh
  if {$previous eq ""} {
    lappend spans [list edge west [$core xMin] $xl]
  } else {
    lassign $previous previous_dest previous_slot - previous_xh
    if {$previous_dest == $dest && [string index $previous_slot 1] eq [string index $slot 1]} {
      lappend spans [list channel "d$dest [string range $slot 0 1]" $previous_xh $xl]
    } elseif {$previous_dest == $dest} {
      lappend spans [list gap "d$dest p0|p1" $previous_xh $xl]
    } else {
      lappend spans [list gap "d$previous_dest|d$dest" $previous_xh $xl]
    }
  }
  lappend spans [list macro "d$dest $slot" $xl $xh]
  set previous $column
}
lappend spans [list edge east [lindex $previous 3] [$core xMax]]
set kinds {macro channel gap edge}

# Demand, free tracks and tracks of a vertical layer over the gcell columns
# of a span at a cut, and the fullest column
proc span_load {layer cut_index xl xh} {
  set lanes [gcells_within x $xl $xh]
  if {![llength $lanes]} {
    error "row tracks: no gcell column within [um $xl] to [um $xh] um"
  }
  set demand 0
  set free 0
  set tracks 0
  set most 0.0
  foreach lane $lanes {
    set lane_demand [lindex $::edge_demand($layer) $lane $cut_index]
    set lane_free [lindex $::edge_free($layer) $lane $cut_index]
    incr demand $lane_demand
    incr free $lane_free
    incr tracks [lindex $::edge_tracks($layer) $lane]
    set most [expr {max($most, [share $lane_demand $lane_free])}]
  }
  list $tracks $free $demand $most
}

proc share {demand free} {
  expr {$free > 0 ? double($demand) / $free : ($demand > 0 ? "Inf" : 0.0)}
}

proc percent {share} {
  expr {$share eq "Inf" ? "full" : [format %.0f [expr {100.0 * $share}]]}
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

# Loads of every span at every cut: by cut, kind and layer the sums and the
# fullest span and gcell column, and each span's own row
set summary_rows {}
set span_rows {}
set most_over_macro [dict create]
foreach {cut cut_index} $cuts {
  foreach kind $kinds {
    foreach layer $vertical_layers {
      dict set sums $kind $layer [list 0 0 0 0.0 0.0 0]
    }
  }
  foreach span $spans {
    lassign $span kind name xl xh
    set values [list $cut $kind $name [um $xl] [format %.3f [expr {($xh - $xl) / double($dbu)}]]]
    foreach layer $vertical_layers {
      lassign [span_load $layer $cut_index $xl $xh] tracks free demand most
      lassign [dict get $sums $kind $layer] sum_tracks sum_free sum_demand span_most column_most span_count
      set mean [share $demand $free]
      dict set sums $kind $layer [list [expr {$sum_tracks + $tracks}] [expr {$sum_free + $free}] \
        [expr {$sum_demand + $demand}] [expr {max($span_most, $mean)}] [expr {max($column_most, $most)}] \
        [expr {$span_count + 1}]]
      lappend values "$demand/$free [percent $mean]/[percent $most]"
      if {$kind eq "macro" && (![dict exists $most_over_macro $layer] || $most > [dict get $most_over_macro $layer])} {
        dict set most_over_macro $layer $most
      }
    }
    lappend span_rows $values
  }
  lappend span_rows -
  foreach kind $kinds {
    foreach layer $vertical_layers {
      lassign [dict get $sums $kind $layer] tracks free demand span_most column_most span_count
      lappend summary_rows [list $cut [um [lindex $edges(y) $cut_index]] $kind $span_count $layer $tracks $free $demand \
        [percent [share $demand $free]] [percent $span_most] [percent $column_most]]
    }
  }
  lappend summary_rows -
}

set report [open $::env(ROW_TRACKS_REPORT) w]
puts $report "Vertical global-route tracks across the staging row"
puts $report ""
puts $report "layout        $::env(FLOW_IN)"
puts $report "grade         $flow_grade, form $form"
puts $report "nets          $routed with guides, $kept guides longer than one gcell"
puts $report "gcells        [um $gcell_step] um, $count(x) x $count(y)"
puts $report "macros        [llength $columns] staging columns of [llength $sources] ($macro_master), routing layers 1 to $blocked_level blocked"
puts $report "layers        [join $vertical_layers {, }] vertical"
foreach {cut cut_index} $cuts {
  puts $report [format "%-13s %s um" "cut $cut" [um [lindex $edges(y) $cut_index]]]
}
puts $report ""
puts $report "Demand is one track for each net and gcell column whose guide on the layer"
puts $report "crosses the cut. Free tracks are the layer's tracks less those within its"
puts $report "spacing of a supply strap and, on a blocked layer, of a staging column"
puts $report "(macros and the gap between them). Cell pins and the router's layer"
puts $report "adjustment are not taken off. A span holds the gcell columns whose middle"
puts $report "lies in it, so the M3 tracks left over a macro are those of the columns"
puts $report "that straddle its edges."
puts $report ""
puts $report "1 Tracks by kind of span"
puts $report ""
puts $report "Sums over the spans of a kind at each cut: tracks, free tracks and demand,"
puts $report "the use of the sums, the fullest span and the fullest gcell column in percent."
puts $report ""
table $report {6 9 8 5 5 7 7 7 6 6 6} {cut "y (um)" span count layer tracks free demand "use %" "span %" "most %"} \
  [lrange $summary_rows 0 end-1]
puts $report "2 Tracks by span"
puts $report ""
puts $report "Each span at each cut, by layer: demand/free tracks and use/fullest gcell"
puts $report "column in percent."
puts $report ""
table $report [concat 6 8 10 9 7 [lmap layer $vertical_layers {expr 17}]] \
  [list cut span name "x (um)" "w (um)" {*}$vertical_layers] [lrange $span_rows 0 end-1]
close $report

# ============================================================================
# Gcell map
# ============================================================================

if {[info exists ::env(ROW_TRACKS_MAP)] && $::env(ROW_TRACKS_MAP) ne ""} {
  set map [open $::env(ROW_TRACKS_MAP) w]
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

puts "row tracks: [llength $columns] staging columns, cuts [join [dict keys $cuts] {, }], fullest gcell column over a macro\
  [join [lmap {layer share} $most_over_macro {format "%s %s%%" $layer [percent $share]}] {, }], report $::env(ROW_TRACKS_REPORT)"
