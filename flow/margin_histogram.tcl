# ----------------------------------------------------------------------------
# margin_histogram.tcl
# Setup endpoint slack by structure at one clock
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(MARGIN_THREADS)
set corner  [string toupper $::env(MARGIN_CORNER)]
set ceiling $::env(MARGIN_CEILING)
set bin     10

# ============================================================================
# Layout
# ============================================================================

foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

# A routed layout comes as DEF with its extracted wires (MARGIN_DEF and
# MARGIN_SPEF), an earlier stage as its database with the estimate named
# in MARGIN_WIRES. Either way the wires are read before the constraints, so
# that the port budgets take their reference register on them, and again
# after, for the loads.
# A stage before the tree (MARGIN_IDEAL 1) is timed with ideal clocks, as
# the flow times it there.
set ideal [expr {[info exists ::env(MARGIN_IDEAL)] && $::env(MARGIN_IDEAL) eq "1"}]
if {[info exists ::env(MARGIN_DB)] && $::env(MARGIN_DB) ne ""} {
  read_db $::env(MARGIN_DB)
  source $rc_script
  set layout     $::env(MARGIN_DB)
  set parasitics "estimate $::env(MARGIN_WIRES)"
  estimate_parasitics $::env(MARGIN_WIRES)
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $::env(MARGIN_SDC)
  estimate_parasitics $::env(MARGIN_WIRES)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $macro_lef]] {
    read_lef $lef
  }
  read_def $::env(MARGIN_DEF)
  set layout     $::env(MARGIN_DEF)
  set parasitics $::env(MARGIN_SPEF)
  read_spef $::env(MARGIN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MARGIN_SDC)
  read_spef $::env(MARGIN_SPEF)
}

# ============================================================================
# Structures
# ============================================================================

# Each endpoint goes to the structure of its worst path, by the names of the
# path's startpoint and endpoint. The first line that matches wins, and an
# empty pattern matches any name.
# group    startpoint                                                       endpoint
set structures {
  gating   {}                                                               {/ENA$}
  egress   {}                                                               {^qout\d+_(valid|data)}
  credit   {^qout\d+_credit$}                                               {}
  counters {}                                                               {^u_regs\.g_counter\[\d+\]\.g_mapped\.}
  heads    {\.u_(stage|board)\.}                                            {\.u_(release|board)\.}
  release  {\.u_release\.|^u_regs\.dest_enable_q|\.u_egress\.credit_available} {}
  ingress  {^(g_src\[\d+\]\.u_ingress|u_xbar)\.|^qin\d}                      {}
  ingress  {}                                                               {^(g_src\[\d+\]\.u_ingress|u_xbar)\.|^qin\d}
  pointers {\.u_stage\.}                                                    {\.u_stage\.}
}
set groups {counters release heads ingress pointers egress credit gating other}

proc structure {start end} {
  foreach {group start_pattern end_pattern} $::structures {
    if {($start_pattern eq "" || [regexp $start_pattern $start])
        && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $group
    }
  }
  return other
}

# ============================================================================
# Path anatomy
# ============================================================================

# Register names lose the cell kind that synthesis appends ($_DFF_P_ and
# the like).
proc short {name} {
  regsub -all {\$_[A-Z0-9]+(_[A-Z0-9]+)*_} $name {}
}

proc load_count {pin} {
  set net [get_nets -of_objects $pin]
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]]}
}

# The mean clock arrival is the reference of the port budgets, so it stands
# for the clock of an input port. An output port's path names its reference
# register as the capturing clock pin.
proc mean_arrival {clock} {
  if {$clock eq "" || $clock eq "NULL" || [info commands mean_clock_arrival] eq ""} {
    return {}
  }
  mean_clock_arrival [get_name $clock]
}

# Clock arrivals lie midway between early and late, as the mean arrival
# does, so that the derates on unshared branches stay out of the skew.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Cell and wire times split the path after its startpoint, and the Vt
# flavours count its cells. The clock to output time counts from the late
# launch clock.
proc anatomy {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  set facts [dict create cells 0 cell_ps 0.0 wire_ps 0.0 L 0 SL 0 R 0 L_ps 0.0 fanout 0 driver - \
    launch_cell port launch_ps {} capture_ps {} clock_to_q {}]

  if {[get_property $first is_port]} {
    dict set facts launch_ps [mean_arrival [get_property $path startpoint_clock]]
  } else {
    set clock_pin [get_property [lindex [get_timing_edges -to $first] 0] from_pin]
    dict set facts launch_cell [get_property [get_cells -of_objects $clock_pin] ref_name]
    dict set facts launch_ps [clock_arrival $clock_pin]
    dict set facts clock_to_q [expr {$previous - [get_property $clock_pin arrival_max_rise]}]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin eq "" || $capture_pin eq "NULL"} {
    dict set facts capture_ps [mean_arrival [get_property $path endpoint_clock]]
  } else {
    dict set facts capture_ps [clock_arrival $capture_pin]
  }

  # Ideal clocks have no arrival at the pins to speak of
  if {$::ideal} {
    dict set facts launch_ps {}
    dict set facts capture_ps {}
    dict set facts clock_to_q {}
  }

  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      dict set facts wire_ps [expr {[dict get $facts wire_ps] + $step}]
      continue
    }
    dict incr facts cells
    dict set facts cell_ps [expr {[dict get $facts cell_ps] + $step}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {_75t_([A-Z]+)$} $master -> flavour] && [dict exists $facts $flavour]} {
      dict incr facts $flavour
      if {$flavour eq "L"} {
        dict set facts L_ps [expr {[dict get $facts L_ps] + $step}]
      }
    }
    set loads [load_count $pin]
    if {$loads > [dict get $facts fanout]} {
      dict set facts fanout $loads
      dict set facts driver $master
    }
  }
  return $facts
}

