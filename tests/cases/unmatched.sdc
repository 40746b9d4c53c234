# ----------------------------------------------------------------------------
# unmatched.sdc
# Functional constraints with a port that does not exist
# ----------------------------------------------------------------------------

source constraints/func.sdc

# A budget on a port that the design lacks must fail the flow checks.
set_input_delay -clock clk_core -max 100 [get_ports qin9_valid]
