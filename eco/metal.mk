# ----------------------------------------------------------------------------
# metal.mk
# Credit error flag of fred_metal on the fred_eco sources
# ----------------------------------------------------------------------------

METAL_BUILD  := build/metal
METAL_SRC    := $(METAL_BUILD)/src
METAL_SYNTH  := $(METAL_BUILD)/synth
METAL_LOGS   := $(METAL_BUILD)/logs
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_FINAL  := $(METAL_BUILD)/final

.PHONY: metal-sources metal-synth function-metal early-metal

# ============================================================================
# Patched sources
# ============================================================================

# The level's own patches go on top of those of fred_eco, in this order.
METAL_PATCHES := $(ECO_PATCHES) eco/metal_rtl.patch eco/metal_bench.patch

metal-sources: $(METAL_SRC)/patched.sha

$(METAL_SRC)/patched.sha: FORCE
	@mkdir -p $(METAL_SRC)
	@{ sha256sum $(METAL_PATCHES) $(ECO_COPIED); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model; \
	  mkdir -p $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model/macros $(METAL_SRC)/model/cells; \
	  for file in $(ECO_COPIED); do cp $$file $(METAL_SRC)/$$file; done; \
	  for patch in $(METAL_PATCHES); do \
	    patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; echo "patched sources in $(METAL_SRC)"; fi

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

METAL_RTL = $(METAL_SRC)/rtl/fred_pkg.sv $(filter-out $(METAL_SRC)/rtl/fred_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

metal-synth: $(METAL_SYNTH)/$(TOP).v $(METAL_SYNTH)/ref.v

$(METAL_BUILD)/stamps/synth.sha: $(METAL_SRC)/patched.sha FORCE
	$(call input_hash,$(METAL_RTL) $(SDC_FILES) $(SYNTHESIS_FILES) $(FLOW_BASE),$(SYNTHESIS_VERSION) $(notdir $(METAL_RTL)))

$(METAL_SYNTH)/$(TOP).v: RTL_FILES = $(METAL_RTL)
$(METAL_SYNTH)/$(TOP).v: $(METAL_BUILD)/stamps/synth.sha
	@mkdir -p $(METAL_SYNTH) $(METAL_LOGS)
	rm -rf $(METAL_SYNTH)/stages
	$(call run_synthesis,$(METAL_SYNTH),$(METAL_LOGS)/synth.log)
	@cat $(METAL_SYNTH)/cell_count.rpt

$(METAL_SYNTH)/ref.v: RTL_FILES = $(METAL_RTL)
$(METAL_SYNTH)/ref.v: $(METAL_BUILD)/stamps/synth.sha
	@mkdir -p $(METAL_SYNTH) $(METAL_LOGS)
	$(call run_reference,$@,$(METAL_LOGS)/reference.log)

# ============================================================================
# Function checks
# ============================================================================

# Lock, bench, coverage and mutants of fred_metal, on the patched copy
function-metal: $(MACRO_VIEW) metal-sources
	@mkdir -p build
	signoff run signoff/fred_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff-function-metal > build/signoff-function-metal.log 2>&1 \
	  || { tail -30 build/signoff-function-metal.log; exit 1; }
	@tail -12 build/signoff-function-metal.log

# ============================================================================
# Early sign-off
# ============================================================================

# fred_metal is not placed in CI, so its early sign-off reads the synthesized
# netlist of the patched RTL.
early-metal: $(METAL_BUILD)/stamps/early.ok

$(METAL_BUILD)/stamps/early.sha: $(METAL_SYNTH)/$(TOP).v FORCE
	$(call input_hash,$(METAL_SYNTH)/$(TOP).v $(SDC_FILES) signoff/fred_metal.toml signoff/fred_metal.limits.toml eco/metal_design.json $(wildcard signoff/pending),$(shell signoff --version 2>/dev/null))

$(METAL_BUILD)/stamps/early.ok: $(METAL_BUILD)/stamps/early.sha $(MACRO_VIEW)
	rm -f $@
	signoff run signoff/fred_metal.toml -j $(THREADS) --early $(METAL_SYNTH)/$(TOP).v --out $(METAL_BUILD)/early \
	  > $(METAL_LOGS)/early.log 2>&1 || { tail -30 $(METAL_LOGS)/early.log; exit 1; }
	@tail -3 $(METAL_LOGS)/early.log
	cp $< $@
