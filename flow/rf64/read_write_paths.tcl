# ----------------------------------------------------------------------------
# read_write_paths.tcl
# Read and write paths of each staging memory
# ----------------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $::env(PATHS_THREADS)
set corner [string toupper $::env(PATHS_CORNER)]

# ============================================================================
# Layout
# ============================================================================

foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

# Wires are estimated before the constraints, so that the port budgets take
# their reference register on them, and again after, for the loads.
read_db $::env(FLOW_IN)
source $rc_script
estimate_parasitics $::env(PATHS_WIRES)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
estimate_parasitics $::env(PATHS_WIRES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Wire length
# ============================================================================

# A net's length is that of its global-route guides, each from the middle
# of its first gcell to the middle of its last. Guides of one gcell are vias
# and pin accesses and add nothing.
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  error "paths: [file tail $::env(FLOW_IN)] has no gcell grid, so it was not routed"
}
set gcell_x [$gcells getGridX]
set gcell_step [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]

proc net_length {name} {
  if {[info exists ::lengths($name)]} {
    return $::lengths($name)
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "paths: no net $name in the layout"
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max(0, max([$box getDX], [$box getDY]) - $::gcell_step)}]
  }
  if {!$length && [llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} {
    error "paths: net $name has no global-route guides"
  }
  set ::lengths($name) [expr {double($length) / $::dbu}]
}

# ============================================================================
# Staging memories
# ============================================================================

# Each memory is g_dest[d].u_stage.u_ram_p{0,1}_{lo,hi}, with one macro or a
# pair of them (g_pair.u_macro_s0 and s1).
set memories [dict create]
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
  set name [get_full_name $cell]
  if {![regexp {^(g_dest\[(\d+)\]\.u_stage\.u_ram_p[01]_(?:lo|hi))\.} $name -> memory]} continue
  dict lappend memories $memory $cell
}
set macros_each [expr {$macro_master eq "fakeregfile_64x64" ? 2 : 1}]
if {[dict size $memories] != 16} {
  error "paths: [dict size $memories] staging memories found, 16 expected"
}
dict for {memory cells} $memories {
  if {[llength $cells] != $macros_each} {
    error "paths: staging memory $memory has [llength $cells] macros, $macros_each expected"
  }
}

proc macro_pins {cells port} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp "/$port\\\[\\d+\\\]\$" [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "paths: no pin $port of [join [lmap cell $cells {get_full_name $cell}] {, }]"
  }
  return $pins
}

# ============================================================================
# Paths
# ============================================================================

proc short {name} {
  regsub -all {\$_[A-Z0-9]+(_[A-Z0-9]+)*_} $name {}
}

# Worst setup path of those found, as slack, startpoint, endpoint, cells,
# wire time (ps) and the length of every net it runs on (um)
proc worst {arguments} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
  if {![llength $paths]} {
    return {}
  }
  set worst_path ""
  foreach path $paths {
    if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  set points [get_property $worst_path points]
  set previous [get_property [lindex $points 0] arrival]
  set cells 0
  set wire_ps 0.0
  set length 0.0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
      set length [expr {$length + [net_length [get_full_name [get_nets -of_objects $pin]]]}]
    } else {
      set wire_ps [expr {$wire_ps + $arrival - $previous}]
    }
    set previous $arrival
  }
  set first [get_property [lindex $points 0] pin]
  if {[get_property $first direction] eq "output"} {
    set length [expr {$length + [net_length [get_full_name [get_nets -of_objects $first]]]}]
  }
  list [get_property $worst_path slack] [short [get_full_name [get_property $worst_path startpoint]]] \
    [short [get_full_name [get_property $worst_path endpoint]]] $cells $wire_ps $length
}

# Register data pins that a macro output reaches directly or through one
# cell (the select or its payload copy, or a buffer): the head payload
proc payload_pins {read_pins} {
  set found {}
  foreach pin $read_pins {
    set stage [list $pin]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach driver $stage {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && [regexp {/D$} [get_full_name $load]]} {
            lappend found $load
          } elseif {$depth == 0 && ![get_property $cell is_macro]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
      set stage [lsort -unique $next]
    }
  }
  lsort -unique $found
}

# Total length of the nets on the given pins
proc bus_length {pins} {
  set names {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend names [get_full_name $net]
    }
  }
  set length 0.0
  foreach name [lsort -unique $names] {
    set length [expr {$length + [net_length $name]}]
  }
  return $length
}

# Read paths leave the memory's rdata_out pins, select paths its read_source
# register, and write paths end at its wdata_in pins.
set rows {}
dict for {memory cells} $memories {
  set read_pins [macro_pins $cells rdata_out]
  set write_pins [macro_pins $cells wdata_in]
  set read [worst [list -through $read_pins]]
  if {$read eq ""} {
    error "paths: no read path through the macros of $memory"
  }
  set payload_ends [payload_pins $read_pins]
  if {![llength $payload_ends]} {
    error "paths: no payload register within one cell of the macros of $memory"
  }
  set payload [worst [list -through $read_pins -to $payload_ends]]
  set write [worst [list -to $write_pins]]
  if {$write eq ""} {
    error "paths: no write path into the macros of $memory"
  }
  set select {}
  if {$macros_each == 2} {
    set pattern [string map {[ \\[ ] \\]} $memory.g_pair.read_source*]
    set source [get_cells -quiet $pattern]
    if {[llength $source] != 1} {
      error "paths: $memory has [llength $source] read_source registers, 1 expected"
    }
    set select [worst [list -from $source]]
    if {$select eq ""} {
      error "paths: no path from the read_source register of $memory"
    }
  }
  lappend rows [list $memory [bus_length $read_pins] [bus_length $write_pins] $read $select $write $payload]
}

# ============================================================================
# Listing
# ============================================================================

set listing [open $::env(PATHS_LIST) w]
puts $listing "# layout $::env(FLOW_IN)"
puts $listing "# grade $flow_grade, corner $corner, constraints $::env(PATHS_SDC), wires $::env(PATHS_WIRES)"
puts $listing [join {memory kind slack_ps startpoint endpoint cells wire_ps path_um bus_um} "\t"]
foreach row $rows {
  lassign $row memory read_bus write_bus read select write payload
  foreach {kind path bus} [list read $read $read_bus payload $payload {} select $select {} write $write $write_bus] {
    if {$path eq ""} continue
    lassign $path slack start end cells wire_ps length
    puts $listing [join [list $memory $kind [format %.1f $slack] $start $end $cells [format %.1f $wire_ps] \
      [format %.1f $length] [expr {$bus eq "" ? "-" : [format %.1f $bus]}]] "\t"]
  }
}
close $listing

set read_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3 0}]]
set write_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 5 0}]]
puts "paths: [llength $rows] staging memories of $flow_grade, worst read [format %+.1f $read_worst] ps,\
  worst write [format %+.1f $write_worst] ps, listing $::env(PATHS_LIST)"
