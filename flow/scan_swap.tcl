# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replacement of every flop by its scan twin
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so the master cannot be swapped in place: the
# flop is made again under its own name, with its nets, and the scan enable
# joins SE. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every flop must have become a scan flop; latches and clock gates stay.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}

set report [open [stage_report scan_swap.rpt] w]
puts $report [format "%-22s %8d" "flops swapped" $swapped]
close $report

save_stage
