# ----------------------------------------------------------------------------
# signoff.mk
# Sign-off runs of the function checks
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 5

# The kit's views, where the flow scripts find them when FLOW_HOME is unset
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME
MACRO_VIEW    := build/views/fakeregfile_128x64.lib

.PHONY: function

# Macro view that the sign-off reads, rebuilt when the kit's view or the
# script changes
$(MACRO_VIEW): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib signoff/macro_power_view.tcl
	tclsh signoff/macro_power_view.tcl $< $@

signoff-inputs signoff-fred signoff-fred_eco signoff-fred_metal signoff-fred_fast signoff-timing $(STAMP_DIR)/early.ok: $(MACRO_VIEW)

# Lock, bench, coverage and mutants need only the sources, so CI runs them on
# every landing; the layout checks run in make signoff.
function: $(MACRO_VIEW)
	@mkdir -p build
	signoff run signoff/fred.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff-function > build/signoff-function.log 2>&1 \
	  || { tail -30 build/signoff-function.log; exit 1; }
	@tail -12 build/signoff-function.log

# The same checks of fred_eco, on the patched copy of the sources
.PHONY: function-eco

function-eco: $(MACRO_VIEW) eco-sources
	@mkdir -p build
	signoff run signoff/fred_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff-function-eco > build/signoff-function-eco.log 2>&1 \
	  || { tail -30 build/signoff-function-eco.log; exit 1; }
	@tail -12 build/signoff-function-eco.log
