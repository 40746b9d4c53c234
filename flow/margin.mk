# ----------------------------------------------------------------------------
# margin.mk
# Endpoint slack histograms of a routed level
# ----------------------------------------------------------------------------

MARGIN_THREADS := 4
MARGIN_CORNER  := ss
MARGIN_CEILING := 180
MARGIN_DIR     ?= build/margin
MARGIN_DEF     ?= $(FINAL_DIR)/$(TOP).def
MARGIN_SPEF    ?= $(SIGNOFF_DIR)/parasitics/SS.spef
MARGIN_BASE    ?= signoff/fred.limits.toml
MARGIN_GRADE   ?= signoff/fred_fast.limits.toml
MARGIN_LOGS    := $(MARGIN_DIR)/logs
PYTHON         ?= python3

.PHONY: margin margin-base margin-grade margin-sdc-fault

# ============================================================================
# Histograms
# ============================================================================

# The layout and its parasitics are read where they lie and are never made
# here, so a layout of another build can be named without make touching it.
define margin_inputs
	@for file in $(MARGIN_DEF) $(MARGIN_SPEF) $(1); do \
	  test -s $$file || { echo "margin input $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(MARGIN_LOGS)
endef

# $(call margin_run,name,sdc)
define margin_run
	$(call run_layout,flow/margin_histogram.tcl,,,$(MARGIN_LOGS)/$(1).log,MARGIN_THREADS=$(MARGIN_THREADS) \
	  MARGIN_CORNER=$(MARGIN_CORNER) MARGIN_CEILING=$(MARGIN_CEILING) MARGIN_DEF=$(MARGIN_DEF) \
	  MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_SDC=$(2) MARGIN_REPORT=$(MARGIN_DIR)/$(1).rpt \
	  MARGIN_ENDS=$(MARGIN_DIR)/$(1)_ends.tsv)
	@tail -n 1 $(MARGIN_LOGS)/$(1).log
endef

margin: margin-base margin-grade

margin-base:
	$(call margin_inputs,constraints/func.sdc)
	$(call margin_run,margin_base,constraints/func.sdc)

# The grade's constraints are the func mode moved from the base level's
# limits to the grade's, written beside the reports.
margin-grade:
	$(call margin_inputs,constraints/func.sdc $(MARGIN_BASE) $(MARGIN_GRADE))
	$(PYTHON) flow/margin_sdc.py --sdc constraints/func.sdc --base $(MARGIN_BASE) --grade $(MARGIN_GRADE) \
	  --output $(MARGIN_DIR)/grade_func.sdc > $(MARGIN_LOGS)/grade_sdc.log
	@tail -n 1 $(MARGIN_LOGS)/grade_sdc.log
	$(call margin_run,margin_grade,$(MARGIN_DIR)/grade_func.sdc)

# ============================================================================
# Fault cases
# ============================================================================

# Each broken copy of the constraints must stop the move: a clock that is
# missing, ports that no limit names, a budget that has left its limit, a
# value of the old period in a command the script does not rewrite, and a
# sourced SDC that would pass unchanged.
MARGIN_FAULT := $(MARGIN_DIR)/fault

margin-sdc-fault:
	@mkdir -p $(MARGIN_FAULT)
	sed '/create_clock -name clk_core/d' constraints/func.sdc > $(MARGIN_FAULT)/clock.sdc
	sed 's/{tkt_valid tkt_data\[\*\]}/{ticket_valid ticket_data[*]}/' constraints/func.sdc > $(MARGIN_FAULT)/ports.sdc
	sed 's/-max 580 $$egress_outputs/-max 560 $$egress_outputs/' constraints/func.sdc > $(MARGIN_FAULT)/budget.sdc
	{ cat constraints/func.sdc; echo 'set_clock_latency 889 [get_ports clk_core]'; } > $(MARGIN_FAULT)/period.sdc
	cp tests/cases/unmatched.sdc $(MARGIN_FAULT)/sourced.sdc
	@for case in clock ports budget period sourced; do \
	  cmp -s constraints/func.sdc $(MARGIN_FAULT)/$$case.sdc && { echo "fault case $$case left the constraints whole"; exit 1; }; \
	  if $(PYTHON) flow/margin_sdc.py --sdc $(MARGIN_FAULT)/$$case.sdc --base $(MARGIN_BASE) --grade $(MARGIN_GRADE) \
	      --output $(MARGIN_FAULT)/$$case.out > /dev/null 2> $(MARGIN_FAULT)/$$case.err; then \
	    echo "constraint move passed the $$case fault"; exit 1; \
	  fi; \
	  echo "$$case: $$(cat $(MARGIN_FAULT)/$$case.err)"; \
	done
	@echo "constraint move failed on every broken copy, as it must"