proc number {format value} {
  if {$value eq ""} {
    return -
  }
  format $format $value
}

# ============================================================================
# Endpoints
# ============================================================================

# Once the tree is built, a clock left ideal means that the constraints were
# not read as after the tree, and no endpoint at all that they were not read.
foreach clock [all_clocks] {
  if {!$ideal && ![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

set found [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $ceiling]

# An endpoint in two path groups keeps its worse path.
set ends [dict create]
foreach path $found {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
  dict set ends $end [list $slack $path]
}

if {![dict size $ends]} {
  error "no setup endpoint under +$ceiling ps"
}

foreach group $groups {
  set count($group) 0
  set failing($group) 0
  set negative($group) 0.0
  set worst($group) {}
  set sums($group) [dict create cells 0 cell_ps 0.0 wire_ps 0.0 L 0 SL 0 R 0 L_ps 0.0 fanout 0 \
    launch_ps 0.0 capture_ps 0.0 clocked 0]
}
set lowest $ceiling
set listing [open $::env(MARGIN_ENDS) w]
puts $listing [join {slack_ps group endpoint startpoint cells cell_ps wire_ps lvt_ps slvt_cells launch_ps capture_ps} "\t"]

dict for {end entry} $ends {
  lassign $entry slack path
  set start [get_full_name [get_property $path startpoint]]
  set group [structure $start $end]
  set slot [expr {int(floor($slack / $bin)) * $bin}]
  set lowest [expr {min($lowest, $slot)}]
  incr count($group)
  if {![info exists cells($group,$slot)]} {
    set cells($group,$slot) 0
  }
  incr cells($group,$slot)
  set facts [anatomy $path]
  if {$worst($group) eq "" || $slack < [lindex $worst($group) 0]} {
    set worst($group) [list $slack $start $end $facts]
  }
  if {$slack < 0} {
    incr failing($group)
    set negative($group) [expr {$negative($group) + $slack}]
    foreach key {cells cell_ps wire_ps L SL R L_ps} {
      dict set sums($group) $key [expr {[dict get $sums($group) $key] + [dict get $facts $key]}]
    }
    dict set sums($group) fanout [expr {max([dict get $sums($group) fanout], [dict get $facts fanout])}]
    if {[dict get $facts launch_ps] ne "" && [dict get $facts capture_ps] ne ""} {
      dict incr sums($group) clocked
      foreach key {launch_ps capture_ps} {
        dict set sums($group) $key [expr {[dict get $sums($group) $key] + [dict get $facts $key]}]
      }
    }
  }
  puts $listing [join [list [format %.1f $slack] $group $end $start [dict get $facts cells] \
    [format %.1f [dict get $facts cell_ps]] [format %.1f [dict get $facts wire_ps]] \
    [format %.1f [dict get $facts L_ps]] [dict get $facts SL] [number %.1f [dict get $facts launch_ps]] \
    [number %.1f [dict get $facts capture_ps]]] "\t"]
}
close $listing

# ============================================================================
# Report
# ============================================================================

proc rule {widths {mark =}} {
  join [lmap width $widths {string repeat $mark $width}] " "
}

proc row {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  string trimright [join $cells " "]
}

proc table {report widths heading rows} {
  puts $report [rule $widths]
  puts $report [row $widths $heading]
  puts $report [rule $widths]
  foreach values $rows {
    if {$values eq "-"} {
      puts $report [rule $widths -]
    } else {
      puts $report [row $widths $values]
    }
  }
  puts $report [rule $widths]
  puts $report ""
}

set report [open $::env(MARGIN_REPORT) w]
set total [dict size $ends]
set all_failing 0
foreach group $groups {
  incr all_failing $failing($group)
}
set all_worst [tcl::mathfunc::min {*}[lmap group $groups {
  expr {$worst($group) eq "" ? $ceiling : [lindex $worst($group) 0]}}]]

puts $report "Setup endpoints under +$ceiling ps at $corner"
puts $report ""
puts $report "layout       $layout"
puts $report "parasitics   $parasitics"
puts $report "constraints  $::env(MARGIN_SDC), grade $flow_grade"
foreach clock [all_clocks] {
  puts $report [format "%-12s %.0f ps, propagated %s, mean arrival %s ps" [get_name $clock] \
    [get_property $clock period] [get_property $clock is_propagated] [number %.1f [mean_arrival $clock]]]
}
puts $report "endpoints    $total, $all_failing failing"
puts $report ""

# Histogram
set rows {}
for {set slot $lowest} {$slot < $ceiling} {incr slot $bin} {
  set values [list [format "%+d" $slot]]
  set sum 0
  foreach group $groups {
    set value [expr {[info exists cells($group,$slot)] ? $cells($group,$slot) : 0}]
    lappend values [expr {$value ? $value : "."}]
    incr sum $value
  }
  lappend rows [concat $values $sum]
}
lappend rows -
lappend rows [list endpoints {*}[lmap group $groups {set count($group)}] $total]
lappend rows [list "worst (ps)" {*}[lmap group $groups {number %+.1f [lindex $worst($group) 0]}] \
  [number %+.1f $all_worst]]
lappend rows [list failing {*}[lmap group $groups {set failing($group)}] $all_failing]
puts $report "Endpoints by slack bin of $bin ps and group"
puts $report ""
table $report [concat 10 [lmap group $groups {expr 8}] 5] [list "bin (ps)" {*}$groups all] $rows

# Worst path of each group
set rows {}
foreach group $groups {
  if {$worst($group) eq ""} continue
  lassign $worst($group) slack start end facts
  set launch [dict get $facts launch_ps]
  set capture [dict get $facts capture_ps]
  lappend rows [list $group [format %+.1f $slack] [dict get $facts cells] \
    [format %.0f [dict get $facts cell_ps]] [format %.0f [dict get $facts wire_ps]] \
    [number %.0f [dict get $facts clock_to_q]] [number %.0f $launch] [number %.0f $capture] \
    [number %+.0f [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]] \
    [dict get $facts L] [dict get $facts SL] [dict get $facts fanout] [dict get $facts driver] \
    [dict get $facts launch_cell]]
}
puts $report "Worst path of each group (ps; clock arrivals midway between early and late, skew"
puts $report "is capture less launch, an input port launches at the mean arrival)"
puts $report ""
table $report {9 7 5 5 4 5 6 7 4 3 3 6 19 19} \
  {group slack cells logic wire clk>q launch capture skew L SL fanout "fanout cell" "launch cell"} $rows
foreach group $groups {
  if {$worst($group) eq ""} continue
  lassign $worst($group) slack start end
  puts $report [format "%-9s %s -> %s" $group [short $start] [short $end]]
}
puts $report ""

# Failing endpoints
if {$all_failing} {
  set rows {}
  foreach group $groups {
    if {!$failing($group)} continue
    set sum $sums($group)
    set paths $failing($group)
    set cells_all [dict get $sum cells]
    set time_all [expr {[dict get $sum cell_ps] + [dict get $sum wire_ps]}]
    set clocked [dict get $sum clocked]
    lappend rows [list $group $paths [format %+.1f [lindex $worst($group) 0]] \
      [format %.0f $negative($group)] [format %.1f [expr {double($cells_all) / $paths}]] \
      [format %.0f [expr {[dict get $sum L_ps] / $paths}]] \
      [format %.0f [expr {$cells_all ? 100.0 * [dict get $sum SL] / $cells_all : 0}]] \
      [format %.0f [expr {$time_all > 0 ? 100.0 * [dict get $sum wire_ps] / $time_all : 0}]] \
      [expr {$clocked ? [format %.0f [expr {[dict get $sum launch_ps] / $clocked}]] : "-"}] \
      [expr {$clocked ? [format %.0f [expr {[dict get $sum capture_ps] / $clocked}]] : "-"}] \
      [dict get $sum fanout]]
  }
  puts $report "Failing endpoints by group (ps; means over the failing paths, fanout the largest)"
  puts $report ""
  table $report {9 7 6 5 5 6 6 6 6 7 6} \
    {group failing worst TNS cells "LVT ps" "SLVT %" "wire %" launch capture fanout} $rows
}
# Worst paths in full
foreach group $groups {
  if {$worst($group) eq ""} continue
  set end [lindex $worst($group) 2]
  set target [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  with_output_to_variable text [list report_checks -to $target -path_delay max -fields {fanout cap slew} \
    -digits 1]
  puts $report "==== $group"
  puts $report $text
}
close $report
puts "margin: $total endpoints under +$ceiling ps, $all_failing failing, report $::env(MARGIN_REPORT)"
