# ----------------------------------------------------------------------------
# activity.mk
# Memory macro enables on the sustained workload
# ----------------------------------------------------------------------------

ACTIVITY_SRC    := checks/activity
ACTIVITY_DIR    := build/activity
ACTIVITY_LEVELS := fred fred_rf64
ACTIVITY_RUN    := test=workload
PYTHON          ?= python3

# Quads of the sustained workload, which set the bench's window
ACTIVITY_QUADS  := 131072

.PHONY: macro-activity macro-activity-fault

ifeq ($(strip $(TB_SOURCES) $(TB_RUNS)),)
$(error activity.mk: include tb/tb.mk before it)
endif
ifeq ($(filter $(ACTIVITY_RUN),$(TB_RUNS)),)
$(error activity.mk: $(ACTIVITY_RUN) is not a run of the bench)
endif

# ============================================================================
# File lists
# ============================================================================

# RTL and macro model of a level from its design file, and the macro's name
activity_design = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.startswith("model/macros/")]))' $(1))
activity_macro  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(1))

ACTIVITY_DESIGN_fred      := design.json
ACTIVITY_DESIGN_fred_rf64 := design_rf64.json
ACTIVITY_BENCH            := $(filter model/cells/%,$(TB_MODELS)) $(TB_SOURCES) $(ACTIVITY_SRC)/fred_activity.sv

# ============================================================================
# Builds
# ============================================================================

# The bench as it stands, with a counter bound into each macro
define activity_build
ACTIVITY_FILES_$(1) := $$(call activity_design,$$(ACTIVITY_DESIGN_$(1))) $$(ACTIVITY_BENCH) \
                       $$(foreach macro,$$(call activity_macro,$$(ACTIVITY_DESIGN_$(1))),$$(ACTIVITY_SRC)/bind_$$(macro).sv)

$(ACTIVITY_DIR)/$(1)/files.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(abspath $$(ACTIVITY_FILES_$(1))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ACTIVITY_DIR)/$(1)/obj/$(TB_TOP): $(ACTIVITY_DIR)/$(1)/files.f $$(ACTIVITY_FILES_$(1))
	$$(call SIM_2STATE_BUILD,$(TB_TOP),$$<,$(ACTIVITY_DIR)/$(1)/obj) > $(ACTIVITY_DIR)/$(1)/build.log 2>&1 \
	  || { grep -E '^%Error' $(ACTIVITY_DIR)/$(1)/build.log | head -20; exit 1; }
endef

$(foreach level,$(ACTIVITY_LEVELS),$(eval $(call activity_build,$(level))))

# One build at a time, since each takes four threads
$(ACTIVITY_DIR)/fred_rf64/obj/$(TB_TOP): | $(ACTIVITY_DIR)/fred/obj/$(TB_TOP)

# ============================================================================
# Runs
# ============================================================================

# The sustained workload alone, with its counts and log beside the build
$(ACTIVITY_DIR)/%/counts.txt: $(ACTIVITY_DIR)/%/obj/$(TB_TOP)
	@rm -f $@
	@start=$$(date +%s.%N); \
	timeout $(TB_RUN_LIMIT) $< +$(ACTIVITY_RUN) +period_ns=$(TB_PERIOD_NS) \
	  +activity=$(abspath $@) +activity_quads=$(ACTIVITY_QUADS) > $(@D)/bench.log 2>&1; \
	code=$$?; \
	last=$$(grep -v '^- ' $(@D)/bench.log | tail -1); \
	printf '%-10s %-14s %-12s %6.2f s  exit %d\n' $* "$(ACTIVITY_RUN)" "$$last" \
	  "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$code; \
	if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then rm -f $@; exit 1; fi

ACTIVITY_COUNTS := $(foreach level,$(ACTIVITY_LEVELS),$(ACTIVITY_DIR)/$(level)/counts.txt)

# ============================================================================
# Summary
# ============================================================================

# $(call activity_summary,fred counts,fred log,rf64 counts,rf64 log,out prefix)
activity_summary = $(PYTHON) $(ACTIVITY_SRC)/macro_activity.py \
                     --level fred $(1) $(2) --level fred_rf64 $(3) $(4) \
                     --tsv $(5).tsv --report $(5).rpt

