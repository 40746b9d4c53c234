# ----------------------------------------------------------------------------
# read_select.tcl
# Split read selects of the staging macro pairs
# ----------------------------------------------------------------------------

# Sourced by the derivative's floorplan once the netlist is linked. Each bit
# of a staging memory's read data leaves its two macros through one 2:1
# select. Where that select also feeds the head payload registers, a copy of
# it takes those registers, so the SLVT select drives the compare and
# slot-fold cone alone.

proc select_flavour {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    error "read select: $name has no LVT or SLVT twin"
  }
  set twin [$::db findMaster $stem$flavour]
  if {$twin eq "NULL"} {
    error "read select: no master $stem$flavour"
  }
  return $twin
}

proc payload_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"}
}

set select_split   0
set select_swapped 0
set select_payload 0
set select_bits    0

foreach upper [$block getInsts] {
  set name [$upper getName]
  if {[[$upper getMaster] getName] ne $macro_master || ![string match *u_macro_s0 $name]} continue
  set lower [$block findInst [string range $name 0 end-1]1]
  if {$lower eq "NULL"} {
    error "read select: $name has no odd-source macro"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set even [[$upper findITerm "rdata_out\[$bit\]"] getNet]
    set odd  [[$lower findITerm "rdata_out\[$bit\]"] getNet]
    if {$even eq "NULL" || $odd eq "NULL"} {
      error "read select: bit $bit of $name is not connected"
    }

    # The select is the one cell that reads the bit from both macros
    set odd_cells {}
    foreach iterm [$odd getITerms] {
      lappend odd_cells [[$iterm getInst] getName]
    }
    set selects {}
    foreach iterm [$even getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $upper && [$inst getName] in $odd_cells && $inst ni $selects} {
        lappend selects $inst
      }
    }
    if {[llength $selects] != 1} {
      error "read select: bit $bit of $name meets [llength $selects] cells that read both macros"
    }
    set select [lindex $selects 0]
    incr select_bits

    set output NULL
    foreach iterm [$select getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    set payload {}
    set cone 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[payload_pin $iterm]} {
        lappend payload $iterm
      } else {
        incr cone
      }
    }
    incr select_payload [llength $payload]

    # Selects that feed the payload alone stay as they are
    if {$cone == 0} continue

    if {[llength $payload]} {
      set copy [odb::dbInst_create $block [select_flavour [$select getMaster] L] "[$select getName]_payload"]
      foreach iterm [$select getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_payload"]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm $payload {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr select_split
    }
    $select swapMaster [select_flavour [$select getMaster] SL]
    incr select_swapped
  }
}

if {$select_bits != 16 * 64} {
  error "read select: $select_bits select bits found, [expr {16 * 64}] expected"
}

set report [open [stage_report read_select.rpt] w]
puts $report [format "%-30s %6d" "read select bits"           $select_bits]
puts $report [format "%-30s %6d" "selects on payload alone"   [expr {$select_bits - $select_swapped}]]
puts $report [format "%-30s %6d" "SLVT selects of the cone"   $select_swapped]
puts $report [format "%-30s %6d" "payload copies"             $select_split]
puts $report [format "%-30s %6d" "payload register inputs"    $select_payload]
close $report
