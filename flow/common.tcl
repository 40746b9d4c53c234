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
    read_sdc -mode $mode $sdc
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
