# ----------------------------------------------------------------------------
# analysis.mk
# Route analyses of the tall outline
# ----------------------------------------------------------------------------

TALL_DIR             := build/tall
CROSSINGS_DB         ?= $(TALL_DIR)/layout/8_global_route.odb
CROSSINGS_FORM       ?= bands
CROSSINGS_GRADE      ?= fred_tall
CROSSINGS_REPORT     ?= $(TALL_DIR)/reports/crossings.rpt
CROSSINGS_MAP        ?= $(TALL_DIR)/reports/crossings_map.tsv
CROSSINGS_LOG        ?= $(TALL_DIR)/logs/crossings.log
CROSSINGS_THREADS    := 4
CROSSINGS_FAULTS     := $(TALL_DIR)/fault
CROSSINGS_FRED_DB    ?= build/flow/layout/8_global_route.odb
CROSSINGS_FRED_MAP   ?= $(TALL_DIR)/reports/crossings_fred_map.tsv

# The router's congestion report lies in the reports folder beside the
# database's layout folder, where the stage wrote one.
CROSSINGS_CONGESTION ?= $(wildcard $(dir $(CROSSINGS_DB))../reports/global_route_congestion.rpt)

CONGESTION_MAP_SCALE := 2

.PHONY: tall-crossings tall-crossings-fault tall-congestion-map tall-congestion-map-fred tall-row-crossings \
        tall-margin

# ============================================================================
# Crossings
# ============================================================================

# The database is read where it lies and never made here, so that the
# layout of another build can be named.
tall-crossings:
	@test -s $(CROSSINGS_DB) || { echo "crossings: database $(CROSSINGS_DB) is missing or empty"; exit 1; }
	@mkdir -p $(dir $(CROSSINGS_REPORT)) $(dir $(CROSSINGS_LOG))
	$(call run_layout,flow/tall/crossings.tcl,$(CROSSINGS_DB),,$(CROSSINGS_LOG),FLOW_GRADE=$(CROSSINGS_GRADE) \
	  CROSSINGS_THREADS=$(CROSSINGS_THREADS) CROSSINGS_FORM=$(CROSSINGS_FORM) CROSSINGS_REPORT=$(CROSSINGS_REPORT) \
	  CROSSINGS_MAP=$(CROSSINGS_MAP) CROSSINGS_CONGESTION=$(CROSSINGS_CONGESTION))
	@tail -n 1 $(CROSSINGS_LOG)

# The count must stop on the tall layout less one staging macro and on
# fred's layout, which has one staging row and no bands, each for its own
# reason.
tall-crossings-fault:
	@test -s $(CROSSINGS_DB) || { echo "crossings: database $(CROSSINGS_DB) is missing or empty"; exit 1; }
	@test -s $(CROSSINGS_FRED_DB) || { echo "crossings: fred's database $(CROSSINGS_FRED_DB) is missing or empty"; exit 1; }
	@mkdir -p $(CROSSINGS_FAULTS) $(TALL_DIR)/logs
	$(call run_layout,tests/cases/crossing_faults.tcl,$(CROSSINGS_DB),$(CROSSINGS_FAULTS)/crossings.odb,$(TALL_DIR)/logs/crossing_faults.log)
	@status=0; \
	for case in macro:$(CROSSINGS_FAULTS)/crossings.odb:"15 staging macros" \
	            fred:$(CROSSINGS_FRED_DB):"stands in band"; do \
	  name=$${case%%:*}; rest=$${case#*:}; database=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(CROSSINGS_FAULTS)/crossings_$$name.log; \
	  if $(MAKE) --no-print-directory tall-crossings CROSSINGS_DB=$$database CROSSINGS_CONGESTION= \
	       CROSSINGS_REPORT=$(CROSSINGS_FAULTS)/crossings_$$name.rpt CROSSINGS_MAP= CROSSINGS_LOG=$$log > /dev/null 2>&1; then \
	    echo "crossings passed the $$name case"; status=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "crossings failed the $$name case, but not on \"$$expected\":"; tail -n 2 $$log; status=1; \
	  else \
	    echo "crossings failed the $$name case, as it must: $$(grep -o 'crossings: .*' $$log | tail -n 1)"; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Congestion pictures
# ============================================================================

# $(call congestion_picture,map,image,layers)
define congestion_picture
	python3 flow/tall/congestion_map.py $(1) $(2) --scale $(CONGESTION_MAP_SCALE) $(if $(3),--layers $(3))
endef

# Pictures of the tall layout's map, all layers and M6 alone
tall-congestion-map:
	@test -s $(CROSSINGS_MAP) || { echo "congestion map: $(CROSSINGS_MAP) is missing or empty (make tall-crossings)"; exit 1; }
	$(call congestion_picture,$(CROSSINGS_MAP),doc/images/tall_gr_congestion.png)
	$(call congestion_picture,$(CROSSINGS_MAP),doc/images/tall_gr_m6.png,M6)

# Picture of fred's map, from the count in the form of one row
tall-congestion-map-fred:
	@test -s $(CROSSINGS_FRED_MAP) || { echo "congestion map: $(CROSSINGS_FRED_MAP) is missing or empty"; exit 1; }
	$(call congestion_picture,$(CROSSINGS_FRED_MAP),doc/images/tall_gr_fred_congestion.png)

# ============================================================================
# Release figures
# ============================================================================

# The counts of both levels at global route for the release notes: the tall
# rows band by band and fred's single row, into the tall build's reports.
CROSSINGS_FRED_REPORT := $(TALL_DIR)/reports/crossings_fred.rpt

tall-row-crossings:
	$(MAKE) --no-print-directory tall-crossings CROSSINGS_DB=$(TALL_DIR)/layout/8_global_route.odb
	$(MAKE) --no-print-directory tall-crossings CROSSINGS_DB=$(CROSSINGS_FRED_DB) CROSSINGS_FORM=row CROSSINGS_GRADE=fred \
	  CROSSINGS_REPORT=$(CROSSINGS_FRED_REPORT) CROSSINGS_MAP=$(CROSSINGS_FRED_MAP) \
	  CROSSINGS_LOG=$(TALL_DIR)/logs/crossings_fred.log

# Setup endpoints by structure of both routed layouts, each timed on the SS
# parasitics of its own sign-off. The sign-offs must have run, since the
# histograms read their extraction and never make it.
TALL_MARGIN_DIR := $(TALL_DIR)/margin

tall-margin:
	$(MAKE) --no-print-directory margin-base MARGIN_DB= MARGIN_DEF=build/flow/final/$(TOP).def \
	  MARGIN_SPEF=build/signoff-full/parasitics/SS.spef MARGIN_BASE=fred MARGIN_DIR=$(TALL_MARGIN_DIR)
	$(MAKE) --no-print-directory margin-grade MARGIN_DB= MARGIN_DEF=$(TALL_DIR)/final/$(TOP).def \
	  MARGIN_SPEF=build/signoff-tall/parasitics/SS.spef MARGIN_GRADE=fred_tall MARGIN_DIR=$(TALL_MARGIN_DIR)
