# ----------------------------------------------------------------------------
# port_reference.tcl
# Reference registers of the port budgets: the flow's picks and the sign-off's
# ----------------------------------------------------------------------------

# Reads a routed database with its extracted wires and reports, for each
# clock with port budgets:
#   - the clock pins that the helper of the sign-off's SDC file counts in the
#     router, how many of them belong to macros, and the mean arrival with
#     and without those pins at the slow and the fast corner of the func mode
#   - the register that the router's reading (port_reference pin) picks, the
#     one picked as the sign-off picks it (port_reference signoff) with and
#     without the macros' pins, and the one that the sign-off's run wrote
#     into its effective constraints at SS and FF, each with its early and
#     late arrival at both corners in the router's timer
#   - the clock tree levels that each pick shares with the launching
#     registers of the output paths with the largest gap
#   - the full clock path of the output with the largest gap under the
#     router's reading, in the log
# Every figure comes from the timer; a pick that can't be read stops the
# script.

source flow/settings.tcl
source flow/common.tcl

set report_file $::env(REFERENCE_REPORT)
set signoff_dir $::env(REFERENCE_SIGNOFF)
set worst_ports $::env(REFERENCE_PORTS)

# The router's own reading, whatever the level sets
set ::port_reference pin
open_scenes 1
read_spef $::env(REFERENCE_SPEF)
read_scene_constraints

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

set corners [dict keys $::timing_corners]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set ::port_reference_mode func
set scenes [list ${slow}_func ${fast}_func]

# Early and late rising arrival, less the clock's rising edge, in a scene
proc arrivals {pin scene clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

proc is_macro_pin {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# The clock buffers and gates from the root to a pin, as instance names
proc clock_path {pin} {
  set path {}
  set net [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {A CLK}} {
          set next [$iterm getNet]
          break
        }
      }
    }
    set net $next
  }
  return $path
}

proc shared_levels {a b} {
  set shared 0
  foreach x $a y $b {
    if {$x ne $y} break
    incr shared
  }
  return $shared
}

# The reference pin of a clock's output budgets in a sign-off corner's
# effective constraints
proc signoff_pick {corner clock} {
  set file [file join $::signoff_dir $corner effective.sdc]
  if {![file readable $file]} {
    error "no effective constraints at $file"
  }
  set channel [open $file]
  set found ""
  while {[gets $channel line] >= 0} {
    if {[string match "set_output_delay *" $line] && [string first "get_clocks \{$clock\}" $line] >= 0
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      set found $pin
      break
    }
  }
  close $channel
  if {$found eq ""} {
    error "no output reference pin of $clock in $file"
  }
  return $found
}

# ============================================================================
# Clock pins and means
# ============================================================================

