# ----------------------------------------------------------------------------
# scan.mk
# Simulator command of the scan shift check
# ----------------------------------------------------------------------------

SCAN_SIM         ?= poppy
SCAN_SIM_VERSION := $(shell $(SCAN_SIM) --version 2>/dev/null | head -1)
SCAN_SIM_THREADS := 4

# The netlist runs in four states from an unknown start, with the cell
# models of the check and no timing.
# $(call SCAN_SIM_RUN,top,files,plusargs,log)
SCAN_SIM_RUN = $(SCAN_SIM) sim --top $(1) -nospecify --timescale 1ns/1ps \
               --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
               $(2) $(3) > $(4) 2>&1
