# ----------------------------------------------------------------------------
# traces.mk
# Checks of fred_rf64 against fred: traces and mutant proof
# ----------------------------------------------------------------------------

TRACE_SRC    := checks/traces
TRACE_DIR    := build/traces
TRACE_LEVELS := fred fred_rf64 late_select
PYTHON       ?= python3

.PHONY: rf64-traces rf64-traces-fault rf64-mutant-proof rf64-mutant-proof-fault

# The bench's top, runs, period and sources come from the testbench's make
# include, which must be read first.
ifeq ($(strip $(TB_SOURCES) $(TB_RUNS)),)
$(error traces.mk: include tb/tb.mk before it)
endif

# ============================================================================
# File lists
# ============================================================================

# RTL and macro model of a level, read from its design file
trace_design = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.startswith("model/macros/")]))' $(1))

TRACE_FILES_fred        := $(call trace_design,design.json)
TRACE_FILES_fred_rf64   := $(call trace_design,design_rf64.json)
TRACE_FILES_late_select := $(patsubst rtl/rf64/fred_sram_1r1w.sv,$(TRACE_DIR)/late_select/rtl/fred_sram_1r1w.sv,$(TRACE_FILES_fred_rf64))
TRACE_BENCH             := $(filter model/cells/%,$(TB_MODELS)) $(TB_SOURCES) $(TRACE_SRC)/fred_trace.sv

# ============================================================================
# Builds
# ============================================================================

# The bench as it stands, with the recorder bound into fred
define trace_build
$(TRACE_DIR)/$(1)/files.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(abspath $$(TRACE_FILES_$(1)) $$(TRACE_BENCH)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TRACE_DIR)/$(1)/obj/$(TB_TOP): $(TRACE_DIR)/$(1)/files.f $$(TRACE_FILES_$(1)) $$(TRACE_BENCH)
	$$(call SIM_2STATE_BUILD,$(TB_TOP),$$<,$(TRACE_DIR)/$(1)/obj) > $(TRACE_DIR)/$(1)/build.log 2>&1 \
	  || { grep -E '^%Error' $(TRACE_DIR)/$(1)/build.log | head -20; exit 1; }
endef

$(foreach level,$(TRACE_LEVELS),$(eval $(call trace_build,$(level))))

# One build at a time, since each takes four threads
$(TRACE_DIR)/fred_rf64/obj/$(TB_TOP): | $(TRACE_DIR)/fred/obj/$(TB_TOP)
$(TRACE_DIR)/late_select/obj/$(TB_TOP): | $(TRACE_DIR)/fred_rf64/obj/$(TB_TOP)

# Broken derivative: the read select register loads one cycle after the read
$(TRACE_DIR)/late_select/rtl/fred_sram_1r1w.sv: rtl/rf64/fred_sram_1r1w.sv $(TRACE_SRC)/late_select.py
	$(PYTHON) $(TRACE_SRC)/late_select.py --wrapper $< --out $@

# ============================================================================
# Runs
# ============================================================================

# The twelve bench runs of a level, each with its traces and log in a folder
# of its own. The stamp is written once every run has ended with BENCH PASS,
# and for the broken derivative once every run has ended.
$(TRACE_DIR)/%/runs.done: $(TRACE_DIR)/%/obj/$(TB_TOP)
	@rm -f $@
	@status=0; begin=$$(date +%s); \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  out=$(TRACE_DIR)/$*/runs/$$run; \
	  rm -rf $$out && mkdir -p $$out; \
	  timeout $(TB_RUN_LIMIT) $< $$args +period_ns=$(TB_PERIOD_NS) +port_trace=$$out > $$out/bench.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$out/bench.log | tail -1); \
	  printf '%-12s %-24s %-12s exit %d\n' $* "$$run" "$$last" $$code; \
	  if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	echo "$*: twelve runs $$(( $$(date +%s) - begin )) s"; \
	if [ $$status -eq 0 ]; then touch $@; \
	elif [ $* = late_select ]; then echo "late_select: the bench failed on the broken derivative"; touch $@; \
	else echo "$*: not every run passed"; exit 1; fi

