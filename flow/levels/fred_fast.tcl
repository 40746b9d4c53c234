# ----------------------------------------------------------------------------
# fred_fast.tcl
# Flow settings of the 1.25 GHz level
# ----------------------------------------------------------------------------

# Read at the end of flow/settings.tcl when FLOW_GRADE is fred_fast. Every
# setting not named here is that of fred.

# ============================================================================
# Run
# ============================================================================

# The level is built beside the sign-off runs of the other levels.
set flow_threads 4

# ============================================================================
# Synthesis
# ============================================================================

set synth_effort high

# ============================================================================
# Floorplan
# ============================================================================

# The outline, pins and macros are those of fred, so the utilization at
# floorplan is an outcome, held to a ceiling instead of fred's 52%.
set utilization_ceiling 0.55

# ============================================================================
# Timing scenes
# ============================================================================

# Closure is judged on the port paths as the sign-off reads them.
set port_reference     signoff
