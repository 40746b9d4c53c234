# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of fred with gatesyn, at the speed grade
# ----------------------------------------------------------------------------

# Run from the project root: gatesyn tools/synth.tcl OUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/settings.tcl

set_thread_count $flow_threads

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF), so the macro's view comes last.
read_liberty {*}$slow_libs
read_liberty $macro_lib
set_dont_use $synth_dont_use

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef $macro_lef

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names and polarity, so that the rtl check of sign-off
# and the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# gatesyn takes an SDC command that fails as a warning (SDC-002), so the
# clocks are held to the grade of FLOW_GRADE before the build.
foreach {clock period} [list clk_core $grade_core_period clk_fabric $grade_fabric_period] {
  if {[catch {get_property [get_clocks $clock] period} read] || abs($read - $period) > 1e-6} {
    puts stderr "synthesis: clock $clock is not at the $period ps of grade $flow_grade ($read)"
    exit 1
  }
}
puts "synthesis: grade $flow_grade, clk_core $grade_core_period ps, effort $synth_effort"

# ============================================================================
# Build
# ============================================================================

file mkdir $out_dir/stages
synthesize -effort $synth_effort -stages $out_dir/stages

report_results              > $out_dir/results.rpt
report_estimate             > $out_dir/estimate.rpt
report_cell_usage           > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/checks.rpt
write_netlist $out_dir/$design_top.v

# ============================================================================
# Cell count
# ============================================================================

set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 ties 0 logic 0}
set slvt 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match $macro_master $master]} {
    dict incr kinds macros
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr kinds flops
  } elseif {[string match ICG* $master]} {
    dict incr kinds clock_gates
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr kinds buffers
  } elseif {[string match INV* $master]} {
    dict incr kinds inverters
  } elseif {[string match TIE* $master]} {
    dict incr kinds ties
  } else {
    dict incr kinds logic
  }
}

set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-12s %8s" kind cells]
dict for {kind count} $kinds { puts $report [format "%-12s %8d" $kind $count] }
puts $report [format "%-12s %8d" standard $total]
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * $slvt / max(1, $total)}]]
close $report

if {$slvt > $slvt_share_limit * $total} {
  puts stderr "synthesis: SLVT cells $slvt of $total exceed [expr {100 * $slvt_share_limit}]%"
  exit 1
}
