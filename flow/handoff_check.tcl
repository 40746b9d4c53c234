# ----------------------------------------------------------------------------
# handoff_check.tcl
# Abstract and timing views held against the level
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set_thread_count $::env(HANDOFF_THREADS)
read_kit_timing
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set faults  {}
set figures {}

proc fault {kind text} {
  lappend ::faults [format "%-10s %s" $kind $text]
}
proc figure {name value} {
  lappend ::figures [format "%-36s %s" $name $value]
}
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Ports of the level
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    dict set signal_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# Clock ports of the hand-off constraints
read_sdc $::env(HANDOFF_SDC)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
if {![llength $clock_ports]} {
  fault sdc "$::env(HANDOFF_SDC) defines no clock on a port"
}

# ============================================================================
# DEF against the database
# ============================================================================

set def_file [open $::env(HANDOFF_DEF)]
set def_die  {}
set def_pins -1
while {[gets $def_file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
close $def_file
if {![info exists x1] || ![info exists def_dbu] || $def_pins < 0} {
  fault def "$::env(HANDOFF_DEF) has no units, die area or pin count ahead of its pins"
} else {
  set def_width  [expr {($x1 - $x0) * $dbu / $def_dbu}]
  set def_height [expr {($y1 - $y0) * $dbu / $def_dbu}]
  if {$def_width != [$die dx] || $def_height != [$die dy]} {
    fault def "die [microns $def_width] x [microns $def_height] um in the DEF, [microns [$die dx]] x [microns [$die dy]] in the database"
  }
  if {$def_pins != [llength [$block getBTerms]]} {
    fault def "$def_pins pins in the DEF, [llength [$block getBTerms]] in the database"
  }
}

# ============================================================================
# Abstract
# ============================================================================

read_lef $::env(HANDOFF_LEF)
set master [$db findMaster $design_top]
if {$master eq "NULL" || $master eq ""} {
  error "$::env(HANDOFF_LEF) has no macro $design_top"
}

figure "abstract size (um)" "[microns [$master getWidth]] x [microns [$master getHeight]]"
figure "die size (um)" "[microns [$die dx]] x [microns [$die dy]]"
if {[$master getType] ne "BLOCK"} {
  fault lef "macro class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault lef "size [microns [$master getWidth]] x [microns [$master getHeight]] um, the die is [microns [$die dx]] x [microns [$die dy]]"
}

proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

set pin_layers {}
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fault lef "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fault lef "$name is [$mterm getIoType] [$mterm getSigType], the level has [$bterm getIoType] [$bterm getSigType]"
  }
  set lef_layers [layer_names [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]]
  set def_layers [layer_names [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]]
  if {![llength $lef_layers]} {
    fault lef "$name has no shape"
  } elseif {[lsort -unique $lef_layers] ne [lsort -unique $def_layers]} {
    fault lef "$name on [lsort -unique $lef_layers], the level has it on [lsort -unique $def_layers]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $lef_layers] ne [list $supply_pin_layer]} {
      fault lef "$name on [lsort -unique $lef_layers], not on $supply_pin_layer alone"
    }
    if {[llength $lef_layers] != [llength $def_layers]} {
      fault lef "$name has [llength $lef_layers] shapes, the level [llength $def_layers]"
    }
    figure "supply pin $name" "[llength $lef_layers] shapes on [lsort -unique $lef_layers]"
  } else {
    foreach layer [lsort -unique $lef_layers] {
      dict incr pin_layers $layer
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fault lef "[llength [$master getMTerms]] pins, the level has [llength [$block getBTerms]]"
}
figure "abstract pins" "[llength [$master getMTerms]] ([dict size $signal_ports] signal, [llength $supply_ports] supply)"
figure "signal pins by layer" $pin_layers

# Every routing layer up to the supply pins must be blocked.
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  if {![dict exists $blocked [$layer getName]]} {
    fault lef "no obstruction on [$layer getName]"
  }
}
figure "obstruction shapes" "[llength [$master getObstructions]] on [lsort [dict keys $blocked]]"