set picks {}
foreach clock {clk_core clk_fabric} {
  set sinks [::clock_arrival::sinks $clock]
  foreach scene $scenes {
    if {![dict exists $sinks $scene]} {
      error "no register of $clock is timed in scene $scene"
    }
  }
  set all [dict get $sinks [lindex $scenes 0]]
  set macro_pins [dict keys [dict filter $all script {pin time} {is_macro_pin $pin}]]
  set line [format "%s: %d clock pins counted by the helper, %d of them on macros" $clock [dict size $all] [llength $macro_pins]]
  if {[llength $macro_pins]} {
    append line " ([join [lsort -unique [lmap pin $macro_pins {get_property $pin lib_pin_name}]] {, }])"
  }
  say $line
  foreach scene $scenes {
    set pins [dict get $sinks $scene]
    set registers [dict filter $pins script {pin time} {expr {![is_macro_pin $pin]}}]
    set macros [dict filter $pins script {pin time} {is_macro_pin $pin}]
    set line [format "  %-8s mean %.2f ps with the macros, %.2f ps without" $scene \
      [::clock_arrival::mean $pins] [::clock_arrival::mean $registers]]
    if {[dict size $macros]} {
      append line [format ", macros alone %.2f ps" [::clock_arrival::mean $macros]]
    }
    say $line
  }

  # The router's pick: the pin whose largest distance from the mean over
  # all scenes is least, as the SDC's helper ranks them
  set ranked {}
  set without {}
  foreach with_macros {1 0} {
    set off {}
    dict for {scene pins} $sinks {
      if {!$with_macros} {
        set pins [dict filter $pins script {pin time} {expr {![is_macro_pin $pin]}}]
      }
      set mean [::clock_arrival::mean $pins]
      dict for {pin time} $pins { dict lappend off $pin [expr {abs($time - $mean)}] }
    }
    set order [lsort -real -index 0 [lsort -index 1 [lmap {pin gaps} $off {
      list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]]]
    dict set picks $clock router_$with_macros [lindex $order 0 2]
  }
  set words [at_mean_arrival $clock]
  set router_pin [lindex $words [lsearch -exact $words -reference_pin]+1]
  if {[get_full_name $router_pin] ne [get_full_name [dict get $picks $clock router_1]]} {
    error "the SDC helper picks [get_full_name $router_pin], the ranking here [get_full_name [dict get $picks $clock router_1]]"
  }

  foreach macros {1 0} {
    set ::port_reference_macros $macros
    set ::port_reference_registers {}
    dict set picks $clock late_$macros [lindex [signoff_reference $clock late] 0]
    dict set picks $clock early_$macros [lindex [signoff_reference $clock early] 0]
  }
  dict set picks $clock signoff_SS [get_pins [signoff_pick [string toupper $slow] $clock]]
  dict set picks $clock signoff_FF [get_pins [signoff_pick [string toupper $fast] $clock]]
}

# ============================================================================
# Picks and their arrivals
# ============================================================================

set labels {
  router_1  "router's reading, macros counted"
  router_0  "router's reading, macros left out"
  late_1    "sign-off's way, SS late, macros counted"
  late_0    "sign-off's way, SS late, macros left out"
  early_1   "sign-off's way, FF early, macros counted"
  early_0   "sign-off's way, FF early, macros left out"
  signoff_SS "sign-off's run at SS"
  signoff_FF "sign-off's run at FF"
}

say ""
say [format "%-10s %-40s %8s %8s %8s %8s  %s" clock pick "SS early" "SS late" "FF early" "FF late" register]
foreach clock {clk_core clk_fabric} {
  dict for {key label} $labels {
    set pin [dict get $picks $clock $key]
    lassign [arrivals $pin [lindex $scenes 0] $clock] ss_early ss_late
    lassign [arrivals $pin [lindex $scenes 1] $clock] ff_early ff_late
    say [format "%-10s %-40s %8.2f %8.2f %8.2f %8.2f  %s" $clock $label $ss_early $ss_late $ff_early $ff_late [get_full_name $pin]]
  }
}

# ============================================================================
# Clock paths shared with the launching registers
# ============================================================================

# For each named output, the register that launches its worst setup path at
# the slow corner, and the clock tree levels that it shares with each pick
say ""
say "Clock tree levels shared with the launching register of each output (root first)"
foreach port $worst_ports {
  set path [lindex [find_timing_paths -to [get_ports $port] -scene [lindex $scenes 0] -path_delay max] 0]
  if {$path eq ""} {
    error "no setup path to $port"
  }
  set start [get_property $path startpoint]
  set start_path [clock_path $start]
  set row [format "  %-16s from %s (%d levels):" $port [get_full_name $start] [llength $start_path]]
  foreach key {router_1 router_0 signoff_SS} {
    set pick [dict get $picks clk_core $key]
    append row [format " %s %d of %d" $key [shared_levels $start_path [clock_path $pick]] [llength [clock_path $pick]]]
  }
  say $row
}

# ============================================================================
# Full clock path of the first output
# ============================================================================

puts "\nSetup path of [lindex $worst_ports 0] under the router's reading:"
report_checks -to [get_ports [lindex $worst_ports 0]] -scene [lindex $scenes 0] -path_delay max \
  -format full_clock_expanded -digits 2

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
