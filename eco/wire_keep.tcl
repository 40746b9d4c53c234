# ----------------------------------------------------------------------------
# wire_keep.tcl
# Wire elements of a changed net, cut at lost pins
# ----------------------------------------------------------------------------

# A wire is read as a list of elements, each encoded later as a path of its
# own, which gives the same shapes as the router's paths:
#   seg  layer x1 y1 ext1 x2 y2 ext2
#   via  layer x y via
#   rect layer x y dx1 dy1 dx2 dy2
#   pt   layer x y ext

# ============================================================================
# Decode and encode
# ============================================================================

proc wire_elements {wire} {
  set tech [[ord::get_db] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set points {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set junction [$decoder getJunctionValue]
        if {![dict exists $points $junction]} {
          error "wire keep: junction $junction has no point"
        }
        lassign [dict get $points $junction] layer x y
        set last [list $x $y ""]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$last eq ""} {
          set next [$decoder peek]
          if {$next != $::odb::dbWireDecoder_POINT && $next != $::odb::dbWireDecoder_POINT_EXT \
              && $next != $::odb::dbWireDecoder_TECH_VIA && $next != $::odb::dbWireDecoder_RECT} {
            lappend elements [list pt $layer $x $y $ext]
          }
        } else {
          lassign $last x0 y0 ext0
          if {$x0 != $x || $y0 != $y} {
            lappend elements [list seg $layer $x0 $y0 $ext0 $x $y $ext]
          }
        }
        set last [list $x $y $ext]
        dict set points $id [list $layer $x $y]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        lassign $last x y
        lappend elements [list via $layer $x $y [$via getName]]
        if {[[$via getBottomLayer] getName] eq $layer} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        set last [list $x $y ""]
        dict set points $id [list $layer $x $y]
      } \
      $::odb::dbWireDecoder_RECT {
        lassign $last x y
        lappend elements [list rect $layer $x $y {*}[$decoder getRect]]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      $::odb::dbWireDecoder_RULE {
        if {[$decoder getRule] ne "NULL"} {
          error "wire keep: non-default rule on [[$wire getNet] getName]"
        }
      } \
      default {
        error "wire keep: opcode $op on [[$wire getNet] getName] is not handled"
      }
  }
  return $elements
}

proc encode_elements {net elements} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $elements]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    set layer [$tech findLayer [lindex $element 1]]
    $encoder newPath $layer ROUTED
    switch -- [lindex $element 0] {
      seg {
        lassign $element - - x1 y1 ext1 x2 y2 ext2
        if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
        if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
      }
      via {
        lassign $element - - x y name
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      rect {
        lassign $element - - x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      pt {
        lassign $element - - x y ext
        if {$ext eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $ext }
      }
    }
  }
  $encoder end
}

# Shapes of a wire as sorted text, to compare wires
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes "via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

# ============================================================================
# Cut at lost pins
# ============================================================================

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# The nodes of an element: the points where it joins others
proc element_nodes {element} {
  switch -- [lindex $element 0] {
    seg {
      lassign $element - layer x1 y1 - x2 y2
      return [list "$layer $x1 $y1" "$layer $x2 $y2"]
    }
    via {
      lassign $element - layer x y name
      set via [[[ord::get_db] getTech] findVia $name]
      return [list "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y"]
    }
    default {
      lassign $element - layer x y
      return [list "$layer $x $y"]
    }
  }
}

# The highest routing layer that an element touches
proc element_top {element} {
  set top 0
  foreach node [element_nodes $element] {
    set top [expr {max($top, [layer_number [lindex $node 0]])}]
  }
  return $top
}

