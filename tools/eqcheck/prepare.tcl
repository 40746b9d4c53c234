# ----------------------------------------------------------------------------
# prepare.tcl
# Equivalence job of the scan netlist against the RTL
# ----------------------------------------------------------------------------

# tclsh tools/eqcheck/prepare.tcl WORK REFERENCE NETLIST STAGES LIBS..
#
# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs are copied one folder below a real one.

lassign $argv work reference netlist stages
set libs [lrange $argv 4 end]
set work [file normalize $work]
file delete -force $work
file mkdir $work/in

file copy $reference $work/in/ref.v
file copy $reference.boxes $work/in/ref.v.boxes
file copy $stages $work/in/stages

# The scan outputs carry no function with scan_en at 0, and the reference
# has none: in the copy they become inner wires.
set source [open $netlist r]
set text [read $source]
close $source
set header [string first ";" $text]
set ports [string range $text 0 $header]
regsub {\s*\mscan_out,} $ports "" ports
regsub {,\s*scan_out\)} $ports ")" ports
set body [string range $text [expr {$header + 1}] end]
regsub {output \[15:0\] scan_out;} $body {wire [15:0] scan_out;} body
set copy [open $work/in/net.v w]
puts -nonewline $copy $ports$body
close $copy

# An x in the reference lets any value pass where the findings name one.
set golden_x free
set findings [open $reference.findings r]
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'fred'"
puts $job "verilog_design2_top: 'fred'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' [file normalize $lib] '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_fabric'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "budget_wall_s: 900"
puts $job "threads: 8"
close $job
