# ----------------------------------------------------------------------------
# hold_report.tcl
# Hold cells by load and scan hops by clock parting
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_IN)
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
close $report