# A node inside another segment of its layer splits that segment, so that
# branches meet at nodes.
proc split_segments {elements} {
  set nodes {}
  foreach element $elements {
    foreach node [element_nodes $element] {
      dict set nodes $node 1
    }
  }
  set result {}
  foreach element $elements {
    if {[lindex $element 0] ne "seg"} {
      lappend result $element
      continue
    }
    lassign $element - layer x1 y1 ext1 x2 y2 ext2
    set inner {}
    foreach node [dict keys $nodes] {
      lassign $node node_layer x y
      if {$node_layer ne $layer} continue
      if {$x1 == $x2 && $x == $x1 && $y > min($y1,$y2) && $y < max($y1,$y2)} {
        lappend inner [list $x $y]
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1,$x2) && $x < max($x1,$x2)} {
        lappend inner [list $x $y]
      }
    }
    if {![llength $inner]} {
      lappend result $element
      continue
    }
    error "wire keep: segment $element is crossed by a branch at [lindex $inner 0]"
  }
  return $result
}

# A pin box is {layer x1 y1 x2 y2}
proc node_in_boxes {node boxes} {
  lassign $node layer x y
  foreach box $boxes {
    lassign $box box_layer x1 y1 x2 y2
    if {$layer eq $box_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Takes away the branch that led to each lost pin, from the pin up to the
# first junction, another pin or a layer above cut_top. An element whose far
# node carries a via above cut_top stays, so that no via is left with its
# landing alone.
proc cut_lost_pins {net elements lost_boxes kept_boxes cut_top} {
  set elements [split_segments $elements]
  set removed {}
  set stops {}

  # Start: every element with a node on a lost pin
  set queue {}
  foreach element $elements {
    foreach node [element_nodes $element] {
      if {[node_in_boxes $node $lost_boxes]} {
        lappend queue $node
      }
    }
  }

  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[node_in_boxes $node $kept_boxes]} continue

    # Edges at this node that are still present
    set edges {}
    set patches {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {[dict exists $removed $i]} continue
      set element [lindex $elements $i]
      if {$node ni [element_nodes $element]} continue
      if {[lindex $element 0] in {rect pt}} {
        lappend patches $i
      } else {
        lappend edges $i
      }
    }
    if {[llength $edges] > 1} continue
    if {[llength $edges] == 0} {
      foreach i $patches {
        dict set removed $i 1
      }
      continue
    }

    set i [lindex $edges 0]
    set element [lindex $elements $i]
    if {[element_top $element] > $cut_top} continue
    set far [lsearch -inline -not -exact [element_nodes $element] $node]
    if {$far eq ""} {
      set far $node
    }

    # Keep the element if its far node carries a via above cut_top
    set held 0
    for {set j 0} {$j < [llength $elements]} {incr j} {
      if {$j == $i || [dict exists $removed $j]} continue
      set other [lindex $elements $j]
      if {[lindex $other 0] eq "via" && $far in [element_nodes $other] && [element_top $other] > $cut_top} {
        set held 1
      }
    }
    if {$held} {
      dict set stops $i $node
      continue
    }

    dict set removed $i 1
    foreach j $patches {
      dict set removed $j 1
    }
    lappend queue $far
  }

  # A segment left as a stub under a via keeps the minimum area of its
  # layer: its open end is drawn out as far as the area needs.
  set tech [[ord::get_db] getTech]
  dict for {i node} $stops {
    set element [lindex $elements $i]
    if {[lindex $element 0] ne "seg"} continue
    lassign $element - layer x1 y1 ext1 x2 y2 ext2
    set tech_layer [$tech findLayer $layer]
    set width [$tech_layer getWidth]
    set half [expr {$width / 2}]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1) + 2 * $half}]
    set needed [expr {int(ceil(double([$tech_layer getArea]) / $width)) + 2}]
    if {$length >= $needed} continue
    set ext [expr {$half + $needed - $length}]
    if {$node eq "$layer $x1 $y1"} {
      set element [list seg $layer $x1 $y1 $ext $x2 $y2 $ext2]
    } else {
      set element [list seg $layer $x1 $y1 $ext1 $x2 $y2 $ext]
    }
    lset elements $i $element
  }

  set kept {}
  set cut {}
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if {[dict exists $removed $i]} {
      lappend cut [lindex $elements $i]
    } else {
      lappend kept [lindex $elements $i]
    }
  }
  return [list $kept $cut]
}

