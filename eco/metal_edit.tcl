# ----------------------------------------------------------------------------
# metal_edit.tcl
# Credit error flag mapped onto spare cells
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {text} {
  error "metal edit: $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers, delay cells and inverters that repair put on a net
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# The net that repeaters copy, traced back to its source, and whether the
# copies on the way invert it: {net parity}
proc source_of {net} {
  set parity 0
  set from [driver $net]
  while {$from ne "NULL" && [is_repeater [$from getInst]]} {
    set parity [expr {$parity ^ [is_inverter [$from getInst]]}]
    set net  [pin_net [$from getInst] A]
    set from [driver $net]
  }
  list $net $parity
}

# A net and every copy that repeaters make of it: {net parity} pairs
proc copies {net {parity 0}} {
  set found [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[copies [$output getNet] [expr {$parity ^ [is_inverter [$iterm getInst]]}]]
      }
    }
  }
  return $found
}

# Loads of a net through its copies: {iterm parity} pairs
proc loads {net} {
  set found {}
  foreach copy [copies $net] {
    lassign $copy name parity
    foreach iterm [$name getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
        lappend found [list $iterm $parity]
      }
    }
  }
  return $found
}

# The copy of the given parity whose driver lies nearest a point
proc nearest_copy {net parity x y} {
  set best ""
  foreach copy [copies $net] {
    lassign $copy name copy_parity
    if {$copy_parity != $parity} continue
    lassign [centre [[driver $name] getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $name
      set nearest $distance
    }
  }
  if {$best eq ""} {
    fail "no copy of [$net getName] with parity $parity"
  }
  return $best
}

# ============================================================================
# Existing nets
# ============================================================================

# Credit error events, registered ahead of their counters (slots 24 to 27).
# The scan flops give QN, so these nets carry the events inverted.
set error_nets {}
set error_flops {}
for {set dest 0} {$dest < 4} {incr dest} {
  set flop [find_inst "u_regs.g_counter\\\[[expr {24 + $dest}]\\\].g_mapped.event_q\$_DFF_P_"]
  lappend error_flops $flop
  lappend error_nets [pin_net $flop QN]
}

# The counters' keep term, low while the core reset or a CLEAR holds them,
# meets each error event in the NAND that enables the counter's clock gate
# (event | reset | clear). Repair may have put an AND with an inverter
# behind it in the NAND's place. The keep term's source, inverted by the
# copies as needed, is the clear term that the flag takes.
proc drives_gate_enable {inst parity} {
  foreach load [loads [pin_net $inst Y]] {
    lassign $load iterm load_parity
    if {$load_parity == $parity && [string match ICG* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "ENA"} {
      return 1
    }
  }
  return 0
}

set clear_source ""
foreach net $error_nets {
  set found ""
  foreach load [loads $net] {
    lassign $load iterm parity
    set inst [$iterm getInst]
    if {$parity} continue
    set master [[$inst getMaster] getName]
    if {!([string match NAND2* $master] && [drives_gate_enable $inst 0])
        && !([string match AND2* $master] && [drives_gate_enable $inst 1])} continue
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    lassign [source_of [pin_net $inst $other]] root keep_parity
    set found [list $root [expr {$keep_parity ^ 1}]]
  }
  if {$found eq ""} {
    fail "no clock-gate enable found on [$net getName]"
  }
  if {$clear_source ne "" && $found ne $clear_source} {
    fail "the error events meet different keep terms ($clear_source, $found)"
  }
  set clear_source $found
}
lassign $clear_source keep_net clear_parity

# The keep term must come from the core reset's own synchronized flop and
# from no flop of the fabric reset.
set reset_flop [find_inst "reset_control\$_DFF_P_"]
set cone {}
set frontier [list $keep_net]
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set from [driver $net]
  if {$from eq "NULL"} continue
  set inst [$from getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend cone [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
if {[$reset_flop getName] ni $cone} {
  fail "the keep term [$keep_net getName] does not come from [$reset_flop getName]"
}
foreach name $cone {
  if {[string match *fabric* $name]} {
    fail "the keep term [$keep_net getName] depends on $name"
  }
}

# The STATUS select meets each status flag in one gate of the read-data
# multiplexer, in the same input group as the flag's output. Both inputs
# of such a group carry their signals with the same inversion, so the
# select's inversion follows from the flag's.
set flag_names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.(ingress_empty_q|queue_empty_q|board_empty_q|ticket_empty_q)} [$inst getName]]} {
    lappend flag_names [$inst getName]
  }
}
if {[llength $flag_names] != 13} {
  fail "[llength $flag_names] status flags found, 13 expected"
}
set common ""
foreach name $flag_names {
  set flag_net [pin_net [find_inst $name] QN]
  set candidates {}
  foreach load [loads $flag_net] {
    lassign $load iterm flag_parity
    set inst  [$iterm getInst]
    if {[regexp {^(SDF|DLL|ICG)} [[$inst getMaster] getName]]} continue
    set group [string index [[$iterm getMTerm] getName] 0]
    foreach other [$inst getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL" || $other eq $iterm} continue
      set pin [[$other getMTerm] getName]
      if {[string length $pin] > 1 && [string index $pin 0] ne $group} continue
      lassign [source_of [$other getNet]] root root_parity
      # QN inverts the flag once more
      dict set candidates [list [$root getName] [expr {$root_parity ^ $flag_parity ^ 1}]] 1
    }
  }
  if {$common eq ""} {
    set common [dict keys $candidates]
    continue
  }
  set kept {}
  foreach candidate $common {
    if {[dict exists $candidates $candidate]} {
      lappend kept $candidate
    }
  }
  set common $kept
}
if {[llength $common] != 1} {
  fail "the status flags share [llength $common] select nets ($common), one expected"
}
lassign [lindex $common 0] status_name select_parity
set status_net [$block findNet $status_name]

