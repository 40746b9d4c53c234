# ----------------------------------------------------------------------------
# write_def.tcl
# DEF of a stage's database, for the early sign-off
# ----------------------------------------------------------------------------

read_db $::env(FLOW_IN)
write_def $::env(FLOW_OUT)
