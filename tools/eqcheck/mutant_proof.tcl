# ----------------------------------------------------------------------------
# mutant_proof.tcl
# eqcheck job and verdict of one mutant proof
# ----------------------------------------------------------------------------

# tclsh tools/eqcheck/mutant_proof.tcl job WORK LIMIT LIBS..
# tclsh tools/eqcheck/mutant_proof.tcl verdict WORK EXIT
#
# WORK is the real folder of the proof, with both netlists in WORK/in.

package require json

lassign $argv action work
set work [file normalize $work]

# ============================================================================
# Job
# ============================================================================

# Registers are free and both designs start from one cycle of reset, because
# a mutant changes the function of a register and pairing would refuse it.
if {$action eq "job"} {
  set limit [lindex $argv 2]
  set libs [lrange $argv 3 end]
  set job [open $work/job.yaml w]
  puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
  puts $job "verilog_design1_top: 'proof_unit'"
  puts $job "verilog_design2_top: 'proof_unit'"
  puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' [file normalize $lib] '}] {, }]\]"
  puts $job "fine_cells: both"
  puts $job "registers: free"
  puts $job "mode: reset"
  puts $job "clock: 'clk'"
  puts $job "reset: {reset: 1}"
  puts $job "reset_cycles: 1"
  puts $job "trace_vcd: 'trace.vcd'"
  puts $job "report_json: 'report.json'"
  puts $job "log_file: 'eq.log'"
  puts $job "threads: 1"
  puts $job "budget_wall_s: [expr {$limit - 60}]"
  close $job
  exit 0
}

# ============================================================================
# Verdict
# ============================================================================

# One line: proved, refuted with the frame, open with the reason, timeout or
# error. A difference that the checker could not replay to a port in a
# trace stays open, because it may come from registers left unknown.
set status [lindex $argv 2]
if {$status == 124} {
  puts "timeout"
  exit 0
}
if {![file exists $work/report.json]} {
  puts "error: exit $status, no report"
  exit 0
}
set handle [open $work/report.json r]
set report [json::json2dict [read $handle]]
close $handle
set why [expr {[dict exists $report why] ? [dict get $report why] : ""}]

switch -- $status {
  0 {
    puts "proved"
  }
  1 {
    set notes {}
    if {[dict exists $report diagnosis notes]} {
      set notes [dict get $report diagnosis notes]
    }
    set untraced [lsearch -inline -glob $notes "no trace*"]
    if {$untraced eq ""} {
      puts "refuted: $why"
    } else {
      puts "open: difference not replayed ($untraced), $why"
    }
  }
  2 {
    puts "open: no answer, $why"
  }
  default {
    puts "error: exit $status, $why"
  }
}