# Read data bit 17 as it enters its register
set rdata_flop [find_inst "u_bridge.held_rdata\\\[17\\\]\$_DFF_P_"]
set rdata_old  [pin_net $rdata_flop D]

# ============================================================================
# Spares
# ============================================================================

set used {}

proc spare_free {inst} {
  expr {[dict exists $::used [$inst getName]] == 0}
}

# A leaf is ungated when only buffers lie between it and the clock port.
proc ungated_leaf {net port} {
  set root [[$::block findBTerm $port] getNet]
  while {$net ne $root} {
    set from [driver $net]
    if {$from eq "NULL" || ![string match BUF* [[[$from getInst] getMaster] getName]]} {
      return 0
    }
    set net [pin_net [$from getInst] A]
  }
  return 1
}

proc nearest_spare {kind x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_c\\d+_$kind\$" [$inst getName]]} continue
    if {![spare_free $inst]} continue
    if {$kind eq "flop\[01\]" && ![ungated_leaf [pin_net $inst CLK] clk_core]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $inst
      set nearest $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind"
  }
  dict set ::used [$best getName] 1
  return $best
}

# The flag stands where its fixed pins meet: the four error events and the
# read data register.
set sum_x 0
set sum_y 0
foreach inst [concat $error_flops [list $rdata_flop]] {
  lassign [centre $inst] cx cy
  incr sum_x $cx
  incr sum_y $cy
}
set x [expr {$sum_x / 5}]
set y [expr {$sum_y / 5}]

set flag_flop [nearest_spare "flop\[01\]" $x $y]
if {![ungated_leaf [pin_net $flag_flop CLK] clk_core]} {
  fail "[$flag_flop getName] is not on an ungated clk_core leaf"
}
lassign [centre $flag_flop] x y
set pair_low   [nearest_spare "nand\[01\]" $x $y]
set pair_high  [nearest_spare "nand\[01\]" $x $y]
set none_gate  [nearest_spare "nor\[01\]" $x $y]
set next_gate  [nearest_spare oai $x $y]
set flag_gate  [nearest_spare "inv\[01\]" $x $y]

# The read-data term sits between the late read-data net and its register,
# far from the flag, whose own arrival is early.
lassign [centre $rdata_flop] x y
lassign [centre [[driver $rdata_old] getInst]] dx dy
set x [expr {($x + $dx) / 2}]
set y [expr {($y + $dy) / 2}]
set read_gate  [nearest_spare aoi $x $y]
set read_inv   [nearest_spare "inv\[01\]" $x $y]

