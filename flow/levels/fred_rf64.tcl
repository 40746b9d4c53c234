# ----------------------------------------------------------------------------
# fred_rf64.tcl
# Flow settings of the derivative built from 64-word register files
# ----------------------------------------------------------------------------

# Read at the end of flow/settings.tcl when FLOW_GRADE is fred_rf64. Every
# setting not named here is that of fred.

# ============================================================================
# Run
# ============================================================================

set flow_threads 8

# ============================================================================
# Memory
# ============================================================================

# Each staging memory is two 64x64 macros, one for each source of its pair,
# and each scoreboard one; the view is the kit's, typical only.
set macro_master fakeregfile_64x64
set macro_lib    $lib_dir/fakeregfile_64x64.lib
set macro_lef    $lef_dir/fakeregfile_64x64.lef
set macro_count  36

# ============================================================================
# Floorplan
# ============================================================================

set floorplan_script   flow/rf64/floorplan.tcl

# Core 239.328 x 149.580 um, frozen from the LEF areas of the synthesized
# netlist with scan flops and taps at 52% and 1.6:1
set frozen_outline     {4432 554}
set outline_target     frozen

# Staging columns of two macros, one halo apart, under the egress band
set macro_layout       columns
set column_gap         1.0

# ============================================================================
# Timing scenes
# ============================================================================

# The port budgets count from the register that the sign-off picks, at its
# late arrival at SS for setup and its early one at FF for hold, chosen
# among the registers alone without the macros' clock pins. The router's
# own reading (pin) took the reference's early arrival for output setup,
# less only the reconvergence credit of the clock path that it shares with
# the launching register, and read the egress outputs up to 48 ps under the
# sign-off (run record rf64-port-slack).
set port_reference        signoff
set port_reference_macros 0

# ============================================================================
# Spares
# ============================================================================

set spare_site_script  flow/rf64/spare_sites.tcl

# ============================================================================
# Floorplan check
# ============================================================================

# Die of the frozen outline, 243.648 x 153.900 um, so that one row more
# fails the check
set die_area_limit     37497.43