# ============================================================================
# Changed nets that keep their wires
# ============================================================================

# The shapes of a pin on the routing layers, placed
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [[$inst getBBox] xMin]
  set base [[$inst getBBox] yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "wire keep: orientation $orient of [$inst getName] is not handled"
  }
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [list [$layer getName] [expr {$origin + $x1}] [expr {$base + $y1}] [expr {$origin + $x2}] [expr {$base + $y2}]]
    }
  }
  return $boxes
}

# Boxes of the elements on every layer, cuts included
proc element_boxes {elements} {
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach element $elements {
    switch -- [lindex $element 0] {
      seg {
        lassign $element - layer x1 y1 ext1 x2 y2 ext2
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        if {$ext1 eq ""} { set ext1 $half }
        if {$ext2 eq ""} { set ext2 $half }
        if {$x1 == $x2} {
          set low [expr {min($y1,$y2)}]
          set high [expr {max($y1,$y2)}]
          set low_ext [expr {$y1 <= $y2 ? $ext1 : $ext2}]
          set high_ext [expr {$y1 <= $y2 ? $ext2 : $ext1}]
          lappend boxes [list $layer [expr {$x1 - $half}] [expr {$low - $low_ext}] [expr {$x1 + $half}] [expr {$high + $high_ext}]]
        } else {
          set low [expr {min($x1,$x2)}]
          set high [expr {max($x1,$x2)}]
          set low_ext [expr {$x1 <= $x2 ? $ext1 : $ext2}]
          set high_ext [expr {$x1 <= $x2 ? $ext2 : $ext1}]
          lappend boxes [list $layer [expr {$low - $low_ext}] [expr {$y1 - $half}] [expr {$high + $high_ext}] [expr {$y1 + $half}]]
        }
      }
      via {
        lassign $element - - x y name
        foreach box [[$tech findVia $name] getBoxes] {
          set layer [$box getTechLayer]
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      rect {
        lassign $element - layer x y dx1 dy1 dx2 dy2
        lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $boxes
}

# Before the incremental route: each changed net with a wire keeps it. The
# branches that led to pins it lost are cut. A net with no new pin is then
# complete and is held like the others. Returns the nets that still need a
# route to their new pins, with their kept elements and old pins.
proc keep_prepare {changed top report_name} {
  set tech [[ord::get_db] getTech]
  set pending {}
  set report [open $report_name w]
  puts $report [format "%-26s %5s %5s %5s %6s  %s" net kept lost new cut "cut layers"]
  set candidates {}
  dict for {name net} $changed {
    lappend candidates {*}[$net getITerms]
  }
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      error "wire keep: changed net $name has a port"
    }
    set before [wire_shapes $net]
    set elements [wire_elements [$net getWire]]
    encode_elements $net $elements
    if {[wire_shapes $net] ne $before} {
      error "wire keep: wire of $name does not read back the same"
    }

    # Nodes on pin shapes tell the pins that the old wire reaches. A pin it
    # reaches that now lies on another changed net is one it lost.
    set touched {}
    set lost_boxes {}
    set nodes {}
    foreach element $elements {
      foreach node [element_nodes $element] {
        dict set nodes $node 1
      }
    }
    foreach iterm $candidates {
      set boxes [pin_boxes $iterm]
      set reached 0
      foreach node [dict keys $nodes] {
        if {[node_in_boxes $node $boxes]} {
          set reached 1
          break
        }
      }
      if {!$reached} continue
      if {[$iterm getNet] eq $net} {
        dict set touched $iterm 1
      } else {
        lappend lost_boxes {*}$boxes
      }
    }
    set new_pins {}
    foreach iterm [$net getITerms] {
      if {![dict exists $touched $iterm]} {
        lappend new_pins $iterm
      }
    }

    set cut {}
    if {[llength $lost_boxes]} {
      set kept_boxes {}
      foreach iterm [dict keys $touched] {
        lappend kept_boxes {*}[pin_boxes $iterm]
      }
      lassign [cut_lost_pins $net $elements $lost_boxes $kept_boxes $top] elements cut
      encode_elements $net $elements
    }
    set cut_layers {}
    foreach element $cut {
      if {[lindex $element 0] eq "via"} {
        dict incr cut_layers [lindex $element 4]
      } else {
        dict incr cut_layers [lindex $element 1]
      }
    }
    puts $report [format "%-26s %5d %5d %5d %6d  %s" $name [dict size $touched] [llength $lost_boxes] [llength $new_pins] [llength $cut] $cut_layers]
    if {[llength $new_pins]} {
      dict set pending $name [list $elements [dict keys $touched]]
    }
  }
  close $report
  return $pending
}

# Dead ends of the kept elements: nodes with one edge that lie on no pin
proc dead_ends {elements pin_boxes} {
  set degree {}
  foreach element $elements {
    if {[lindex $element 0] in {rect pt}} continue
    foreach node [element_nodes $element] {
      dict incr degree $node
    }
  }
  set ends {}
  foreach element $elements {
    if {[lindex $element 0] in {rect pt}} continue
    foreach node [element_nodes $element] {
      if {[dict get $degree $node] == 1 && ![node_in_boxes $node $pin_boxes]} {
        lappend ends [list $node $element]
      }
    }
  }
  return $ends
}

# Connected pieces of the elements, as lists of indices
proc element_pieces {elements} {
  set owner {}
  set pieces {}
  for {set i 0} {$i < [llength $elements]} {incr i} {
    set joined {}
    foreach node [element_nodes [lindex $elements $i]] {
      if {[dict exists $owner $node]} {
        set piece [dict get $owner $node]
        if {$piece ni $joined} {
          lappend joined $piece
        }
      }
    }
    if {![llength $joined]} {
      set piece $i
      dict set pieces $piece [list $i]
    } else {
      set piece [lindex $joined 0]
      dict lappend pieces $piece $i
      foreach other [lrange $joined 1 end] {
        dict lappend pieces $piece {*}[dict get $pieces $other]
        foreach node [dict keys $owner] {
          if {[dict get $owner $node] == $other} {
            dict set owner $node $piece
          }
        }
        dict unset pieces $other
      }
    }
    foreach node [element_nodes [lindex $elements $i]] {
      dict set owner $node $piece
    }
  }
  return [dict values $pieces]
}

# Moves a pin to a net, or off its net where net is NULL, also on a cell
# under dont_touch
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $dont_touch
}

# Inside the incremental window. The router extends a net only on the
# layers that its wire already uses, and takes out wire that ends on no
# pin. So each kept net is cut down, for the route, to the piece of its
# wire in the band that has pins and lies nearest to the new pins. The rest
# of the kept wire becomes special wire of the net, which the router keeps
# clear of, and the pins on it leave the net until the route is done. A
# dead end of the routed piece gets a pin of its own.
proc keep_open {pending top} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set lifted {}
  dict for {name entry} $pending {
    lassign $entry elements old_pins
    set net [$block findNet $name]

    set low {}
    set high {}
    foreach element $elements {
      if {[element_top $element] > $top} {
        lappend high $element
      } else {
        lappend low $element
      }
    }

    # Pins of each low piece, and the piece nearest to the new pins
    set new_pins {}
    foreach iterm [$net getITerms] {
      if {$iterm ni $old_pins} {
        lappend new_pins $iterm
      }
    }
    set best ""
    set best_distance ""
    set piece_pins {}
    foreach piece [element_pieces $low] {
      set piece_elements [lmap i $piece {lindex $low $i}]
      set pins {}
      foreach iterm $old_pins {
        foreach element $piece_elements {
          foreach node [element_nodes $element] {
            if {[node_in_boxes $node [pin_boxes $iterm]] && $iterm ni $pins} {
              lappend pins $iterm
            }
          }
        }
      }
      dict set piece_pins $piece $pins
      if {![llength $pins]} continue
      set distance ""
      foreach box [element_boxes $piece_elements] {
        lassign $box - x1 y1 x2 y2
        foreach iterm $new_pins {
          set pin [$iterm getBBox]
          set dx [expr {max(0, max($x1, [$pin xMin]) - min($x2, [$pin xMax]))}]
          set dy [expr {max(0, max($y1, [$pin yMin]) - min($y2, [$pin yMax]))}]
          if {$distance eq "" || $dx + $dy < $distance} {
            set distance [expr {$dx + $dy}]
          }
        }
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $piece
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "wire keep: no piece of $name in the band reaches a pin"
    }

    set routed_elements [lmap i $best {lindex $low $i}]
    set rest $high
    set freed {}
    dict for {piece pins} $piece_pins {
      if {$piece eq $best} continue
      lappend rest {*}[lmap i $piece {lindex $low $i}]
      lappend freed {*}$pins
    }
    foreach iterm $freed {
      move_pin $iterm NULL
    }
    encode_elements $net $routed_elements
    if {[llength $rest]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach element $rest {
        if {[lindex $element 0] eq "via"} {
          lassign $element - - x y via_name
          odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
        } else {
          foreach box [element_boxes [list $element]] {
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
          }
        }
      }
    }
    dict set lifted $name [list $rest $freed]

    set boxes {}
    foreach iterm $old_pins {
      if {$iterm ni $freed} {
        lappend boxes {*}[pin_boxes $iterm]
      }
    }
    set index 0
    foreach end [dead_ends $routed_elements $boxes] {
      lassign $end node element
      set layer [lindex $node 0]
      set bterm [odb::dbBTerm_create $net eco_stub_${name}_$index]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      foreach box [element_boxes [list $element]] {
        lassign $box box_layer x1 y1 x2 y2
        if {$box_layer eq $layer} {
          odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
      }
      $bpin setPlacementStatus FIRM
      incr index
    }
  }
  return $lifted
}

# After the route: the stub pins go, and the rest of each kept wire and its
# pins come back.
proc keep_close {lifted} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match eco_stub_* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  dict for {name entry} $lifted {
    lassign $entry rest freed
    set net [$block findNet $name]
    $net destroySWires
    foreach iterm $freed {
      move_pin $iterm $net
    }
    set elements {}
    if {[$net getWire] ne "NULL"} {
      set elements [wire_elements [$net getWire]]
    }
    encode_elements $net [concat $elements $rest]
  }
}

# ============================================================================
# Kept metal
# ============================================================================

# The parts of box that the boxes leave uncovered
proc box_minus {box boxes} {
  set pieces [list $box]
  foreach cover $boxes {
    lassign $cover layer cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece piece_layer x1 y1 x2 y2
      if {$layer ne $piece_layer || $cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$x1 < $cx1} { lappend next [list $piece_layer $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $piece_layer $cx2 $y1 $x2 $y2] }
      set left [expr {max($x1, $cx1)}]
      set right [expr {min($x2, $cx2)}]
      if {$y1 < $cy1} { lappend next [list $piece_layer $left $y1 $right $cy1] }
      if {$cy2 < $y2} { lappend next [list $piece_layer $left $cy2 $right $y2] }
    }
    set pieces $next
    if {![llength $pieces]} break
  }
  return $pieces
}

# Boxes of the kept elements that the final elements do not cover
proc uncovered_boxes {kept final} {
  set final_boxes [element_boxes $final]
  set missing {}
  foreach box [element_boxes $kept] {
    lappend missing {*}[box_minus $box $final_boxes]
  }
  return $missing
}

# Wire length of the elements by layer, in microns
proc element_lengths {elements} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach element $elements {
    if {[lindex $element 0] ne "seg"} continue
    lassign $element - layer x1 y1 - x2 y2
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  }
  return $lengths
}
