# ----------------------------------------------------------------------------
# margin.mk
# Endpoint slack histograms of a level
# ----------------------------------------------------------------------------

MARGIN_THREADS := 4
MARGIN_CORNER  := ss
MARGIN_CEILING := 180
MARGIN_DIR     ?= build/margin
MARGIN_DEF     ?= $(FINAL_DIR)/$(TOP).def
MARGIN_SPEF    ?= $(SIGNOFF_DIR)/parasitics/SS.spef
MARGIN_DB      ?=
MARGIN_WIRES   ?= -global_routing
MARGIN_IDEAL   ?= 0
MARGIN_BASE    ?= fred
MARGIN_GRADE   ?= fred_fast
MARGIN_LOGS    := $(MARGIN_DIR)/logs

.PHONY: margin margin-base margin-grade

# ============================================================================
# Histograms
# ============================================================================

# A routed layout is read as DEF with parasitics, or a stage before routing
# as its database (MARGIN_DB) with the estimate of MARGIN_WIRES. The inputs
# are read where they lie and are never made here, so a layout of another
# build can be named without make touching it.
MARGIN_INPUTS := $(if $(MARGIN_DB),$(MARGIN_DB),$(MARGIN_DEF) $(MARGIN_SPEF))

define margin_inputs
	@for file in $(MARGIN_INPUTS); do \
	  test -s $$file || { echo "margin input $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(MARGIN_LOGS)
endef

# $(call margin_run,name,grade): mode func under the constraints of a grade
define margin_run
	$(call run_layout,flow/margin_histogram.tcl,,,$(MARGIN_LOGS)/$(1).log,FLOW_GRADE=$(2) MARGIN_THREADS=$(MARGIN_THREADS) \
	  MARGIN_CORNER=$(MARGIN_CORNER) MARGIN_CEILING=$(MARGIN_CEILING) MARGIN_DEF=$(MARGIN_DEF) \
	  MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_DB=$(MARGIN_DB) MARGIN_WIRES=$(MARGIN_WIRES) MARGIN_IDEAL=$(MARGIN_IDEAL) \
	  MARGIN_SDC=constraints/func.sdc MARGIN_REPORT=$(MARGIN_DIR)/$(1).rpt MARGIN_ENDS=$(MARGIN_DIR)/$(1)_ends.tsv)
	@tail -n 1 $(MARGIN_LOGS)/$(1).log
endef

margin: margin-base margin-grade

margin-base:
	$(call margin_inputs)
	$(call margin_run,margin_base,$(MARGIN_BASE))

margin-grade:
	$(call margin_inputs)
	$(call margin_run,margin_grade,$(MARGIN_GRADE))