macro-activity: $(ACTIVITY_COUNTS)
	@$(call activity_summary,$(ACTIVITY_DIR)/fred/counts.txt,$(ACTIVITY_DIR)/fred/bench.log,$(ACTIVITY_DIR)/fred_rf64/counts.txt,$(ACTIVITY_DIR)/fred_rf64/bench.log,$(ACTIVITY_DIR)/macro_activity)
	@cat $(ACTIVITY_DIR)/macro_activity.tsv

# ============================================================================
# Fault cases
# ============================================================================

# Each case breaks a copy of one level's counts or bench log, and passes only
# if the summary then stops with the message given. A case of kind swap puts
# fred's counts in place of the level's own.
ACTIVITY_FAULT := $(ACTIVITY_DIR)/fault

ACTIVITY_FAULT_CASES := \
  missing_macro:fred_rf64:counts.txt:'/g_dest\[2\]\.u_stage\.u_ram_p1_hi\.g_pair\.u_macro_s1\./d':"g_dest\[2\].u_stage.u_ram_p1_hi.g_pair.u_macro_s1 is missing" \
  fred_as_rf64:fred_rf64:swap:-:"20 macros recorded, 36 expected" \
  bad_count:fred:counts.txt:'/g_dest\[1\]\.u_board\./s/ [0-9]*$$/ 12x/':"count 12x is not a number" \
  zero_cycles:fred:counts.txt:'s/^edges .*/edges 0/':"zero cycles" \
  unfinished:fred_rf64:counts.txt:'/^end$$/d':"the run did not finish" \
  bench_fail:fred:bench.log:'s/^BENCH PASS$$/BENCH FAIL/':"the bench run did not pass" \
  window_moved:fred:bench.log:'s/^FIGURE window_start_ns .*/FIGURE window_start_ns 1.0/':"bench window_start_ns 1.0" \
  pair_differs:fred_rf64:counts.txt:'/g_dest\[0\]\.u_stage\.u_ram_p0_lo\.g_pair\.u_macro_s0\./s/ [0-9]* \([0-9]*\)$$/ 1 \1/':"the levels differ in staging window reads"

macro-activity-fault: $(ACTIVITY_COUNTS)
	@status=0; \
	for case in $(ACTIVITY_FAULT_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; level=$${rest%%:*}; rest=$${rest#*:}; \
	  kind=$${rest%%:*}; rest=$${rest#*:}; edit=$${rest%%:*}; expected=$${rest#*:}; \
	  out=$(ACTIVITY_FAULT)/$$name; rm -rf $$out; \
	  for each in $(ACTIVITY_LEVELS); do \
	    mkdir -p $$out/$$each; \
	    cp $(ACTIVITY_DIR)/$$each/counts.txt $(ACTIVITY_DIR)/$$each/bench.log $$out/$$each/; \
	  done; \
	  if [ $$kind = swap ]; then \
	    cp $(ACTIVITY_DIR)/fred/counts.txt $$out/$$level/counts.txt; file=counts.txt; \
	  else sed -i "$$edit" $$out/$$level/$$kind; file=$$kind; fi; \
	  if cmp -s $$out/$$level/$$file $(ACTIVITY_DIR)/$$level/$$file; then \
	    echo "$$name: the fault changed nothing"; status=1; continue; fi; \
	  $(call activity_summary,$$out/fred/counts.txt,$$out/fred/bench.log,$$out/fred_rf64/counts.txt,$$out/fred_rf64/bench.log,$$out/macro_activity) \
	    > $$out/summary.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then echo "$$name: the summary passed a broken input"; status=1; \
	  elif grep -q -- "$$expected" $$out/summary.log; then \
	    echo "$$name: the summary failed, as it must: $$(grep -m 1 -- "$$expected" $$out/summary.log)"; \
	  else echo "$$name: the summary failed without naming the cause ($$expected)"; tail -3 $$out/summary.log; status=1; fi; \
	done; \
	exit $$status
