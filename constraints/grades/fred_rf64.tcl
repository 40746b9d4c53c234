# ----------------------------------------------------------------------------
# fred_rf64.tcl
# Clocks and budgets of the derivative built from 64-word register files
# ----------------------------------------------------------------------------

# The derivative runs at the 1.125 GHz grade, so its clocks and port budgets
# are those of fred.
source [file join [file dirname [info script]] fred.tcl]
