# ----------------------------------------------------------------------------
# port_paths.tcl
# Setup and hold paths of named ports at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(PORT_THREADS)
set corner [string toupper $::env(PORT_CORNER)]

foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(FLOW_IN)
source $rc_script
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $::env(PORT_SPEF)

set report [open $::env(PORT_REPORT) w]
foreach port $::env(PORT_NAMES) {
  foreach delay {min max} {
    puts $report "==== $port $corner $delay"
    with_output_to_variable text [list report_checks -through [get_ports $port] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap} -digits 2]
    puts $report $text
  }
}
close $report
