# ----------------------------------------------------------------------------
# prepare.tcl
# Equivalence job of the scan netlist against the RTL
# ----------------------------------------------------------------------------

# tclsh tools/eqcheck/prepare.tcl [-threads N] [-pairs FILE] WORK REFERENCE NETLIST STAGES LIBS..
#
# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs are copied one folder below a real one.

set threads 4
set pairs_file ""
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -threads { set threads $value }
    -pairs   { set pairs_file $value }
    default  { error "prepare: unknown option $option" }
  }
}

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

# A pairs file names registers that sit in other cells than synthesis gave
# them (spare flops of a metal change): cell, RTL register, pin, polarity.

proc quoted {name} {
  regsub -all {\W} $name {\\&}
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The register's wire in the reference, or one bit of it
proc reference_signal {text register} {
  if {[regexp -- "\\swire \\\\[quoted $register] ;" $text]} {
    return "\\$register "
  }
  if {[regexp {^(.*)\[(\d+)\]$} $register -> base bit]
      && [regexp -- "\\swire \\\[\\d+:\\d+\\\] \\\\[quoted $base] ;" $text]} {
    return "\\$base \[$bit\]"
  }
  error "prepare: the reference has no register $register"
}

# The net on a pin of a netlist instance
proc netlist_net {text instance pin} {
  if {![regexp -- "\\s\\\\?[quoted $instance]\\s*\\((\[^;\]*)\\);" $text -> pins]} {
    error "prepare: the netlist has no instance $instance"
  }
  if {![regexp -- "\\.[quoted $pin]\\((\[^()\]*)\\)" $pins -> net]} {
    error "prepare: $instance has no net on $pin"
  }
  string trimleft $net
}

# A port added before the end of the module fred, driven by an expression
proc add_output {text port expression} {
  if {[regexp -- "\\m[quoted $port]\\M" $text]} {
    error "prepare: $port is already a name of the design"
  }
  if {![regexp -indices {\mmodule fred\s*\(} $text start]} {
    error "prepare: module fred not found"
  }
  set close [string first ");" $text [lindex $start 1]]
  set end   [string first "endmodule" $text [lindex $start 1]]
  string cat [string range $text 0 [expr {$close - 1}]] ", $port" \
    [string range $text $close [expr {$end - 1}]] \
    "  output $port;\n  assign $port = $expression ;\n" [string range $text $end end]
}

set pairs {}
if {$pairs_file ne ""} {
  foreach line [split [read_text $pairs_file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    if {[llength $fields] != 4 || [lindex $fields 3] ni {same inverted}} {
      error "prepare: $pairs_file: line not read: $line"
    }
    lappend pairs $fields
  }
  if {![llength $pairs]} {
    error "prepare: $pairs_file names no register"
  }
}

# The ladder rows of the paired registers name the new cells, which is how
# eqcheck matches registers across the stages.
if {[llength $pairs]} {
  set ladder $work/in/stages/ladder.txt
  set rows {}
  set found {}
  foreach row [split [string trimright [read_text $ladder] "\n"] "\n"] {
    set fields [split $row "\t"]
    foreach pair $pairs {
      lassign $pair instance register pin polarity
      if {[lindex $fields 0] eq $register && [llength $fields] == 6} {
        set row [join [list $register kept $instance $pin $polarity [lindex $fields 5]] "\t"]
        dict set found $register 1
      }
    }
    lappend rows $row
  }
  foreach pair $pairs {
    if {![dict exists $found [lindex $pair 1]]} {
      error "prepare: the ladder has no row for [lindex $pair 1]"
    }
  }
  write_text $ladder "[join $rows "\n"]\n"
}

# eqcheck takes a ladder row as a hint only, and a wrong row ends with no
# answer. Each pair therefore also becomes an output of both copies, the
# register in the reference and the cell's pin in the netlist, so that a
# wrong cell or polarity shows as a difference at a port.
if {[llength $pairs]} {
  set golden    [read_text $work/in/ref.v]
  set candidate [read_text $work/in/net.v]
  set index 0
  foreach pair $pairs {
    lassign $pair instance register pin polarity
    set signal [reference_signal $golden $register]
    if {$polarity eq "inverted"} {
      set signal "~$signal"
    }
    set golden    [add_output $golden paired_$index $signal]
    set candidate [add_output $candidate paired_$index [netlist_net $candidate $instance $pin]]
    incr index
  }
  write_text $work/in/ref.v $golden
  write_text $work/in/net.v $candidate
}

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
puts $job "threads: $threads"
close $job
