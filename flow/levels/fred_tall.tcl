# ----------------------------------------------------------------------------
# fred_tall.tcl
# Flow settings of the tall outline
# ----------------------------------------------------------------------------

# Read at the end of flow/settings.tcl when FLOW_GRADE is fred_tall. Every
# setting not named here is that of fred.

# ============================================================================
# Run
# ============================================================================

set flow_threads 8

# ============================================================================
# Floorplan
# ============================================================================

set floorplan_script   flow/tall/floorplan.tcl

# Core 136.890 x 218.700 um. The row count is cut, not rounded, since 811
# rows would give a die over the area limit.
set frozen_outline     {2535 810}

# Four destination bands from south (0) to north (3). From west to east a
# band holds ingress and crossbar, the staging row of two pairs, the release
# region with the scoreboard macro, and the egress registers.
set band_count         4
set staging_west       49.5
set pair_spacing       3.0
set egress_band        8.0
set board_egress_gap   2.0

# Long edges take the ingress and egress pins on M4, the short ones the
# ticket, control, clock and scan pins on M5.
set pin_layer_north    M5
set pin_layer_south    M5
set pin_layer_east     M4
set pin_layer_west     M4

# Floorplan check. Pins along the vertical edges are listed north to south.
# The north ports are one group, since the floorplan interleaves the AHB
# inputs and outputs with the clock and reset pins.
set outline_target     frozen
set macro_layout       bands
set pin_edges {
  west   {qin3_* qin2_* qin1_* qin0_*}
  east   {qout3_* qout2_* qout1_* qout0_*}
  south  {tkt_*}
  north  {{h* clk_* rst_* scan_*}}
}
set pin_bands          {qin qout}

# ============================================================================
# Spares
# ============================================================================

set spare_site_script  flow/tall/spare_sites.tcl

# ============================================================================
# Timing scenes
# ============================================================================

set port_reference     signoff

# The reference register is chosen among the registers alone, without the
# macros' clock pins, as the sign-off chooses it.
set port_reference_macros 0
