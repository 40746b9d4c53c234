# ----------------------------------------------------------------------------
# spare_faults.tcl
# Broken spare groups in a copy of the placed layout
# ----------------------------------------------------------------------------

# Each edit breaks one rule of the spare groups, and the floorplan check must
# name each kind of fault.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set core  [$block getCoreArea]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d\d)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] < 2} {
  error "spare faults: the layout holds [dict size $groups] clk_core spare groups"
}

# Members of a dont_touch cell cannot be connected, so the flag is lifted
# for each edit and set again.
proc reconnect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  $inst setDoNotTouch 1
}

# Groups of the west quarter moved half the core east
set west   [expr {[$core xMin] + [$core dx] / 4}]
set shift  [expr {[$core dx] / 2}]
set moved  0
set kept   {}
dict for {group members} $groups {
  set box [[lindex $members 0] getBBox]
  if {[$box xMin] < $west} {
    foreach inst $members {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
    }
    incr moved
  } else {
    lappend kept $group
  }
}
if {$moved == 0 || [llength $kept] == 0} {
  error "spare faults: $moved groups in the west quarter, [llength $kept] elsewhere"
}
set group [lindex $kept 0]

# A spare gate's output takes a load of a working net
set spare [$block findInst ${group}_nand0]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match NAND2* [[$inst getMaster] getName]]} continue
  set load [$inst findITerm A]
  if {[$load getNet] ne "NULL"} break
}
set output [[$spare findITerm Y] getNet]
if {$output eq "NULL"} {
  set output [odb::dbNet_create $block ${group}_nand0_y]
  reconnect $spare Y $output
}
$load disconnect
$load connect $output

# A spare input left open
reconnect [$block findInst ${group}_nor1] B NULL

# flop0 with D tied low, the untimed endpoint that the scan enable avoids
reconnect [$block findInst ${group}_flop0] D [$block findNet ${group}_lo]

# A spare that repair may resize or remove
[$block findInst ${group}_buf] setDoNotTouch 0

write_db $::env(FLOW_OUT)
