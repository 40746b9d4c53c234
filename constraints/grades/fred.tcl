# ----------------------------------------------------------------------------
# fred.tcl
# Clocks and budgets of the 1.125 GHz grade
# ----------------------------------------------------------------------------

# Times in ps. The constraints of both modes read these values, and so do
# the flow settings and the level's design file.

# ============================================================================
# Clocks, mode func
# ============================================================================

set grade_core_period               889
set grade_core_setup_uncertainty    26.7
set grade_fabric_period             1667
set grade_fabric_setup_uncertainty  50.0
set grade_hold_uncertainty          8.0

# ============================================================================
# Port budgets, mode func
# ============================================================================

set grade_ingress_input             360
set grade_ingress_output            400
set grade_ticket_input              400
set grade_ticket_output             400
set grade_egress_input              580
set grade_egress_output             580
set grade_ahb_input                 830
set grade_ahb_output                830

# ============================================================================
# Bounds
# ============================================================================

# Clock-domain crossings and reset pins are bounded to one core period.
set grade_crossing_bound            889
set grade_reset_bound               889
