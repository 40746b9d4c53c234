# ----------------------------------------------------------------------------
# common.tcl
# Opening and saving a stage's database
# ----------------------------------------------------------------------------

# Every stage reads the database of the stage before it and writes its own,
# named by the variables FLOW_IN and FLOW_OUT.

proc read_kit_timing {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::macro_lib
}

proc open_stage {} {
  set_thread_count $::flow_threads
  read_kit_timing
  read_db $::env(FLOW_IN)
  read_constraints
  source $::rc_script
  set_dont_use $::pnr_dont_use
}

# The constraints count port budgets from the registers' mean clock arrival
# once ::clock_tree_built is 1, so a stage after the tree sets it and reads
# them again before its timing repair.
proc read_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::flow_sdc
}

# Stages from the clock tree on time every mode at each corner of
# timing_corners, one scene each (ss_func, ff_scan and so on). The
# constraints are read once the scenes exist, with ::clock_tree_built as
# given.
proc open_scenes {tree_built} {
  set_thread_count $::flow_threads
  set ::clock_tree_built $tree_built
  set libraries {}
  dict for {corner kit_corner} $::timing_corners {
    dict set libraries $corner [concat [kit_libraries $kit_corner] [list $::macro_lib]]
    foreach lib [kit_libraries $kit_corner] {
      read_liberty $lib
    }
  }
  read_liberty $::macro_lib
  read_db $::env(FLOW_IN)
  foreach {mode sdc} $::flow_modes {
    set_mode $mode
  }
  dict for {corner files} $libraries {
    foreach {mode sdc} $::flow_modes {
      define_scene ${corner}_$mode -mode $mode -liberty $files
    }
  }
  read_scene_constraints
  source $::rc_script
  set_dont_use $::pnr_dont_use
}

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. After the tree they are
# read again whenever the wires have been estimated or extracted anew, so
# that the choice rests on the same wires as the timing that follows.
proc read_scene_constraints {} {
  foreach {mode sdc} $::flow_modes {
    if {$::clock_tree_built && $::port_reference eq "signoff"} {
      read_sdc_at_signoff_reference $mode $sdc
    } else {
      read_sdc -mode $mode $sdc
    }
  }
}

proc estimate_wires {kind} {
  estimate_parasitics $kind
  if {$::clock_tree_built} {
    read_scene_constraints
  }
}

# The wires are extracted from a DEF of the session by flow/extract.tcl in
# OpenROAD, because the router's own extraction reads about 9% more
# capacitance than the sign-off's on the same layout. The DEF is written
# first, so the router's patches stay in the database.
proc extract_wires {def spef} {
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::flow_threads -exit flow/extract.tcl \
    > [file rootname $spef].extract.log 2>@ stderr
  read_spef $spef
  if {$::clock_tree_built} {
    read_scene_constraints
  }
}

# ============================================================================
# Port delays at the sign-off's reference
# ============================================================================

# The router's timer takes the reference register's early clock arrival for
# an output's setup and its late one for hold, with reconvergence credit,
# and it picks the register over all scenes at once. The sign-off picks it
# at each corner alone and takes the late arrival for setup and the early
# one for hold, so the router reads output paths 12 to 32 ps worse and
# input paths of clk_fabric up to 3 ps worse. Under port_reference signoff
# the register is picked as the sign-off picks it, at the first corner of
# timing_corners for -max and at the last for -min. An input delay keeps it
# as its reference pin, so it still follows each corner's latency. An output
# delay becomes a plain delay, less the register's late arrival at the
# first corner for -max and its early one at the last for -min. Output
# setup at the fast corner and output hold at the slow corner then read the
# other corner's arrival, which errs on the optimistic side by the
# difference of the two latencies.
proc read_sdc_at_signoff_reference {mode sdc} {
  set ::port_reference_mode $mode
  set ::port_reference_registers {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_reference_$command
    proc ::$command {args} "port_delay_at_signoff_reference $command \$args"
  }
  set failed [catch {read_sdc -mode $mode $sdc} message options]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_reference_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

proc port_delay_at_signoff_reference {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [port_reference_$command {*}$words]
  }
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  if {"-max" in $words} {
    set side late
  } elseif {"-min" in $words} {
    set side early
  } else {
    error "$command with a reference pin gives neither -max nor -min: $words"
  }
  lassign [signoff_reference $clock $side] pin arrival
  if {$command eq "set_input_delay"} {
    set words [lreplace $words $at+1 $at+1 $pin]
  } else {
    set words [lreplace $words $at $at+1]
    set words [lreplace $words end-1 end-1 [expr {[lindex $words end-1] - $arrival}]]
  }
  port_reference_$command {*}$words
}

# The register nearest the mean arrival at the corner, as the sign-off
# chooses it, and its early or late arrival there. The router's arrival
# helper does not see the macros as macros and counts their clock pins
# among the sinks, which the sign-off leaves out, so a level that sets
# port_reference_macros to 0 drops them here.
proc signoff_reference {clock side} {
  if {[dict exists $::port_reference_registers $clock $side]} {
    return [dict get $::port_reference_registers $clock $side]
  }
  set corners [dict keys $::timing_corners]
  set corner [expr {$side eq "late" ? [lindex $corners 0] : [lindex $corners end]}]
  set scene ${corner}_$::port_reference_mode
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $scene]} {
    error "no register of $clock is timed in scene $scene"
  }
  set pins [dict get $sinks $scene]
  if {!$::port_reference_macros} {
    set pins [dict filter $pins script {pin time} {expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}}]
  }
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set arrival [expr {[set $side] - $rise}]
  dict set ::port_reference_registers $clock $side [list $pin $arrival]
  puts [format "port reference of %s, %s at %s: %s, %.2f ps" $clock $side $scene [get_full_name $pin] $arrival]
  return [list $pin $arrival]
}

proc save_stage {{with_def 0}} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $::env(FLOW_OUT)
  if {$with_def} {
    write_def [file rootname $::env(FLOW_OUT)].def
  }
}

proc stage_report {name} {
  return [file join $::env(FLOW_REPORTS) $name]
}

# Setup and hold of every scene, worst first, in one short report
proc report_scene_slack {name} {
  set report [open [stage_report $name] w]
  puts $report [format "%-10s %10s %12s %10s" scene "setup (ps)" "TNS (ps)" "hold (ps)"]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set setup [worst_slack -max -scene $scene_name]
    set hold  [worst_slack -min -scene $scene_name]
    set tns   [total_negative_slack -max -scene $scene_name]
    puts $report [format "%-10s %10.1f %12.1f %10.1f" $scene_name $setup $tns $hold]
  }
  close $report
}

# The scan twin of a plain flop, of the same drive and threshold
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}
