# ----------------------------------------------------------------------------
# handoff_parasitics.tcl
# Fresh extraction of a level's final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# The kit's rules hold one model, and one SPEF then serves every timing
# corner. Rules with more models would need a SPEF each, and stop the run.
set rules_file [open $rcx_rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules_file]]
close $rules_file
if {$models != 1} {
  error "$rcx_rules holds $models extraction models, not one"
}

# Scenes and extraction as in the finish stage, so that the result can be
# held against the level's final SPEF byte for byte. A session set up
# otherwise gave slightly other resistances on four nets.
set flow_threads $::env(HANDOFF_THREADS)
open_scenes 1
extract_wires [file rootname $::env(FLOW_OUT)].def $::env(FLOW_OUT)
