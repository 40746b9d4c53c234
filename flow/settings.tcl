# ----------------------------------------------------------------------------
# settings.tcl
# Kit files and settings of every flow stage
# ----------------------------------------------------------------------------

set design_top   fred
set flow_threads 8
set flow_sdc     constraints/func.sdc
set flow_modes   {func constraints/func.sdc scan constraints/scan.sdc}

# The resets are bounded by set_max_delay alone and the scan inputs are cut
# in the functional mode, so paths from them alone count as constrained.
set untimed_ports {rst_core_n rst_fabric_n scan_in*}

# ============================================================================
# Speed grade
# ============================================================================

# FLOW_GRADE names the grade, fred where it is not set. Its file in
# constraints/grades holds the clocks and budgets that the constraints read,
# and a grade other than fred has a file of its own settings in flow/levels,
# read at the end.
set flow_grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? $::env(FLOW_GRADE) : "fred"}]
set flow_root  [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_root constraints grades $flow_grade.tcl]

# ============================================================================
# Kit
# ============================================================================

# The flow scripts' home holds the kit's views; this machine keeps it in
# /opt/orfs/flow where FLOW_HOME is not set.
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# LVT carries the flops, SLVT the clock buffers and late paths.
set vt_flavours  {LVT SLVT}

proc kit_libraries {corner} {
  set files {}
  foreach flavour $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# The macro has one typical view, which serves every corner.
set macro_master fakeregfile_128x64
set macro_lib    $lib_dir/fakeregfile_128x64.lib
set macro_lef    $lef_dir/fakeregfile_128x64.lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set slow_libs    [kit_libraries SS]

set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Synthesis
# ============================================================================

# DFFHQx4 has no scan twin, and the scan flops, latches and extra clock gates
# are placed by the flow itself. Low-drive cells are barred as in the
# platform, for routability.
set synth_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  *x1p*_ASAP7*
  *xp*_ASAP7*
}
set synth_effort     medium
set slvt_share_limit 0.25

# ============================================================================
# Floorplan
# ============================================================================

set floorplan_script   flow/floorplan.tcl
set place_site         asap7sc7p5t
set core_utilization   0.52
set core_aspect        1.6
set core_margin        2.16

# Outline frozen with the RTL: core 218.862 x 136.890 um (sites x rows), 52%
# of the LEF area of the synthesized netlist with scan flops and taps
set frozen_outline     {4053 507}
set macro_halo         1.0
set pair_channel       8.0
set north_band         8.0
set board_gap          6.0
set channel_mouths     {}
set channel_density    0
set board_pin_strip    {0 0}
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set tap_share          0.0070

set signal_layers      M2-M7
set pin_layer_north    M5
set pin_layer_south    M5
set pin_layer_east     M4
set pin_layer_west     M4

# Targets of the floorplan check. The outline is held to the aspect or to
# frozen_outline, the macros to the staging row under the north edge (row)
# or to one destination band each (bands), and the port groups to their
# edges in the order listed, west to east or north to south. The ports of
# unit n of each prefix in pin_bands must lie within band n.
set outline_target     aspect
set macro_layout       row
set pin_edges {
  north  {qout0_* qout1_* qout2_* qout3_*}
  south  {qin0_* qin1_* qin2_* qin3_*}
  west   {tkt_*}
  east   {h* clk_* rst_* scan_*}
}
set pin_bands          {}

# ============================================================================
# Power grid
# ============================================================================

set supply_layers      {M8 M9}
set supply_pin_layer   M9

# The macro view draws about 7.7 mW a macro from its clock pins alone, so
# the core M5 straps, the M8 and M9 mesh and the macro straps stand two,
# four and two times as dense as in the first grid, to bring the static
# drop down.
# layer   width   spacing  pitch   offset
set grid_straps {
  M5      0.120   0.072    2.700   0.300
  M6      0.288   0.096    5.400   0.513
  M7      0.544   0.256    10.800  2.700
  M8      1.600   1.000    5.400   5.400
  M9      1.600   1.000    5.400   5.400
}
set macro_straps {
  M5      0.120   0.072    1.080   0.540
}

# Cut pitches that keep the stacked vias apart as the deck asks
set grid_cut_pitch {
  M6      M7      0.078
  M7      M8      0.078
  M8      M9      0.114
}

# ============================================================================
# Spares
# ============================================================================

# A grid of 20 um leaves every point within 20 um of a site, which keeps a
# group's spread and its legalization inside the 25 um reach.
set spare_site_script   flow/spare_sites.tcl
set spare_pitch         22.0
set spare_reach         21.0
set spare_channel_width 0.3
set spare_group_width   4.0
set spare_mouth_depth   2.0
set spare_clearance     1.0
set spare_beside        4.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains        16
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_lanes         4
set sync_first_stage   {*.stage1$*}

# ============================================================================
# Placement
# ============================================================================

set pnr_dont_use       $synth_dont_use
set place_density      0.60
set place_seed         1
set place_setup_margin 0.0

# ============================================================================
# Timing scenes
# ============================================================================

# From the clock tree on, every stage times both modes at the slow and the
# fast corner; the macro's typical view serves both corners.
set timing_corners     {ss SS ff FF}

# After the tree, port delays with a reference pin are timed by the router
# as it reads them (pin), or at the sign-off's arrival of the register
# (signoff).
set port_reference     pin

# fred_fast counts the macros' clock pins among the registers whose mean
# arrival picks the reference, as it was released.
set port_reference_macros 1

# ============================================================================
# Clock tree
# ============================================================================

# Ports switch through a buffer of their own, which the electrical check asks.
set port_buffer        BUFx4_ASAP7_75t_L

# The tree is built of SLVT buffers, which keep the insertion of clk_core
# under 300 ps where LVT ones reach 330 ps.
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_wire_layer   M5

# A limit of 20 ps makes the tree builder even out its branches, which
# halves the spread of the func port registers about the mean arrival that
# every port budget counts from. It costs about 600 clock buffers and 11 ps
# of mean insertion.
set clock_max_skew     20
set clock_max_slew     70
set macro_clock_pins   {wclk rclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_lead   3
set tree_delay_buffer  BUFx4_ASAP7_75t_L
set balance_margin     10

set tree_setup_margin  10
set tree_hold_margin   5
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ============================================================================
# Routing
# ============================================================================

set route_adjustment {
  M2      0.30
  M3      0.20
  M4      0.20
  M5      0.10
  M6      0.10
  M7      0.10
}
set route_setup_margin 5
set route_hold_margin  10
set route_time_limit   1500

# ============================================================================
# Finish
# ============================================================================

set filler_masters     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_layer_tech     $platform_dir/KLayout/asap7.lyt
set gds_allow_empty    {fakeregfile_.*}

# ============================================================================
# Level and trials
# ============================================================================

if {$flow_grade ne "fred"} {
  source [file join $flow_root flow levels $flow_grade.tcl]
}

# A trial run names a file of changed settings in FLOW_TRIAL, kept in its own
# build folder.
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
