# ----------------------------------------------------------------------------
# early_ir.tcl
# Static supply drop of an unrouted layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(IR_THREADS)
set corner [string toupper $::env(IR_CORNER)]

# ============================================================================
# Layout and power
# ============================================================================

foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $::env(IR_MACRO_LIB)

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $rc_script
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
estimate_parasitics $::env(IR_WIRES)

# Cells switch at the vectorless activity of the timer, from IR_ACTIVITY at
# the inputs. Every macro takes the power of the specification in place of
# its view's.
set_power_activity -input -activity $::env(IR_ACTIVITY)
set macro_watts [expr {$::env(IR_MACRO_MW) / 1000.0}]
set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] != $macro_count} {
  error "early ir: [llength $macros] macros $macro_master, $macro_count expected"
}
foreach macro $macros {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_watts
}
with_output_to_variable power_text {report_power -digits 4}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "early ir: no total in the power report"
}
set logic_mw [expr {1000.0 * $total}]
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> view_watts]} {
  error "early ir: no macro line in the power report"
}
set view_mw [expr {1000.0 * $view_watts}]

# ============================================================================
# Grid and sources
# ============================================================================

# The kit's LEF gives M8 and M9 no resistance. They take the values of the
# extraction rules, as the sign-off's own resistances are not read here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed points of each rail from the bump map of the sign-off configuration
set stream [open $::env(IR_CONFIG)]
set config [read $stream]
close $stream
set supply ""
foreach lib [kit_libraries $corner] {
  if {[file extension $lib] ne ".lib"} continue
  set stream [open $lib]
  set head [read $stream 20000]
  close $stream
  if {[regexp -line {voltage_map \(VDD, ([0-9.]+)\)} $head -> supply]} break
}
if {$supply eq ""} {
  error "early ir: no VDD voltage in the $corner libraries"
}
set rails {VDD VSS}
foreach rail $rails {
  if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $config -> body]} {
    error "early ir: no sources.$rail in $::env(IR_CONFIG)"
  }
  set points [regexp -all -inline {\["(M\d)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
  if {![llength $points]} {
    error "early ir: sources.$rail of $::env(IR_CONFIG) holds no point"
  }
  set file $::env(IR_DIR)/$rail.vsrc
  set vsrc [open $file w]
  set count($rail) 0
  foreach {match layer x y} $points {
    puts $vsrc [join [list $x $y $::env(IR_SOURCE_SIZE) [expr {$rail eq "VDD" ? $supply : 0.0}]] ", "]
    incr count($rail)
  }
  close $vsrc
}

# ============================================================================
# Drop
# ============================================================================

# Worst drop of each rail, from the voltage of each instance pin
proc worst_pin {file rail} {
  set stream [open $file]
  gets $stream
  set worst {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} continue
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$rail eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $x $y [lindex $fields 0]]
    }
  }
  close $stream
  if {$worst eq ""} {
    error "early ir: $file holds no pin voltage"
  }
  return $worst
}

foreach rail $rails {
  analyze_power_grid -net $rail -vsrc $::env(IR_DIR)/$rail.vsrc -voltage_file $::env(IR_DIR)/$rail.voltage.csv \
    -error_file $::env(IR_DIR)/$rail.errors.txt
  set worst($rail) [worst_pin $::env(IR_DIR)/$rail.voltage.csv $rail]
}

# Macro nearest each worst pin
proc nearest_macro {x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dx [expr {max(0.0, max([$box xMin] / $::dbu - $x, $x - [$box xMax] / $::dbu))}]
    set dy [expr {max(0.0, max([$box yMin] / $::dbu - $y, $y - [$box yMax] / $::dbu))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [string map {\\ ""} [$inst getName]]]
    }
  }
  format "%s (%.1f um)" [lindex $best 1] [lindex $best 0]
}

# ============================================================================
# Report
# ============================================================================

set macro_mw [expr {1000.0 * $macro_watts * [llength $macros]}]
set report [open $::env(IR_REPORT) w]
puts $report "Early static drop"
puts $report ""
puts $report "layout        $::env(FLOW_IN)"
puts $report "corner        $corner, supply $supply V, constraints $::env(IR_SDC), wires $::env(IR_WIRES)"
puts $report [format "power         %.2f mW: cells %.2f mW at input activity %s, %d macros at %s mW" \
  [expr {$logic_mw - $view_mw + $macro_mw}] [expr {$logic_mw - $view_mw}] $::env(IR_ACTIVITY) [llength $macros] $::env(IR_MACRO_MW)]
puts $report "sources       [join [lmap rail $rails {format "%s %d" $rail $count($rail)}] {, }] points of $::env(IR_CONFIG), size $::env(IR_SOURCE_SIZE) um"
puts $report "limit         $::env(IR_LIMIT_PCT)% of the supply"
puts $report ""
puts $report [format "%-5s %9s %7s %-8s %-16s %-16s %s" rail "drop (mV)" "%" verdict "worst at (um)" instance "nearest macro (distance)"]
set failing 0
foreach rail $rails {
  lassign $worst($rail) drop x y instance
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "within" : "over"}]
  if {$verdict eq "over"} {
    incr failing
  }
  puts $report [format "%-5s %9.2f %7.2f %-8s %-16s %-16s %s" $rail [expr {1000.0 * $drop}] $percent $verdict \
    "([format %.1f $x], [format %.1f $y])" $instance [nearest_macro $x $y]]
}
close $report

if {$failing} {
  error "early ir: $failing of [llength $rails] rails over the limit of $::env(IR_LIMIT_PCT)%, report $::env(IR_REPORT)"
}

puts "early ir: [join [lmap rail $rails {format "%s %.2f%%" $rail [expr {100.0 * [lindex $worst($rail) 0] / $supply}]}] {, }]\
  of $supply V at [format %.1f [expr {$logic_mw - $view_mw + $macro_mw}]] mW, report $::env(IR_REPORT)"
