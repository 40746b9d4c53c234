# ----------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks of the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set_thread_count $flow_threads
read_kit_timing
read_db $::env(FLOW_IN)
source $rc_script

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

proc fault {kind text} {
  lappend ::faults [format "%-14s %s" $kind $text]
}

# ============================================================================
# Constraints
# ============================================================================

# One mode a session, named by FLOW_MODE, with its file of the settings or
# FLOW_SDC; a name that matches nothing or an exception left empty is a
# fault.
set mode $::env(FLOW_MODE)
set sdc  [dict get $flow_modes $mode]
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+.*(not found|does nothing|matches nothing|no .* match)} $line]} {
    fault unmatched "$mode: [string trim $line]"
  }
}

# An endpoint is excused only where every path to it starts at a port that
# the constraints bound or cut on purpose.
proc untimed_port {name} {
  foreach pattern $::untimed_ports {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc excused {pin} {
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {![untimed_port [get_full_name $start]]} { return 0 }
  }
  return 1
}

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
set kind ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    set kind $what
    continue
  }
  set item [string trim $line]
  if {$kind eq "" || $item eq ""} continue
  if {[string match "*unconstrained endpoint*" $kind]} {
    if {![excused [get_pins $item]]} { fault unconstrained "$mode: $item" }
  } elseif {[string match "*input port*" $kind]} {
    if {![untimed_port $item]} { fault unconstrained "$mode: input $item without delay" }
  } else {
    fault unconstrained "$mode: $kind: $item"
  }
}

# ============================================================================
# Macros
# ============================================================================

set core     [$block getCoreArea]
set grid_dbu [expr {max(1, round([[$db getTech] getManufacturingGrid]))}]
set m4_grid  [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_lines [$m4_grid getGridY]
set m4_first [lindex $m4_lines 0]
set m4_pitch [expr {[lindex $m4_lines 1] - $m4_first}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault macro "$name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_dbu || $y % $grid_dbu} {
    fault macro "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name leaves the core"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $m4_first) % $m4_pitch} {
      fault macro "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault macro "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
      }
    }
  }
}
if {$open_supply > 10} {
  fault supply "[expr {$open_supply - 10}] more open supply pins"
}
# Cells are not yet on their rows after global placement, so the grid is
# judged on its own shapes and every supply pin by its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [stage_report grid_$net.rpt]} message]} {
    fault supply "$net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open [stage_report ci_checks_$mode.rpt] w]
foreach line [lrange $faults 0 199] {
  puts $report $line
}
puts $report "[llength $faults] faults"
close $report

if {[llength $faults]} {
  puts stderr "ci checks: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "ci checks: constraints, macros and supplies clean"
