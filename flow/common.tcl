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

# The scan twin of a plain flop, of the same drive and threshold
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}
