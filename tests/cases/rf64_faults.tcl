# ----------------------------------------------------------------------------
# rf64_faults.tcl
# One broken copy of the placed layout of fred_rf64
# ----------------------------------------------------------------------------

# RF64_FAULT names the edit. The floorplan check must fail on the copy and
# name the fault.

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ ""} $name }

proc find_macro {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "rf64 faults: no macro $name"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

switch $::env(RF64_FAULT) {
  missing {
    # A staging macro of destination 2 taken out
    odb::dbInst_destroy [find_macro {g_dest[2].u_stage.u_ram_p1_hi.g_pair.u_macro_s1}]
  }
  master {
    # A 128-word macro put in place of a 64-word one, under the same name
    read_lef $lef_dir/fakeregfile_128x64.lef
    set wide [$db findMaster fakeregfile_128x64]
    if {$wide eq "NULL"} {
      error "rf64 faults: no master fakeregfile_128x64 after reading its LEF"
    }
    set old [find_macro {g_dest[1].u_stage.u_ram_p0_lo.g_pair.u_macro_s0}]
    set name [$old getName]
    set orient [$old getOrient]
    lassign [$old getLocation] x y
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $wide $name]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus FIRM
  }
  column {
    # The odd source's macro of a staging column moved 2 um south and one
    # site east, off the even one's x and column gap
    set inst [find_macro {g_dest[3].u_stage.u_ram_p0_hi.g_pair.u_macro_s1}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site_width}] [expr {$y - round(2.0 * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  edge {
    # An ingress pin moved from the south to the north edge
    place_pin -pin_name {qin0_data[5]} -layer $pin_layer_north \
      -location [list 60.0 [expr {[microns [$die yMax]] - 0.2}]] -pin_size {0.024 0.4}
  }
  outline {
    # The die one row taller than the frozen outline, which also takes it
    # over the area limit
    set taller [odb::Rect]
    $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]
    $block setDieArea $taller
  }
  middle {
    # The mid-height group of every pair channel lifted by 111 rows into the
    # north band, as if the site script had left it out. A group is moved
    # rather than deleted, so that the scan chains through its flops hold.
    set channels {}
    foreach inst [$block getInsts] {
      if {![regexp {g_dest\[(\d)\]\.u_stage\.u_ram_p(\d)_lo\..*u_macro_s0$} [plain [$inst getName]] -> dest pair]} continue
      set upper [$inst getBBox]
      set lower [[find_macro "g_dest\[$dest\].u_stage.u_ram_p${pair}_lo.g_pair.u_macro_s1"] getBBox]
      set partner [[find_macro "g_dest\[$dest\].u_stage.u_ram_p${pair}_hi.g_pair.u_macro_s0"] getBBox]
      set middle [expr {([$lower yMin] + [$upper yMax]) / 2}]
      set span [expr {([$upper yMax] - [$lower yMin]) / 4}]
      lappend channels [list [$upper xMax] [expr {$middle - $span}] [$partner xMin] [expr {$middle + $span}]]
    }

    set groups {}
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_c\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
      }
    }
    set lifted {}
    dict for {group members} $groups {
      set box [[lindex $members 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach channel $channels {
        lassign $channel lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          lappend lifted $group
          foreach member $members {
            lassign [$member getLocation] member_x member_y
            $member setLocation $member_x [expr {$member_y + 111 * $row_height}]
          }
          break
        }
      }
    }
    if {[llength $lifted] != [llength $channels] || [llength $channels] != 8} {
      error "rf64 faults: [llength $lifted] mid-height groups ([join $lifted {, }]) in [llength $channels] pair channels, 8 expected"
    }
    puts "lifted [join $lifted {, }]"
  }
  default {
    error "rf64 faults: RF64_FAULT is '$::env(RF64_FAULT)', not missing, master, column, edge, outline or middle"
  }
}

write_db $::env(FLOW_OUT)
