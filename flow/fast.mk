# ----------------------------------------------------------------------------
# fast.mk
# Level fred_fast, the 1.25 GHz grade of the frozen RTL
# ----------------------------------------------------------------------------

# Each target runs make again with GRADE=fred_fast, which builds into
# build/fast with the grade's constraints and settings. fred's own targets
# are not touched.
FAST            := $(MAKE) --no-print-directory GRADE=fred_fast
FRED_FLOORPLAN  := build/flow/layout/1_floorplan.odb
FRED_FINAL_DEF  := build/flow/final/$(TOP).def
FAST_THREADS    := $(shell FLOW_GRADE=fred_fast tclsh flow/kit_files.tcl flow_threads 2>/dev/null)

.PHONY: fast-synth fast-floorplan fast-place fast-tree fast-global-route fast-route fast-final fast-gds \
        fast-equivalence fast-timing fast-design early-fast early-route-fast fast-floorplan-check fast-final-check \
        fast-floorplan-check-fault function-fast signoff-fred_fast ci-fast

# ============================================================================
# Design file
# ============================================================================

# The level's design file is fred's with the clocks of its grade, so that
# the bench's workload, and the power taken from it, run at the grade's
# period.
ifeq ($(LEVEL_DESIGN),$(BUILD)/design.json)
$(LEVEL_DESIGN): design.json flow/grade_design.py flow/kit_files.tcl flow/settings.tcl $(GRADE_FILE) $(LEVEL_SETTINGS)
	python3 flow/grade_design.py --base design.json --grade $(GRADE) --output $@
endif

# ============================================================================
# Flow
# ============================================================================

fast-synth fast-floorplan fast-place fast-tree fast-global-route fast-route fast-final fast-gds fast-equivalence:
	$(FAST) $(patsubst fast-%,%,$@)

fast-timing:
	$(FAST) signoff-timing

fast-design:
	$(FAST) build/fast/design.json

early-fast: $(MACRO_VIEW)
	$(FAST) early

early-route-fast: $(MACRO_VIEW)
	$(FAST) early-route

# ============================================================================
# Checks
# ============================================================================

# The floorplan check holds the level to the outline and macros of fred's
# floorplan, so that one is built first.
fast-floorplan-check: $(FRED_FLOORPLAN)
	$(FAST) floorplan-check

fast-final-check: $(FRED_FLOORPLAN)
	$(FAST) final-check

# Lock, design file and bench, the bench at the grade's clock
function-fast: $(MACRO_VIEW)
	$(FAST) function-level

# One make call for the steps that CI runs, so that they share one build of
# the level
ci-fast: $(FRED_FLOORPLAN) $(MACRO_VIEW)
	$(FAST) function-level floorplan-check equivalence early

# Each broken input must fail the level's floorplan check: fred's floorplan
# with one scoreboard macro moved, a utilization ceiling under the level's,
# and no floorplan of fred named at all.
FAST_FAULT    := build/fast/fault
FAST_SWAPPED  := build/fast/layout/3_scan_swap.odb
FRED_PLAN_DEF := $(FRED_FLOORPLAN:.odb=.def)

fast-floorplan-check-fault: $(FRED_FLOORPLAN)
	$(FAST) $(FAST_SWAPPED)
	@mkdir -p $(FAST_FAULT)
	sed -E '0,/(u_board\.u_ram\.u_macro fakeregfile_128x64 \+ [A-Z]+ \( )([0-9]+)/s//\10/' $(FRED_PLAN_DEF) > $(FAST_FAULT)/moved.def
	@if cmp -s $(FRED_PLAN_DEF) $(FAST_FAULT)/moved.def; then echo "no macro was moved in the broken floorplan"; exit 1; fi
	echo 'set utilization_ceiling 0.50' > $(FAST_FAULT)/ceiling.tcl
	@if $(FAST) run-reference-check DATABASE=$(FAST_SWAPPED) REFERENCE=$(FAST_FAULT)/moved.def; then \
	  echo "floorplan check passed a moved macro"; exit 1; fi
	@if $(FAST) run-reference-check DATABASE=$(FAST_SWAPPED) REFERENCE=$(FRED_PLAN_DEF) TRIAL=$(FAST_FAULT)/ceiling.tcl; then \
	  echo "floorplan check passed a utilization over the ceiling"; exit 1; fi
	@if $(FAST) run-reference-check DATABASE=$(FAST_SWAPPED) REFERENCE=; then \
	  echo "floorplan check passed without the floorplan of fred"; exit 1; fi
	@echo "floorplan check of fred_fast failed on every broken input, as it must"

ifneq ($(GRADE),fred)
.PHONY: function-level run-reference-check

run-reference-check:
	$(call run_layout,checks/floorplan_check.tcl,$(DATABASE),,$(LOG_DIR)/reference_check_fault.log,CHECK_STAGE=floorplan CHECK_REFERENCE=$(REFERENCE) FLOW_REPORTS=$(BUILD)/fault FLOW_TRIAL=$(TRIAL))
	@tail -n 1 $(LOG_DIR)/reference_check_fault.log