trace_compare = $(PYTHON) $(TRACE_SRC)/compare_traces.py --reference $(TRACE_DIR)/fred/runs \
                  --candidate $(TRACE_DIR)/$(1)/runs --names fred $(1) $(TB_RUNS)

# ============================================================================
# Checks
# ============================================================================

# Every run must pass on both levels, and each output port must hold the
# same value at every edge of its clock.
rf64-traces: $(TRACE_DIR)/fred/runs.done $(TRACE_DIR)/fred_rf64/runs.done
	@$(call trace_compare,fred_rf64)

# The comparison must report a difference on the broken derivative, whatever
# its own bench says. A trace that is missing or cut fails the target.
rf64-traces-fault: $(TRACE_DIR)/fred/runs.done $(TRACE_DIR)/late_select/runs.done
	@$(call trace_compare,late_select); code=$$?; \
	if [ $$code -eq 1 ]; then echo "trace comparison failed on the late read select, as it must"; \
	elif [ $$code -eq 0 ]; then echo "trace comparison passed a late read select"; exit 1; \
	else echo "trace comparison did not finish on the broken derivative"; exit 1; fi

# ============================================================================
# Mutant proof
# ============================================================================

# The mutant of fred's empty flag survives at this level too, so fred's
# proof is run on the level's own staging unit, whose 64-word macros are
# boxes compared at their pins. The script reads the units from a copy of
# the level's RTL under fred's file names.
RF64_PROOF_DIR   := $(TRACE_DIR)/proof
RF64_PROOF_MACRO := $(shell FLOW_GRADE=fred_rf64 tclsh flow/kit_files.tcl macro_lib 2>/dev/null)
RF64_PROOF_LIMIT := 600

# $(call rf64_proof,fault,work) leaves the verdict in work/verdict.txt.
define rf64_proof
test -n "$(RF64_PROOF_MACRO)" || { echo "rf64 mutant proof: macro library not found"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2)/root/rtl $(2)/in; \
cp $(filter rtl/%,$(TRACE_FILES_fred_rf64)) $(2)/root/rtl/; \
$(PYTHON) checks/mutant_proofs/mutant_proofs.py --proof empty_flag $(if $(1),--fault $(1)) \
  --root $(2)/root --out $(2) --macro-lib $(RF64_PROOF_MACRO) || exit 1; \
for side in golden candidate; do \
  ( cd $(2) && timeout 600 yosys -q -l $$side.log $$side.ys > /dev/null 2>&1 ) \
    || { tail -n 5 $(2)/$$side.log; echo "rf64 mutant proof: $$side netlist not written"; exit 1; }; \
done; \
$(call run_mutant_equivalence,$(2),$(RF64_PROOF_LIMIT),$(RF64_PROOF_MACRO))
endef

rf64-mutant-proof:
	@begin=$$(date +%s); \
	$(call rf64_proof,,$(RF64_PROOF_DIR)/empty_flag); \
	verdict=$$(cat $(RF64_PROOF_DIR)/empty_flag/verdict.txt); \
	echo "rf64 mutant proof: empty_flag $$verdict ($$(( $$(date +%s) - begin )) s)"; \
	[ "$$verdict" = proved ]

# The empty flag that stays low once queue 0 has released must be refuted.
rf64-mutant-proof-fault:
	@begin=$$(date +%s); \
	$(call rf64_proof,empty_last,$(RF64_PROOF_DIR)/fault-empty_last); \
	verdict=$$(cat $(RF64_PROOF_DIR)/fault-empty_last/verdict.txt); \
	echo "rf64 mutant proof fault: empty_last $$verdict ($$(( $$(date +%s) - begin )) s)"; \
	case "$$verdict" in refuted*) echo "rf64 mutant proof fault: refuted, as it must" ;; *) exit 1 ;; esac