# ============================================================================
# Timing views
# ============================================================================

# A view is read as text, line by line, in the layout of write_timing_model:
# pin groups, timing groups and their tables. The tables of the early arcs
# are the groups with an sdf_cond.
proc read_view {file} {
  set cell ""
  set voltage ""
  set temperature ""
  set pins {}
  set arcs {}
  set pin ""
  set arc ""
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$table ne ""} {
      if {[regexp {^\s*\}} $line]} {
        dict lappend arcs [concat $arc [list $table]] $numbers
        set table ""
      } else {
        foreach quoted [regexp -all -inline {"[^"]*"} $line] {
          lappend numbers {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $quoted]
        }
      }
      continue
    }
    if {[regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage]} continue
    if {[regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature]} continue
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin [dict create direction "" clock 0]
    } elseif {$pin eq ""} {
      continue
    } elseif {$arc eq "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set arc [list $pin - combinational late]
    } elseif {$arc eq ""} {
      continue
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      lset arc 1 $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      lset arc 2 $type
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      lset arc 3 early
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
      set numbers {}
    } elseif {[regexp {^      \}} $line]} {
      set arc ""
    }
  }
  close $channel
  dict create cell $cell voltage $voltage temperature $temperature pins $pins arcs $arcs
}

proc kit_header {corner} {
  set file [lindex [kit_libraries $corner] 0]
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set header [dict create voltage "" temperature ""]
  while {[gets $channel line] >= 0} {
    regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
    if {[info exists voltage] && [info exists temperature]} {
      set header [dict create voltage $voltage temperature $temperature]
      break
    }
  }
  close $channel
  return $header
}

