# ----------------------------------------------------------------------------
# handoff_timing.tcl
# Liberty timing view of a level at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(HANDOFF_THREADS)
set corner [string toupper $::env(HANDOFF_CORNER)]
set level  $::env(HANDOFF_LEVEL)

# Each corner is timed in a session of its own, because with several loaded
# the fast view can take the slow corner's clock-to-output and hide hold
# misses at the top.
foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(FLOW_IN)
source $rc_script

# ============================================================================
# Constraints without drivers
# ============================================================================

# The view is written from a copy of the main mode's constraints without
# set_driving_cell, because write_timing_model counts an input's driving cell
# into every arc from it, the clock ports' included.
set sdc_file [open $flow_sdc]
set lines [split [read $sdc_file] "\n"]
close $sdc_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[lsearch -regexp $kept {^\s*[^#\s].*\mset_driving_cell\M}] >= 0} {
  error "$flow_sdc sets a driving cell in a line that cannot be left out alone"
}
set undriven [file join $::env(FLOW_REPORTS) undriven_$corner.sdc]
set sdc_file [open $undriven w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
puts "timing view $corner: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $flow_sdc"

# The wires are read before the constraints, so that the port budgets take
# their reference register on them, and again after, for the loads.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $undriven
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# View
# ============================================================================

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $design_top $::env(FLOW_OUT)
