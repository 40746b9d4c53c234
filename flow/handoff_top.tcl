# ----------------------------------------------------------------------------
# handoff_top.tcl
# Timing view of one corner timed in a small top
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(HANDOFF_THREADS)
set corner   [string toupper $::env(HANDOFF_CORNER)]
set facts    $::env(HANDOFF_FACTS)
set prepared $::env(HANDOFF_PREPARED)
set top      ${design_top}_top

# A view is right when a top that holds the block as one cell, with the
# block's port budgets, gives the flat sign-off's setup and hold slack at
# the block's ports. The difference allowed covers the interpolation of the
# view's tables and the rounding of the sign-off's figures.
set tolerance 2.0

# The port budgets count from the arrival of one reference register's clock,
# which the sign-off names for each clock in its timing figures.
proc sign_off_references {facts} {
  if {![file readable $facts]} {
    error "no sign-off timing figures in $facts: run the sign-off of the level first"
  }
  set references {}
  set channel [open $facts]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  if {![dict size $references]} {
    error "$facts names no reference register"
  }
  return $references
}

# ============================================================================
# Flat level: reference arrivals and the top's netlist
# ============================================================================

if {$::env(HANDOFF_PHASE) eq "flat"} {
  foreach lib [kit_libraries $corner] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_db $::env(FLOW_IN)
  source $rc_script
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  read_spef $::env(HANDOFF_SPEF)

  # Early and late arrival of each reference register's clock, in ps
  set arrivals {}
  dict for {clock pin} [sign_off_references $facts] {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin: $text"
    }
    dict set arrivals $clock [list $early $late $pin]
  }

  # Ports of the level, buses by their range
  set buses {}
  set order {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set name $base
    } else {
      set index -1
    }
    if {![dict exists $buses $name]} {
      lappend order $name
      dict set buses $name [list $direction $index $index]
    }
    lassign [dict get $buses $name] direction low high
    dict set buses $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
  }

  set channel [open $prepared w]
  puts $channel [list set arrivals $arrivals]
  puts $channel "set netlist {"
  puts $channel "module $top ([join $order {, }]);"
  foreach name $order {
    lassign [dict get $buses $name] direction low high
    set range [expr {$high >= 0 ? "\[$high:$low\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $design_top u_block ([join [lmap name $order { format .%s(%s) $name $name }] {, }]);"
  puts $channel "endmodule"
  puts $channel "}"
  close $channel
  puts "references at $corner: $arrivals"
  exit 0
}

# ============================================================================
# Small top
# ============================================================================

source $prepared

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_VIEW)

set netlist_file [file join $::env(FLOW_REPORTS) top_$corner.v]
set channel [open $netlist_file w]
puts $channel $netlist
close $channel
read_verilog $netlist_file
link_design $top

# ============================================================================
# Constraints of the top
# ============================================================================

# The hand-off constraints give clocks, drivers, loads, derates and port
# budgets. Inside the top the reference register is hidden, so each budget
# counts from a virtual clock whose latency is that register's arrival. The
# sign-off takes the late arrival for setup and the early one for hold, at
# inputs and outputs alike, while a virtual clock that captures takes its
# least latency for setup. Outputs therefore get a clock of their own, with
# the late arrival while setup is timed and the early one for hold.
set channel [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set clocks {}
set budgets {}
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  switch -- $command {
    create_clock - set_propagated_clock - set_clock_uncertainty - set_load - set_case_analysis {
      lappend clocks $line
    }
    set_driving_cell {
      regsub { -library \S+} $line {} line
      lappend clocks $line
    }
    set_timing_derate {
      if {![string match *get_lib_cells* $line]} {
        lappend clocks $line
      }
    }
    set_input_delay - set_output_delay {
      set suffix [expr {$command eq "set_input_delay" ? "input" : "output"}]
      if {![regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]} {
        error "budget without a reference register: [string range $line 0 120]"
      }
      regsub {\-clock \[get_clocks \{(\w+)\}\]} $line "-clock \[get_clocks {\\1_$suffix}\]" line
      lappend budgets $line
    }
  }
}
foreach line $clocks {
  eval $line
}

dict for {clock figures} $arrivals {
  lassign $figures early late
  set period [get_property [get_clocks $clock] period]
  create_clock -name ${clock}_input -period $period
  set_clock_latency -min $early [get_clocks ${clock}_input]
  set_clock_latency -max $late  [get_clocks ${clock}_input]
  create_clock -name ${clock}_output -period $period
}
foreach line $clocks {
  if {[lindex [split [string trim $line]] 0] ne "set_clock_uncertainty"} continue
  set clock [lindex [split [string trim $line]] end]
  foreach suffix {input output} {
    eval [lreplace [split [string trim $line]] end end ${clock}_$suffix]
  }
}
foreach line $budgets {
  eval $line
}

# ============================================================================
# Sign-off figures
# ============================================================================

# Each line of the sign-off's figures gives the worst path of one endpoint.
# An input's figure is therefore the least over the endpoints whose worst
# path it starts, and an output's is its own.
set sign_off {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side kind - slack end start
  set slack [expr {$slack * 1000.0}]
  switch -- $kind {
    "setup"         { set port $start; set side setup }
    "hold"          { set port $start; set side hold }
    "output setup"  { set port $end;   set side setup }
    "output hold"   { set port $end;   set side hold }
    default         { continue }
  }
  if {[llength [get_ports -quiet $port]] != 1} continue
  if {![dict exists $sign_off $port $side] || $slack < [dict get $sign_off $port $side]} {
    dict set sign_off $port $side $slack
  }
}
close $channel

# ============================================================================
# Ports compared
# ============================================================================

# One input and one output of each interface, each the one with the least
# hold slack at this corner. Inputs are taken from the buses whose bits each
# load their own registers, because a control input such as hready also
# reaches endpoints whose worst path starts elsewhere, and the sign-off's
# figure of such an input is not its worst. The two quad ingress inputs whose
# hold arcs are longer at FF than at SS are always compared.
set interfaces {
  "quad ingress" {qin*_data[*]}  {qin*_ready}
  "ticket"       {tkt_data[*]}   {tkt_ready}
  "egress"       {qout*_credit}  {qout*_valid qout*_data[*]}
  "AHB"          {hwdata[*]}     {hreadyout hresp hrdata[*]}
}
set compared {}
set faults {}
foreach {interface inputs outputs} $interfaces {
  foreach patterns [list $inputs $outputs] {
    set chosen ""
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {![dict exists $sign_off $name setup] || ![dict exists $sign_off $name hold]} continue
      if {$chosen eq "" || [dict get $sign_off $name hold] < [dict get $sign_off $chosen hold]} {
        set chosen $name
      }
    }
    if {$chosen eq ""} {
      lappend faults "$interface: no port of {$patterns} has setup and hold figures in $facts"
      continue
    }
    lappend compared [list $interface $chosen]
  }
}
foreach name {qin0_data[94] qin3_data[35]} {
  lappend compared [list "quad ingress" $name]
}

