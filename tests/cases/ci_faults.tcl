# ----------------------------------------------------------------------------
# ci_faults.tcl
# Broken copy of the stitched layout for the flow checks
# ----------------------------------------------------------------------------

# Each edit breaks one rule of the flow checks, which must then fail.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# One macro moved onto another, and one shifted off the M4 tracks
foreach macro $macros {
  $macro setPlacementStatus PLACED
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setLocation [expr {$x + 1000}] $y
lassign [[lindex $macros 2] getLocation] x y
[lindex $macros 2] setLocation $x [expr {$y + 7}]
foreach macro [lrange $macros 1 end] {
  $macro setPlacementStatus FIRM
}

# A flop that loses its clock, and a cell that loses its ground
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[incr flops] == 100} {
      [$inst findITerm CLK] disconnect
    }
    if {$flops == 200} {
      [$inst findITerm VSS] disconnect
      break
    }
  }
}

write_db $::env(FLOW_OUT)