# ============================================================================
# Edits
# ============================================================================

set changed {}

proc touch {net} {
  dict set ::changed [$net getName] $net
}

# Tie nets of a group are dont_touch, and so refuse a change of
# their pins until the flag is taken off.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name already exists"
  }
  odb::dbNet_create $::block $name
}

foreach inst [list $flag_flop $pair_low $pair_high $none_gate $next_gate $flag_gate $read_gate $read_inv] {
  $inst setDoNotTouch 0
}

set flag_n    [pin_net $flag_flop QN]
set flag      [new_net credit_flag]
set errors_01 [new_net credit_flag_errors_01]
set errors_23 [new_net credit_flag_errors_23]
set no_error  [new_net credit_flag_none]
set flag_next [new_net credit_flag_next]
set read_low  [new_net credit_flag_read_n]
set read_next [new_net credit_flag_read]

# flag next = ~clear & (flag | error 0 | error 1 | error 2 | error 3)
#           = ~((clear | ~flag) & (clear | no error))
reconnect $pair_low  A [lindex $error_nets 0]
reconnect $pair_low  B [lindex $error_nets 1]
reconnect $pair_low  Y $errors_01
reconnect $pair_high A [lindex $error_nets 2]
reconnect $pair_high B [lindex $error_nets 3]
reconnect $pair_high Y $errors_23
reconnect $none_gate A $errors_01
reconnect $none_gate B $errors_23
reconnect $none_gate Y $no_error

lassign [centre $next_gate] gx gy
set clear [nearest_copy $keep_net $clear_parity $gx $gy]
reconnect $next_gate A1 $clear
reconnect $next_gate A2 $flag_n
reconnect $next_gate B1 $clear
reconnect $next_gate B2 $no_error
reconnect $next_gate Y  $flag_next
reconnect $flag_flop D  $flag_next
reconnect $flag_gate A  $flag_n
reconnect $flag_gate Y  $flag

# read data 17 = old | (select & flag)
lassign [centre $read_gate] gx gy
reconnect $read_gate  A1 $rdata_old
reconnect $read_gate  A2 $rdata_old
reconnect $read_gate  B1 [nearest_copy $status_net $select_parity $gx $gy]
reconnect $read_gate  B2 $flag
reconnect $read_gate  Y  $read_low
reconnect $read_inv   A  $read_low
reconnect $read_inv   Y  $read_next
reconnect $rdata_flop D  $read_next

foreach inst [list $flag_flop $pair_low $pair_high $none_gate $next_gate $flag_gate $read_gate $read_inv] {
  $inst setDoNotTouch 1
}

# ============================================================================
# Lists and report
# ============================================================================

dict for {name net} $changed {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
    fail "clock net $name would be routed again"
  }
}

set output [file rootname $::env(FLOW_OUT)]
set file [open $output.nets w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
set file [open $output.spares w]
puts $file [join [lsort [dict keys $used]] "\n"]
close $file

# Register pairing for the equivalence job: cell, RTL register, output pin
# and polarity. The flag flop stores the flag itself on D and gives it on QN
# alone, so its output is the inverted register.
set file [open $output.pairs w]
puts $file "[$flag_flop getName] u_regs.credit_error_q QN inverted"
close $file

set report [open [stage_report metal_edit.rpt] w]
puts $report [format "%-22s %s" "flag flop" "[$flag_flop getName] ([[pin_net $flag_flop CLK] getName])"]
foreach {role inst} [list "error pairs" $pair_low "" $pair_high "no error" $none_gate \
                          "flag next" $next_gate "flag" $flag_gate "read data" $read_gate "" $read_inv] {
  lassign [centre $inst] cx cy
  puts $report [format "%-22s %-22s %8.2f %8.2f" $role [$inst getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
puts $report [format "%-22s %s" "error events" [join [lmap net $error_nets {$net getName}] " "]]
puts $report [format "%-22s %s" "clear term" "[$clear getName] (copy of [$keep_net getName])"]
puts $report [format "%-22s %s" "status select" "[$status_net getName], inverted $select_parity"]
puts $report [format "%-22s %s" "read data bit 17" [$rdata_old getName]]
puts $report [format "%-22s %d" "changed nets" [dict size $changed]]
close $report

save_stage