# ============================================================================
# Slack at the ports of the top
# ============================================================================

set rows {}
foreach side {setup hold} delay {max min} arrival {1 0} {
  dict for {clock figures} $arrivals {
    set_clock_latency [lindex $figures $arrival] [get_clocks ${clock}_output]
  }
  foreach entry $compared {
    lassign $entry interface name
    set paths [find_timing_paths -through [get_ports $name] -path_delay $delay -group_path_count 1]
    if {![dict exists $sign_off $name $side]} {
      lappend faults "$name: no $side figure in $facts"
      continue
    }
    if {![llength $paths]} {
      lappend faults "$name: no $side path through the view at $corner"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    set flat [dict get $sign_off $name $side]
    set difference [expr {$slack - $flat}]
    lappend rows [format "%-13s %-16s %-6s %9.2f %9.2f %7.2f" $interface $name $side $slack $flat $difference]
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s at %s: %.2f ps in the top, %.2f ps flat" $name $side $corner $slack $flat]
    }
  }
}

set report [open [file join $::env(FLOW_REPORTS) handoff_top_$corner.rpt] w]
puts $report "View at $corner in a small top against the flat sign-off, tolerance $tolerance ps"
puts $report "Reference registers: $arrivals"
puts $report ""
puts $report [format "%-13s %-16s %-6s %9s %9s %7s" interface port check top flat diff]
foreach row $rows {
  puts $report $row
}
puts $report ""
foreach fault $faults {
  puts $report $fault
}
puts $report "[llength $faults] faults"
close $report

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts $fault
  }
  puts stderr "view at $corner in the top: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "view at $corner in the top: [llength $rows] slacks within $tolerance ps of the flat sign-off"
