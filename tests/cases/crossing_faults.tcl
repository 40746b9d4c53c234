# ----------------------------------------------------------------------------
# crossing_faults.tcl
# Copy of the tall global route without one staging macro
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set removed ""
foreach inst [$block getInsts] {
  if {[regexp {^g_dest\\\[2\\\]\.u_stage\..*u_ram_p1_lo\.} [$inst getName]]} {
    set removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
}
if {$removed eq ""} {
  error "crossing faults: no staging macro p1_lo of destination 2 to remove"
}
puts "crossing faults: removed $removed"

write_db $::env(FLOW_OUT)
