# ----------------------------------------------------------------------------
# hold_report.tcl
# Hold cells by load and unit, scan hops by parting
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1

# The routed layout is timed with its extracted wires, an earlier stage with
# the estimate named in HOLD_WIRES.
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
  read_scene_constraints
} elseif {[info exists ::env(HOLD_WIRES)]} {
  estimate_wires $::env(HOLD_WIRES)
} else {
  error "hold report: neither HOLD_SPEF nor HOLD_WIRES is set"
}
set block [ord::get_db_block]

# ============================================================================
# Hold cells by load
# ============================================================================

# The hold cells are the kit's delay cells (HB*), which only hold repair
# may use. A chain of them, or of other cells of hold repair (named hold*),
# is followed to the pin that it serves.
proc hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_kind {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return unloaded
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[hold_cell $load]} {
      lappend kinds [load_kind $load]
    } elseif {[$master isBlock]} {
      lappend kinds macro
    } elseif {[regexp {^SDFH} [$master getName]] && $pin eq "SI"} {
      lappend kinds scan
    } elseif {[regexp {^SDFH} [$master getName]] && $pin eq "D"} {
      lappend kinds data
    } else {
      lappend kinds logic
    }
  }
  foreach kind {macro data scan logic port} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return unloaded
}

set counts [dict create scan 0 data 0 macro 0 logic 0 port 0 unloaded 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  dict incr counts [load_kind $inst]
  incr total
}

# ============================================================================
# Hold cells by launch and capture unit
# ============================================================================

# A unit is the instance under the top that holds the register or macro, and
# the ports count as one unit. Each cell counts to the path of least hold
# slack through its input over every scene, so a cell on a scan input goes
# to the scan path of mode scan.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  if {[regexp {^spare_} $name]} {
    return spare
  }
  if {[regexp {^((g_\w+\[\d+\]\.)?u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return $::design_top
}

set pairs {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set ends [find_timing_paths -through [sta::find_pin "[$inst getName]/A"] -path_delay min \
    -sort_by_slack -group_path_count 1]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set pair [list [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]]
  } else {
    set pair {none none}
  }
  dict incr pairs [list {*}$pair [load_kind $inst]]
  dict incr pairs [list {*}$pair total]
}

# ============================================================================
# Scan hops by clock parting
# ============================================================================

# The clock path of a flop is the list of cells from its clock pin up to
# the port, through buffers, inverters and clock gates.
proc clock_path {inst pin} {
  set path {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend path [$driver getName]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $path
}

# The flop or latch that drives a scan input, through hold cells and
# buffers
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DLL)} $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set levels {}
set padded {}
set hops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set source [scan_source $inst]
  if {$source eq ""} continue
  set capture [clock_path $inst CLK]
  set launch [clock_path $source CLK]
  set shared [lsearch -exact $capture [lindex $launch 0]]
  set level [expr {$shared < 0 ? [llength $capture] : $shared}]
  foreach candidate $launch {
    set at [lsearch -exact $capture $candidate]
    if {$at >= 0} {
      set level $at
      break
    }
  }
  set delays 0
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![hold_cell $driver]} break
    if {[string match HB* [[$driver getMaster] getName]]} {
      incr delays
    }
    set net [[$driver findITerm A] getNet]
  }
  set band [expr {$level == 0 ? "same leaf" : $level <= 2 ? "1 or 2 levels" : $level <= 4 ? "3 or 4 levels" : "5 or more levels"}]
  dict incr levels $band
  dict incr padded "$band cells" $delays
  if {$delays} {
    dict incr padded "$band hops" 1
  }
  incr hops
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-22s %8s" "HB cells by load" $total]
foreach kind {scan data macro logic port unloaded} {
  puts $report [format "  %-20s %8d" $kind [dict get $counts $kind]]
}
puts $report ""
puts $report [format "%-22s %8s %12s %10s" "scan hops, paths part" hops "with cells" cells]
foreach band {"same leaf" "1 or 2 levels" "3 or 4 levels" "5 or more levels"} {
  set count [expr {[dict exists $levels $band] ? [dict get $levels $band] : 0}]
  set with [expr {[dict exists $padded "$band hops"] ? [dict get $padded "$band hops"] : 0}]
  set cells [expr {[dict exists $padded "$band cells"] ? [dict get $padded "$band cells"] : 0}]
  puts $report [format "  %-20s %8d %12d %10d" $band $count $with $cells]
}
puts $report [format "  %-20s %8d" total $hops]

set kinds {scan data macro logic port unloaded}
set rows {}
dict for {key count} $pairs {
  lassign $key launch capture kind
  if {$kind eq "total"} {
    lappend rows [list $launch $capture $count]
  }
}
puts $report ""
puts $report [format "%-22s %-22s %6s %6s %6s %6s %6s %6s %8s" "HB cells, launch unit" "capture unit" {*}$kinds total]
foreach row [lsort -integer -decreasing -index 2 [lsort -index 1 [lsort -index 0 $rows]]] {
  lassign $row launch capture count
  set columns {}
  foreach kind $kinds {
    set key [list $launch $capture $kind]
    lappend columns [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : 0}]
  }
  puts $report [format "  %-20s %-22s %6d %6d %6d %6d %6d %6d %8d" $launch $capture {*}$columns $count]
}
set columns {}
foreach kind $kinds {
  lappend columns [dict get $counts $kind]
}
puts $report [format "  %-20s %-22s %6d %6d %6d %6d %6d %6d %8d" total "" {*}$columns $total]
close $report
