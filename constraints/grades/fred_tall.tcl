# ----------------------------------------------------------------------------
# fred_tall.tcl
# Clocks and budgets of the tall outline
# ----------------------------------------------------------------------------

# The tall outline is laid out at the 1.125 GHz grade, so its clocks and
# port budgets are those of fred.
source [file join [file dirname [info script]] fred.tcl]