function-level: $(LEVEL_DESIGN)
	@mkdir -p build
	signoff run $(LEVEL_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff-function-$(GRADE) > build/signoff-function-$(GRADE).log 2>&1 \
	  || { tail -30 build/signoff-function-$(GRADE).log; exit 1; }
	@tail -8 build/signoff-function-$(GRADE).log
endif

# ============================================================================
# Hand-off views
# ============================================================================

# The views are made under the level's grade, from its routed database and
# the timing of its sign-off. The abstract must match fred's in size and
# pins, since the grade is a drop-in for fred.
FRED_ABSTRACT := build/handoff/fred/$(TOP).lef
FAST_ABSTRACT := build/handoff/fred_fast/$(TOP).lef

.PHONY: handoff-fred_fast fast-abstract-match fast-abstract-match-fault

ifeq ($(GRADE),fred)
handoff-fred_fast:
	$(FAST) handoff-fred_fast
	$(MAKE) --no-print-directory fast-abstract-match

fast-abstract-match: $(FRED_ABSTRACT)
	python3 flow/abstract_match.py $(FRED_ABSTRACT) $(FAST_ABSTRACT)

# A copy of the level's abstract with one pin moved by a track and one with
# a lower outline must both fail.
fast-abstract-match-fault: $(FRED_ABSTRACT)
	@mkdir -p $(FAST_FAULT)
	awk '/^  PIN /{pin++} pin == 1 && $$1 == "RECT" && !moved {$$3 += 0.144; $$5 += 0.144; moved = 1} {print}' \
	  $(FAST_ABSTRACT) > $(FAST_FAULT)/moved_pin.lef
	sed -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+/\1100.0/' $(FAST_ABSTRACT) > $(FAST_FAULT)/low.lef
	@for case in moved_pin low; do \
	  if python3 flow/abstract_match.py $(FRED_ABSTRACT) $(FAST_FAULT)/$$case.lef > $(FAST_FAULT)/$$case.log; then \
	    echo "abstract match passed $$case.lef"; exit 1; fi; \
	  grep -m 1 -E 'differs|size' $(FAST_FAULT)/$$case.log; \
	done
	@echo "abstract match failed on both broken abstracts, as it must"
else
fred_fast_FACTS ?= $(SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)
$(eval $(call handoff_level,fred_fast,$(LAYOUT_DIR)/10_finish.odb,$(FINAL_DIR)/$(TOP)))
endif

# ============================================================================
# Port slack against the sign-off
# ============================================================================

# The flow's port slack on the routed level, held to the timing of its
# whole sign-off (PORT_SIGNOFF) within PORT_LIMIT
PORT_LIMIT   ?= 2.0
PORT_SIGNOFF ?= $(SIGNOFF_DIR)/timing

.PHONY: port-slack fast-port-slack fast-port-slack-fault

port-slack: $(LAYOUT_DIR)/10_finish.odb
	$(call run_layout,flow/port_slack.tcl,$<,,$(LOG_DIR)/port_slack.log,PORT_SPEF=$(FINAL_DIR)/$(TOP).spef PORT_SIGNOFF=$(PORT_SIGNOFF) PORT_LIMIT=$(PORT_LIMIT) PORT_REPORT=$(REPORT_DIR)/port_slack.rpt)
	@cat $(REPORT_DIR)/port_slack.rpt

fast-port-slack:
	$(FAST) port-slack

# Read as the router reads the reference pin, the output paths must fail.
# The setting is given to the timer alone, so no stage is built again.
fast-port-slack-fault:
	@mkdir -p $(FAST_FAULT)
	echo 'set port_reference pin' > $(FAST_FAULT)/port_reference.tcl
	@if $(FAST) run-port-slack TRIAL=$(FAST_FAULT)/port_reference.tcl > $(FAST_FAULT)/port_slack.log 2>&1; then \
	  echo "port slack passed the router's own reading of the reference pin"; exit 1; fi
	@grep -m 1 'port paths compared' $(FAST_FAULT)/port_slack.rpt
	@echo "port slack failed on the router's own reading, as it must"

ifneq ($(GRADE),fred)
.PHONY: run-port-slack

run-port-slack:
	$(call run_layout,flow/port_slack.tcl,$(LAYOUT_DIR)/10_finish.odb,,$(LOG_DIR)/port_slack_fault.log,PORT_SPEF=$(FINAL_DIR)/$(TOP).spef PORT_SIGNOFF=$(PORT_SIGNOFF) PORT_LIMIT=$(PORT_LIMIT) PORT_REPORT=$(BUILD)/fault/port_slack.rpt FLOW_TRIAL=$(TRIAL))
endif

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the level, then the project's own checks on it. Its
# frozen start is the routed fred.
FAST_SIGNOFF_CHECKS := fast-routed-check fast-scan-shift fast-bench-4state fast-hold-report handoff-fred_fast \
                       fast-port-slack

.PHONY: fast-layout fast-routed-check fast-scan-shift fast-bench-4state fast-hold-report signoff-run-fred_fast signoff-checks-fred_fast

fast-layout: $(FRED_FINAL_DEF) $(FRED_FLOORPLAN)
	$(FAST) build/fast/design.json build/fast/final/$(TOP).gds build/fast/final/$(TOP).def

# The routed check of the level, fred's floorplan being made already
fast-routed-check:
	$(FAST) final-check

fast-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/fast/final/$(TOP).v SCAN_DIR=build/fast/scan

# The bench's clock is read from the level's design file.
fast-bench-4state: fast-design
	$(MAKE) --no-print-directory bench-4state TB_DIR=build/fast/tb \
	  TB_PERIOD_NS=$$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' build/fast/design.json)

fast-hold-report:
	$(FAST) hold-report

signoff-run-fred_fast:
	@mkdir -p build/fast/logs
	@status=0; \
	signoff run signoff/fred_fast.toml -j $(THREADS) --record --out build/signoff-fast > build/fast/logs/signoff.log 2>&1 || status=1; \
	tail -n 60 build/fast/logs/signoff.log; \
	exit $$status

signoff-checks-fred_fast:
	@status=0; \
	for check in $(FAST_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-fred_fast: fast-layout $(MACRO_VIEW)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-fred_fast || status=1; \
	$(MAKE) --no-print-directory signoff-checks-fred_fast || status=1; \
	exit $$status