proc span {values} {
  if {![llength $values]} { return "-" }
  format "%.1f..%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Pairs of corner and file, slow first and fast last
set views {}
foreach {corner file} $::env(HANDOFF_LIBS) {
  read_liberty $file
  set view [read_view $file]
  dict set views $corner $view
  set kit [kit_header [string toupper $corner]]

  if {[dict get $view cell] ne $design_top} {
    fault liberty "$corner: cell '[dict get $view cell]', not $design_top"
  }
  if {[dict get $view voltage] eq "" || [dict get $kit voltage] eq "" ||
      abs([dict get $view voltage] - [dict get $kit voltage]) > 1e-6 ||
      abs([dict get $view temperature] - [dict get $kit temperature]) > 1e-6} {
    fault liberty "$corner: [dict get $view voltage] V [dict get $view temperature] C, the kit's $corner libraries [dict get $kit voltage] V [dict get $kit temperature] C"
  }

  set pins [dict get $view pins]
  foreach name [dict keys $signal_ports] {
    if {![dict exists $pins $name]} {
      fault liberty "$corner: no pin $name"
    } elseif {[dict get $pins $name direction] ne [dict get $signal_ports $name]} {
      fault liberty "$corner: $name is [dict get $pins $name direction], the level has [dict get $signal_ports $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $signal_ports $name]} {
      fault liberty "$corner: pin $name is no signal port of the level"
    }
  }
  set clock_pins [lsort [dict keys [dict filter $pins script {name attributes} { dict get $attributes clock }]]]
  if {$clock_pins ne $clock_ports} {
    fault liberty "$corner: clock pins {$clock_pins}, the constraints clock {$clock_ports}"
  }

  set types {}
  foreach key [dict keys [dict get $view arcs]] {
    dict incr types [lindex $key 2]
  }
  foreach type {setup_rising hold_rising rising_edge} {
    if {![dict exists $types $type]} {
      fault liberty "$corner: no $type arc"
    }
  }
  figure "$corner view" "[dict get $view voltage] V, [dict get $view temperature] C, [dict size $pins] pins, clocks $clock_pins"
  figure "$corner tables" $types
}

# ============================================================================
# Corners against each other
# ============================================================================

# Clock-to-output and tree delays must be shorter at the fast corner than at
# the slow one. Their tables differ in their load points, so only their least
# and greatest entries are compared. Setup and hold arcs are left out here:
# a hold arc is the capturing register's clock arrival and hold time less
# the input path, and where that path runs through delay cells it shrinks
# from FF to SS faster than the tree does, so a correct view can hold a
# longer arc at FF. Each view is instead timed in a small top against the
# flat sign-off (handoff_top.tcl).
set slow [lindex $::env(HANDOFF_LIBS) 0]
set fast [lindex $::env(HANDOFF_LIBS) end-1]
set slow_arcs [dict get $views $slow arcs]
set fast_arcs [dict get $views $fast arcs]
if {[lsort [dict keys $slow_arcs]] ne [lsort [dict keys $fast_arcs]]} {
  fault corners "the $slow and $fast views have other arcs"
}

set compared 0
set misses {}
dict for {key slow_tables} $slow_arcs {
  if {![dict exists $fast_arcs $key]} continue
  set type [lindex $key 2]
  if {![regexp {^(min_clock_tree|max_clock_tree|rising_edge|falling_edge)} $type]} continue
  foreach slow_values $slow_tables fast_values [dict get $fast_arcs $key] {
    incr compared
    set shorter [expr {[llength $slow_values] && [llength $fast_values] &&
      [tcl::mathfunc::min {*}$fast_values] < [tcl::mathfunc::min {*}$slow_values] &&
      [tcl::mathfunc::max {*}$fast_values] < [tcl::mathfunc::max {*}$slow_values]}]
    if {!$shorter} {
      lappend misses "$key [span $fast_values] ps at $fast, [span $slow_values] at $slow"
    }
  }
}
foreach miss [lrange $misses 0 9] {
  fault corners "not shorter at $fast: $miss"
}
if {[llength $misses] > 10} {
  fault corners "[expr {[llength $misses] - 10}] more tables not shorter at $fast"
}
figure "tables compared across corners" "$compared, [llength $misses] not shorter at $fast"

# A few arcs at every corner, least and greatest entry in ps
set samples {}
foreach clock $clock_ports {
  lappend samples [list $clock - min_clock_tree_path late cell_rise] [list $clock - max_clock_tree_path late cell_rise]
}
set first_input  [lindex [lsort [lmap key [dict keys $slow_arcs] { if {[lindex $key 2] ne "hold_rising"} continue; lindex $key 0 }]] 0]
set first_output [lindex [lsort [lmap key [dict keys $slow_arcs] { if {[lindex $key 2] ne "rising_edge"} continue; lindex $key 0 }]] 0]
foreach key [dict keys $slow_arcs] {
  lassign $key pin related type timing table
  if {($pin eq $first_input && $type in {setup_rising hold_rising} && $table eq "rise_constraint") ||
      ($pin eq $first_output && $type eq "rising_edge" && $table eq "cell_rise")} {
    lappend samples $key
  }
}

# ============================================================================
# Report
# ============================================================================

set report [open [stage_report handoff_check.rpt] w]
foreach line $figures {
  puts $report $line
}
puts $report ""
set heading [format "%-52s" arc]
foreach {corner file} $::env(HANDOFF_LIBS) {
  append heading [format " %16s" $corner]
}
puts $report $heading
foreach key $samples {
  set line [format "%-52s" [join [lrange $key 0 3] " "]]
  foreach {corner file} $::env(HANDOFF_LIBS) {
    set arcs [dict get $views $corner arcs]
    append line [format " %16s" [expr {[dict exists $arcs $key] ? [span [lindex [dict get $arcs $key] 0]] : "-"}]]
  }
  puts $report $line
}
puts $report ""
foreach line [lrange $faults 0 199] {
  puts $report $line
}
puts $report "[llength $faults] faults"
close $report

if {[llength $faults]} {
  foreach line [lrange $faults 0 19] {
    puts $line
  }
  puts stderr "hand-off check: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "hand-off check: abstract and timing views clean"
