# ----------------------------------------------------------------------------
# port_slack.tcl
# Port slack of the routed layout against the sign-off's
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_scenes 1
read_spef $::env(PORT_SPEF)
read_scene_constraints

set signoff_timing $::env(PORT_SIGNOFF)
set limit          $::env(PORT_LIMIT)

# ============================================================================
# Sign-off's port paths
# ============================================================================

# Each endpoint's worst path, from the timing facts of the sign-off: output
# ports as endpoints, and registers whose worst path starts at an input port.
# Setup is read at the slow corner and hold at the fast one.
proc signoff_port_paths {file check} {
  set paths {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $check} continue
    lassign [lrange $fields 2 6] kind to_port slack endpoint startpoint
    if {$kind in {"output setup" "output hold"}} {
      lappend paths [list out $endpoint $endpoint [expr {$slack * 1000.0}]]
    } elseif {$kind in {setup hold} && [string first / $startpoint] < 0 && $startpoint ne ""} {
      lappend paths [list in $startpoint $endpoint [expr {$slack * 1000.0}]]
    }
  }
  close $channel
  return $paths
}

# ============================================================================
# The flow's reading
# ============================================================================

# Worst slack at a pin or port in one scene: the late values of
# report_slack for setup, the early ones for hold
proc flow_slack {object scene check} {
  with_output_to_variable text [list report_slack -scene $scene -digits 4 $object]
  set worst ""
  foreach {- early late} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
    set value [expr {$check eq "max" ? $late : $early}]
    if {$value eq "---"} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Slack of the worst path from an input port to a register, for an
# endpoint whose worst path in the flow starts elsewhere
proc flow_path_slack {port endpoint scene check} {
  with_output_to_variable text [list report_checks -from [get_ports $port] -to [get_pins $endpoint] \
    -scene $scene -path_delay $check -digits 4]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return ""
  }
  return $slack
}

proc interface {port} {
  switch -regexp -- $port {
    {^qin}          { return "quad ingress" }
    {^tkt}          { return ticket }
    {^qout}         { return egress }
    {^h}            { return AHB }
    {^scan}         { return scan }
    default         { return other }
  }
}

# ============================================================================
# Comparison
# ============================================================================

set corners [dict keys $::timing_corners]
set checks [list max [lindex $corners 0] min [lindex $corners end]]
set rows {}
set faults {}
set compared 0
set largest 0.0

foreach {mode sdc} $::flow_modes {
  foreach {check corner} $checks {
    set facts [file join $signoff_timing $mode [dict get $::timing_corners $corner] sta.tsv]
    if {![file exists $facts]} {
      error "port slack: no timing facts of the sign-off at $facts"
    }
    set scene ${corner}_$mode
    foreach path [signoff_port_paths $facts $check] {
      lassign $path direction port endpoint signoff
      set object [expr {$direction eq "out" ? [get_ports $port] : [get_pins $endpoint]}]
      set flow [flow_slack $object $scene $check]
      if {$flow eq ""} {
        lappend faults "$scene $check $endpoint: not timed by the flow"
        continue
      }
      if {$direction eq "in" && abs($flow - $signoff) > $limit} {
        set flow [flow_path_slack $port $endpoint $scene $check]
        if {$flow eq ""} {
          lappend faults "$scene $check $endpoint: no path from $port in the flow"
          continue
        }
      }
      incr compared
      set gap [expr {$flow - $signoff}]
      set largest [expr {max($largest, abs($gap))}]
      if {abs($gap) > $limit} {
        lappend faults [format "%s %s %s from %s: flow %.1f ps, sign-off %.1f ps" $scene $check $endpoint $port $flow $signoff]
      }
      set key [list $scene $check [interface $port] $direction]
      if {![dict exists $rows $key] || $signoff < [lindex [dict get $rows $key] 0]} {
        dict set rows $key [list $signoff $flow $port $endpoint]
      }
    }
  }
}

if {$compared == 0} {
  error "port slack: the sign-off's facts hold no port path"
}

set report [open $::env(PORT_REPORT) w]
puts $report [format "%-9s %-5s %-13s %-4s %10s %10s %8s  %s" scene check interface dir "sign-off" flow gap path]
dict for {key row} $rows {
  lassign $key scene check name direction
  lassign $row signoff flow port endpoint
  set path [expr {$direction eq "out" ? $port : "$port to $endpoint"}]
  puts $report [format "%-9s %-5s %-13s %-4s %10.1f %10.1f %+8.1f  %s" $scene $check $name $direction $signoff $flow [expr {$flow - $signoff}] $path]
}
puts $report ""
puts $report [format "%d port paths compared, largest gap %.1f ps, limit %.1f ps" $compared $largest $limit]
foreach fault $faults {
  puts $report $fault
}
close $report

if {[llength $faults]} {
  error "port slack: [llength $faults] port paths differ from the sign-off by more than $limit ps"
}
puts "port slack: $compared port paths within $limit ps of the sign-off (largest gap [format %.1f $largest] ps)"
