# ----------------------------------------------------------------------------
# sim.mk
# Simulator commands of the testbench
# ----------------------------------------------------------------------------

# ============================================================================
# Two-state simulation
# ============================================================================

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY

# $(call SIM_2STATE_BUILD,top,file list,build folder)
SIM_2STATE_BUILD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(3) -o $(1) -f $(2)

# ============================================================================
# Four-state simulation
# ============================================================================

POPPY       ?= poppy
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null | head -1)

# $(call SIM_4STATE,top,file list,seed,plusargs)
SIM_4STATE = $(POPPY) sim --top $(1) --seed $(3) -f $(2) $(4)

# The named module runs in two states from a random start, the rest in four
# $(call SIM_RANDOM_START,top,file list,seed,module,plusargs)
SIM_RANDOM_START = $(POPPY) sim --top $(1) --seed $(3) --two-state=random:$(3) \
                   --two-state-module $(4) -f $(2) $(5)
