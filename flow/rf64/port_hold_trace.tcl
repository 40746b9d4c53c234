# ----------------------------------------------------------------------------
# port_hold_trace.tcl
# Which output ports each hold repair pads, and which scene asked for it
# ----------------------------------------------------------------------------

# A trial file (FLOW_TRIAL) for a stage script run by hand into a scratch
# folder: it changes no setting and no command's result. It wraps
# repair_timing, and around each hold repair it counts the delay cells in
# front of every output port and reads each output's hold slack in every
# scene. Each output that the repair pads is written to PORT_TRACE_REPORT
# with its slack in each scene before the repair, the margin, and the
# scenes under the margin, which are the checks that asked for the cells.
# A repair that pads no output writes a line that says so.

set ::port_trace_report $::env(PORT_TRACE_REPORT)
set ::port_trace_round 0

proc port_trace_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# The delay cells between an output port and the cell that drives it
proc port_trace_cells {bterm} {
  set count 0
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL" || ![port_trace_hold_cell [$driver getInst]]} break
    incr count
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $count
}

proc port_trace_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL"} {
      dict set ports [$bterm getName] [port_trace_cells $bterm]
    }
  }
  return $ports
}

# Worst early slack of a port in each scene, as report_slack gives it
proc port_trace_slacks {port} {
  set slacks {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text [list report_slack -scene $name -digits 2 [get_ports $port]]
    set worst ""
    foreach {- early late} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
      if {$early eq "---"} continue
      if {$worst eq "" || $early < $worst} {
        set worst $early
      }
    }
    if {$worst eq ""} {
      set worst "-"
    }
    dict set slacks $name $worst
  }
  return $slacks
}

if {[info commands ::port_trace_repair_timing] eq ""} {
  rename ::repair_timing ::port_trace_repair_timing
}
proc ::repair_timing {args} {
  if {"-hold" ni $args} {
    return [port_trace_repair_timing {*}$args]
  }
  incr ::port_trace_round
  set margin 0
  set at [lsearch -exact $args -hold_margin]
  if {$at >= 0} {
    set margin [lindex $args $at+1]
  }
  set before [port_trace_outputs]
  set slacks {}
  dict for {port cells} $before {
    dict set slacks $port [port_trace_slacks $port]
  }
  set result [port_trace_repair_timing {*}$args]
  set after [port_trace_outputs]

  set stage [file rootname [file tail $::env(FLOW_OUT)]]
  set channel [open $::port_trace_report a]
  set padded 0
  dict for {port cells} $after {
    set added [expr {$cells - [dict get $before $port]}]
    if {$added <= 0} continue
    incr padded
    set asked {}
    set line [format "%s round %d margin %s ps: %-16s +%d cells (%d now)" $stage $::port_trace_round $margin $port $added $cells]
    dict for {scene slack} [dict get $slacks $port] {
      append line [format "  %s %s" $scene $slack]
      if {$slack ne "-" && $slack < $margin} {
        lappend asked $scene
      }
    }
    append line "  under the margin: [expr {[llength $asked] ? [join $asked ,] : {none}}]"
    puts $channel $line
  }
  if {!$padded} {
    puts $channel [format "%s round %d margin %s ps: no output port padded" $stage $::port_trace_round $margin]
  }
  close $channel
  return $result
}
