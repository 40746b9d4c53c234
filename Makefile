# ----------------------------------------------------------------------------
# Makefile
# Build of fred from RTL to GDS and its sign-off
# ----------------------------------------------------------------------------

TOP        := fred

# ============================================================================
# Speed grade
# ============================================================================

# GRADE selects the speed grade and with it the level, its build folder and
# its sign-off configuration. The grade's clocks and budgets lie in
# constraints/grades, and a level other than fred has its own settings in
# flow/levels and a design file written from its grade.
GRADE ?= fred

ifeq ($(GRADE),fred)
BUILD           := build/flow
LEVEL_SETTINGS  :=
LEVEL_DESIGN    := design.json
SIGNOFF_DIR     := build/signoff-full
TIMING_DIR      := build/signoff-timing
CHECK_REFERENCE :=
else ifeq ($(GRADE),fred_fast)
BUILD           := build/fast
LEVEL_SETTINGS  := flow/levels/fred_fast.tcl
LEVEL_DESIGN    := $(BUILD)/design.json
SIGNOFF_DIR     := build/signoff-fast
TIMING_DIR      := $(BUILD)/signoff-timing
CHECK_REFERENCE := build/flow/layout/1_floorplan.def
else ifeq ($(GRADE),fred_tall)
BUILD           := build/tall
LEVEL_SETTINGS  := flow/levels/fred_tall.tcl
LEVEL_DESIGN    := design.json
SIGNOFF_DIR     := build/signoff-tall
TIMING_DIR      := $(BUILD)/signoff-timing
CHECK_REFERENCE :=
FLOOR_EXTRA     := flow/tall/pins.tcl
else ifeq ($(GRADE),fred_rf64)
BUILD           := build/rf64
LEVEL_SETTINGS  := flow/levels/fred_rf64.tcl
LEVEL_DESIGN    := design_rf64.json
SIGNOFF_DIR     := build/signoff-rf64
TIMING_DIR      := $(BUILD)/signoff-timing
CHECK_REFERENCE :=
FLOOR_EXTRA     := flow/rf64/pins.tcl flow/rf64/read_select.tcl
RTL_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_rf64.json"))["files"]))')
else
$(error GRADE is $(GRADE), not fred, fred_fast, fred_tall or fred_rf64)
endif

export FLOW_GRADE := $(GRADE)
LEVEL_CONFIG := signoff/$(GRADE).toml
GRADE_FILE   := constraints/grades/$(GRADE).tcl

# A level with an outline of its own names its floorplan and spare-site
# scripts in its settings.
FLOORPLAN_TCL   := $(shell FLOW_GRADE=$(GRADE) tclsh flow/kit_files.tcl floorplan_script 2>/dev/null)
SPARE_SITES_TCL := $(shell FLOW_GRADE=$(GRADE) tclsh flow/kit_files.tcl spare_site_script 2>/dev/null)

SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(BUILD)/reports
LOG_DIR    := $(BUILD)/logs
STAMP_DIR  := $(BUILD)/stamps
FINAL_DIR  := $(BUILD)/final
ECO_SIGNOFF_DIR := build/signoff-eco

RTL_FILES  ?= rtl/fred_pkg.sv $(filter-out rtl/fred_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES  := constraints/func.sdc constraints/scan.sdc $(GRADE_FILE) /opt/signoff/sdc.tcl
FLOW_BASE  := flow/settings.tcl flow/common.tcl flow/extract.tcl $(LEVEL_SETTINGS) $(FLOW_TRIAL)

export FLOW_TRIAL

REFERENCE_LIBS := $(shell FLOW_GRADE=$(GRADE) tclsh flow/kit_files.tcl slow_libs macro_lib 2>/dev/null)
THREADS        := $(shell FLOW_GRADE=$(GRADE) tclsh flow/kit_files.tcl flow_threads 2>/dev/null)

include tools/tools.mk
.DEFAULT_GOAL := all
-include model/model.mk tb/tb.mk signoff/signoff.mk checks/scan_shift/scan_shift.mk eco/eco.mk eco/metal.mk eco/metal_layout.mk checks/mutant_proofs/mutant_proofs.mk
include flow/handoff.mk flow/pin_order.mk flow/spare_map.mk flow/integration_tables.mk flow/margin.mk checks/retention/retention.mk flow/fast.mk
include flow/tall/tall.mk flow/tall/check.mk flow/tall/analysis.mk flow/release_notes.mk
include flow/rf64/rf64.mk flow/rf64/check.mk flow/rf64/analysis.mk checks/traces/traces.mk checks/activity/activity.mk

.PHONY: all synth floorplan place tree global-route route final gds signoff \
        signoff-timing ci ci-flow equivalence early floorplan-check final-check \
        final-check-fault floorplan-check-fault spare-check-fault ci-checks-fault run-floorplan-check \
        run-final-check run-ci-checks picture clean-flow early-eco FORCE
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Stage hashes
# ============================================================================

# A stage's hash file changes only when the content of its inputs, its tool
# or its settings change, so stages redo on content, not on dates.
# $(call input_hash,files,words)
define input_hash
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.sha: FORCE
	$(call input_hash,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_FILES) $(FLOW_BASE),$(SYNTHESIS_VERSION) $(RTL_FILES))
$(STAMP_DIR)/reference.sha: FORCE
	$(call input_hash,$(RTL_FILES) flow/settings.tcl,$(SYNTHESIS_VERSION) $(RTL_FILES))
$(STAMP_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call input_hash,$(SYNTH_DIR)/$(TOP).v $(FLOORPLAN_TCL) $(FLOOR_EXTRA) $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/power_grid.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/1_floorplan.odb flow/power_grid.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/scan_swap.sha: $(LAYOUT_DIR)/2_power_grid.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/global_place.sha: $(LAYOUT_DIR)/3_scan_swap.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/3_scan_swap.odb flow/global_place.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/spares.sha: $(LAYOUT_DIR)/4_global_place.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/4_global_place.odb flow/spares.tcl $(SPARE_SITES_TCL) $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/scan_stitch.sha: $(LAYOUT_DIR)/4_1_spares.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/4_1_spares.odb flow/scan_stitch.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/ci_checks.sha: $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/5_scan_stitch.odb flow/ci_checks.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/detail_place.sha: $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/clock_tree.sha: $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/6_detail_place.odb flow/clock_tree.tcl flow/scan_order.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/global_route.sha: $(LAYOUT_DIR)/7_clock_tree.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/7_clock_tree.odb flow/global_route.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/detail_route.sha: $(LAYOUT_DIR)/8_global_route.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/8_global_route.odb flow/detail_route.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/finish.sha: $(LAYOUT_DIR)/9_detail_route.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/9_detail_route.odb flow/finish.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))
$(STAMP_DIR)/gds.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call input_hash,$(FINAL_DIR)/$(TOP).def flow/merge_gds.py flow/settings.tcl,$(shell klayout -v 2>/dev/null))
$(STAMP_DIR)/final_check.sha: $(FINAL_DIR)/$(TOP).def FORCE
	$(call input_hash,$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/10_finish.odb checks/floorplan_check.tcl $(FLOW_BASE) $(CHECK_SPARES_USED) $(CHECK_REFERENCE),$(LAYOUT_VERSION))
$(STAMP_DIR)/equivalence.sha: $(SYNTH_DIR)/ref.v $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call input_hash,$(SYNTH_DIR)/ref.v $(LAYOUT_DIR)/5_scan_stitch.v $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))
$(STAMP_DIR)/floorplan_check.sha: $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(call input_hash,$(LAYOUT_DIR)/3_scan_swap.odb $(LAYOUT_DIR)/6_detail_place.odb checks/floorplan_check.tcl $(FLOW_BASE) $(CHECK_SPARES_USED) $(CHECK_REFERENCE),$(LAYOUT_VERSION))
$(STAMP_DIR)/early.sha: $(LAYOUT_DIR)/6_detail_place.odb $(LEVEL_DESIGN) FORCE
	$(call input_hash,$(LAYOUT_DIR)/6_detail_place.def $(SDC_FILES) $(wildcard signoff/fred*.toml design.json) $(LEVEL_DESIGN),$(shell signoff --version 2>/dev/null))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR),$(LOG_DIR)/synth.log)
	@cat $(SYNTH_DIR)/cell_count.rpt

$(SYNTH_DIR)/ref.v: $(STAMP_DIR)/reference.sha
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(call run_reference,$@,$(LOG_DIR)/reference.log)

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(LAYOUT_DIR)/3_scan_swap.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR) $(LOG_DIR)
	$(call run_layout,$(FLOORPLAN_TCL),,$@,$(LOG_DIR)/1_floorplan.log,FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v)
	@cat $(REPORT_DIR)/floorplan.rpt

$(LAYOUT_DIR)/2_power_grid.odb: $(STAMP_DIR)/power_grid.sha
	$(call run_layout,flow/power_grid.tcl,$(LAYOUT_DIR)/1_floorplan.odb,$@,$(LOG_DIR)/2_power_grid.log)

$(LAYOUT_DIR)/3_scan_swap.odb: $(STAMP_DIR)/scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_power_grid.odb,$@,$(LOG_DIR)/3_scan_swap.log)

$(LAYOUT_DIR)/4_global_place.odb: $(STAMP_DIR)/global_place.sha
	$(call run_layout,flow/global_place.tcl,$(LAYOUT_DIR)/3_scan_swap.odb,$@,$(LOG_DIR)/4_global_place.log)
	@cat $(REPORT_DIR)/global_place_slack.rpt

$(LAYOUT_DIR)/4_1_spares.odb: $(STAMP_DIR)/spares.sha
	$(call run_layout,flow/spares.tcl,$(LAYOUT_DIR)/4_global_place.odb,$@,$(LOG_DIR)/4_1_spares.log)
	@tail -7 $(REPORT_DIR)/spares.rpt

$(LAYOUT_DIR)/5_scan_stitch.odb: $(STAMP_DIR)/scan_stitch.sha
	$(call run_layout,flow/scan_stitch.tcl,$(LAYOUT_DIR)/4_1_spares.odb,$@,$(LOG_DIR)/5_scan_stitch.log)

$(LAYOUT_DIR)/5_scan_stitch.v: $(LAYOUT_DIR)/5_scan_stitch.odb
	@test -f $@

place: $(LAYOUT_DIR)/6_detail_place.odb

$(LAYOUT_DIR)/6_detail_place.odb: $(STAMP_DIR)/detail_place.sha
	$(call run_layout,flow/detail_place.tcl,$(LAYOUT_DIR)/5_scan_stitch.odb,$@,$(LOG_DIR)/6_detail_place.log)
	@cat $(REPORT_DIR)/placed_slack.rpt

$(LAYOUT_DIR)/6_detail_place.def: $(LAYOUT_DIR)/6_detail_place.odb
	@test -f $@

tree: $(LAYOUT_DIR)/7_clock_tree.odb

$(LAYOUT_DIR)/7_clock_tree.odb: $(STAMP_DIR)/clock_tree.sha
	$(call run_layout,flow/clock_tree.tcl,$(LAYOUT_DIR)/6_detail_place.odb,$@,$(LOG_DIR)/7_clock_tree.log)
	@cat $(REPORT_DIR)/tree_slack.rpt

global-route: $(LAYOUT_DIR)/8_global_route.odb

$(LAYOUT_DIR)/8_global_route.odb: $(STAMP_DIR)/global_route.sha
	$(call run_layout,flow/global_route.tcl,$(LAYOUT_DIR)/7_clock_tree.odb,$@,$(LOG_DIR)/8_global_route.log)
	@cat $(REPORT_DIR)/global_route_slack.rpt

route: $(LAYOUT_DIR)/9_detail_route.odb

$(LAYOUT_DIR)/9_detail_route.odb: $(STAMP_DIR)/detail_route.sha
	$(call run_layout,flow/detail_route.tcl,$(LAYOUT_DIR)/8_global_route.odb,$@,$(LOG_DIR)/9_detail_route.log)
	@cat $(REPORT_DIR)/route_drc_count.rpt

final: $(FINAL_DIR)/$(TOP).def

# The finish stage writes the hand-off views beside its database.
$(LAYOUT_DIR)/10_finish.odb: $(STAMP_DIR)/finish.sha
	@mkdir -p $(FINAL_DIR)
	$(call run_layout,flow/finish.tcl,$(LAYOUT_DIR)/9_detail_route.odb,$@,$(LOG_DIR)/10_finish.log,FLOW_FINAL=$(FINAL_DIR)/$(TOP))
	@cat $(REPORT_DIR)/final_slack.rpt

$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/10_finish.odb
	@test -f $@

gds: $(FINAL_DIR)/$(TOP).gds

GDS_LEFS   := $(shell FLOW_GRADE=$(GRADE) tclsh flow/kit_files.tcl tech_lef cell_lefs macro_lef 2>/dev/null)
GDS_CELLS  := $(shell tclsh flow/kit_files.tcl gds_files 2>/dev/null)
GDS_TECH   := $(shell tclsh flow/kit_files.tcl gds_layer_tech 2>/dev/null)
GDS_EMPTY  := $(shell tclsh flow/kit_files.tcl gds_allow_empty 2>/dev/null)

$(FINAL_DIR)/$(TOP).gds: $(STAMP_DIR)/gds.sha
	QT_QPA_PLATFORM=offscreen timeout 1200 klayout -zz -rd top=$(TOP) \
	  -rd def=$(FINAL_DIR)/$(TOP).def -rd out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	  -r flow/merge_gds.py > $(LOG_DIR)/merge_gds.log 2>&1 || { tail -20 $(LOG_DIR)/merge_gds.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/merge_gds.log

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of each level, then the project's own checks on it, to
# which other makefiles may add. Every check runs, and any failure fails the
# target.
SIGNOFF_CHECKS     += final-check scan-shift bench-4state handoff-fred hold-report
ECO_SIGNOFF_CHECKS += eco-equivalence eco-final-check eco-scan-shift eco-bench-4state eco-bench-reset-random retention-check \
                      handoff-fred_eco eco-hold-report

.PHONY: signoff-fred signoff-fred_eco signoff-run-fred signoff-run-fred_eco signoff-checks-fred signoff-checks-fred_eco \
        signoff-lane-fred signoff-lane-fred_eco signoff-inputs

# The six runs go in two lanes, so that no more than two run at once: fred
# then fred_fast, whose frozen start is the routed fred, then fred_rf64, and
# fred_eco, then fred_metal, which is made from the routed fred_eco, then
# fred_tall. Each later run of a lane starts as soon as the one before has
# ended, beside that level's checks, and the last level's checks close the
# lane. Every layout is made before the lanes start, so that no two makes
# build the same file.
signoff: signoff-inputs
	$(MAKE) --no-print-directory -j 2 signoff-lane-fred signoff-lane-fred_eco

signoff-inputs: $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).def \
                $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).def $(METAL_SYNTH)/$(TOP).v eco-sources metal-sources \
                fast-layout tall-layout rf64-layout $(RF64_VIEW) $(FRED_ABSTRACT)

SIGNOFF_LANE_fred     := fred fred_fast fred_rf64
SIGNOFF_LANE_fred_eco := fred_eco fred_metal fred_tall

signoff-lane-fred signoff-lane-fred_eco: signoff-lane-%:
	@status=0; before=; \
	for level in $(SIGNOFF_LANE_$*); do \
	  if [ -z "$$before" ]; then \
	    $(MAKE) --no-print-directory signoff-run-$$level || status=1; \
	  else \
	    $(MAKE) --no-print-directory -j 2 signoff-checks-$$before signoff-run-$$level || status=1; \
	  fi; \
	  before=$$level; \
	done; \
	$(MAKE) --no-print-directory signoff-checks-$$before || status=1; \
	exit $$status

signoff-fred: $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def
signoff-fred_eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).def
signoff-fred signoff-fred_eco: signoff-%:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-$* || status=1; \
	$(MAKE) --no-print-directory signoff-checks-$* || status=1; \
	exit $$status

signoff-run-fred:
	@mkdir -p $(LOG_DIR)
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(SIGNOFF_DIR) > $(LOG_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 60 $(LOG_DIR)/signoff.log; \
	exit $$status

signoff-checks-fred:
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-run-fred_eco:
	@mkdir -p $(ECO_LOGS)
	@status=0; \
	signoff run signoff/fred_eco.toml -j $(THREADS) --record --out $(ECO_SIGNOFF_DIR) > $(ECO_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 60 $(ECO_LOGS)/signoff.log; \
	exit $$status

signoff-checks-fred_eco:
	@status=0; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Slack and electrical checks alone, for a new layout between whole runs
signoff-timing: $(FINAL_DIR)/$(TOP).def $(LEVEL_DESIGN)
	signoff run $(LEVEL_CONFIG) -j $(THREADS) --only slack,electrical --out $(TIMING_DIR) \
	  > $(LOG_DIR)/signoff_timing.log 2>&1 || { tail -40 $(LOG_DIR)/signoff_timing.log; exit 1; }
	@tail -n 20 $(LOG_DIR)/signoff_timing.log

# ============================================================================
# Checks
# ============================================================================

# The flow through global placement and scan stitching, held to its
# constraints, macros and supplies in both modes
ci-flow: $(STAMP_DIR)/ci_checks.ok

$(STAMP_DIR)/ci_checks.ok: $(STAMP_DIR)/ci_checks.sha
	rm -f $@
	$(call run_layout,flow/ci_checks.tcl,$(LAYOUT_DIR)/5_scan_stitch.odb,,$(LOG_DIR)/ci_checks_func.log,FLOW_MODE=func)
	$(call run_layout,flow/ci_checks.tcl,$(LAYOUT_DIR)/5_scan_stitch.odb,,$(LOG_DIR)/ci_checks_scan.log,FLOW_MODE=scan)
	@tail -q -n 1 $(LOG_DIR)/ci_checks_func.log $(LOG_DIR)/ci_checks_scan.log
	cp $< $@

# The netlist of ci-flow against the RTL
equivalence: $(STAMP_DIR)/equivalence.ok

$(STAMP_DIR)/equivalence.ok: $(STAMP_DIR)/equivalence.sha
	rm -f $@
	$(call run_equivalence,$(BUILD)/equivalence,$(SYNTH_DIR)/ref.v,$(LAYOUT_DIR)/5_scan_stitch.v,$(SYNTH_DIR)/stages,$(LOG_DIR)/equivalence.log)
	cp $< $@


floorplan-check: $(STAMP_DIR)/floorplan_check.ok

$(STAMP_DIR)/floorplan_check.ok: $(STAMP_DIR)/floorplan_check.sha
	rm -f $@
	$(call run_layout,checks/floorplan_check.tcl,$(LAYOUT_DIR)/3_scan_swap.odb,,$(LOG_DIR)/floorplan_check_floorplan.log,CHECK_STAGE=floorplan CHECK_REFERENCE=$(CHECK_REFERENCE))
	$(call run_layout,checks/floorplan_check.tcl,$(LAYOUT_DIR)/6_detail_place.odb,,$(LOG_DIR)/floorplan_check_placed.log,CHECK_STAGE=placed CHECK_REFERENCE=$(CHECK_REFERENCE))
	@cat $(REPORT_DIR)/floorplan_check_placed.rpt
	cp $< $@


# The floorplan and scan targets held to the routed layout
final-check: $(STAMP_DIR)/final_check.ok

$(STAMP_DIR)/final_check.ok: $(STAMP_DIR)/final_check.sha
	rm -f $@
	$(call run_layout,checks/floorplan_check.tcl,$(LAYOUT_DIR)/10_finish.odb,,$(LOG_DIR)/floorplan_check_routed.log,CHECK_STAGE=routed CHECK_REFERENCE=$(CHECK_REFERENCE))
	@cat $(REPORT_DIR)/floorplan_check_routed.rpt
	cp $< $@


early: $(STAMP_DIR)/early.ok

$(STAMP_DIR)/early.ok: $(STAMP_DIR)/early.sha
	rm -f $@
	signoff run $(LEVEL_CONFIG) -j $(THREADS) --early $(LAYOUT_DIR)/6_detail_place.def --out $(BUILD)/early \
	  > $(LOG_DIR)/early.log 2>&1 || { tail -30 $(LOG_DIR)/early.log; exit 1; }
	@tail -3 $(LOG_DIR)/early.log
	cp $< $@


# The same on the layout after global route, whose repair has sized and
# buffered the paths
.PHONY: early-route

$(LAYOUT_DIR)/8_global_route.def: $(LAYOUT_DIR)/8_global_route.odb
	$(call run_layout,flow/write_def.tcl,$<,$@,$(LOG_DIR)/8_global_route_def.log)

early-route: $(LAYOUT_DIR)/8_global_route.def $(LEVEL_DESIGN) $(MACRO_VIEW)
	signoff run $(LEVEL_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/early-route \
	  > $(LOG_DIR)/early_route.log 2>&1 || { tail -30 $(LOG_DIR)/early_route.log; exit 1; }
	@tail -3 $(LOG_DIR)/early_route.log

# fred_eco is not placed in CI, so its early sign-off reads the synthesized
# netlist of the patched RTL.
early-eco: $(ECO_BUILD)/stamps/early.ok

$(ECO_BUILD)/stamps/early.sha: $(ECO_SYNTH)/$(TOP).v FORCE
	$(call input_hash,$(ECO_SYNTH)/$(TOP).v $(SDC_FILES) signoff/fred_eco.toml signoff/fred_eco.limits.toml eco/design.json $(wildcard signoff/pending),$(shell signoff --version 2>/dev/null))

$(ECO_BUILD)/stamps/early.ok: $(ECO_BUILD)/stamps/early.sha $(MACRO_VIEW)
	rm -f $@
	signoff run signoff/fred_eco.toml -j $(THREADS) --early $(ECO_SYNTH)/$(TOP).v --out $(ECO_BUILD)/early \
	  > $(ECO_LOGS)/early.log 2>&1 || { tail -30 $(ECO_LOGS)/early.log; exit 1; }
	@tail -3 $(ECO_LOGS)/early.log
	cp $< $@

ci: function function-eco function-metal ci-flow equivalence floorplan-check early early-eco early-metal ci-fast ci-tall ci-rf64 rf64-traces rf64-traces-fault

# Each fault case breaks a copy of the layout or of the constraints; the
# target passes only if the check then fails.
floorplan-check-fault: $(LAYOUT_DIR)/6_detail_place.odb
	@mkdir -p $(BUILD)/fault
	$(call run_layout,tests/cases/floorplan_faults.tcl,$<,$(BUILD)/fault/placed.odb,$(LOG_DIR)/floorplan_faults.log)
	@if $(MAKE) --no-print-directory run-floorplan-check DATABASE=$(BUILD)/fault/placed.odb; then \
	  echo "floorplan check passed a broken layout"; exit 1; \
	else echo "floorplan check failed on the broken layout, as it must"; fi

# Every kind of spare fault planted must be named among the faults of the
# check's report, which follow its figures after a blank line.
SPARE_FAULT_KINDS := reach inputs outputs flops donttouch

spare-check-fault: $(LAYOUT_DIR)/6_detail_place.odb
	@mkdir -p $(BUILD)/fault
	rm -f $(BUILD)/fault/floorplan_check_placed.rpt
	$(call run_layout,tests/cases/spare_faults.tcl,$<,$(BUILD)/fault/spares.odb,$(LOG_DIR)/spare_faults.log)
	@if $(MAKE) --no-print-directory run-floorplan-check DATABASE=$(BUILD)/fault/spares.odb CHECK_SPARES_USED=; then \
	  echo "floorplan check passed broken spare groups"; exit 1; fi
	@for kind in $(SPARE_FAULT_KINDS); do \
	  sed -n '/^$$/,$$p' $(BUILD)/fault/floorplan_check_placed.rpt | grep -q "^$$kind " \
	    || { echo "floorplan check missed the $$kind fault of the spare groups"; exit 1; }; \
	done
	@echo "floorplan check failed on the broken spare groups, as it must"

ci-checks-fault: $(LAYOUT_DIR)/5_scan_stitch.odb
	@mkdir -p $(BUILD)/fault
	$(call run_layout,tests/cases/ci_faults.tcl,$<,$(BUILD)/fault/stitched.odb,$(LOG_DIR)/ci_faults.log)
	@if $(MAKE) --no-print-directory run-ci-checks DATABASE=$(BUILD)/fault/stitched.odb; then \
	  echo "flow checks passed a broken layout"; exit 1; \
	else echo "flow checks failed on the broken layout, as they must"; fi
	@if $(MAKE) --no-print-directory run-ci-checks DATABASE=$< CHECK_SDC=tests/cases/unmatched.sdc; then \
	  echo "flow checks passed a constraint that matches nothing"; exit 1; \
	else echo "flow checks failed on the unmatched constraint, as they must"; fi

final-check-fault: $(LAYOUT_DIR)/10_finish.odb
	@mkdir -p $(BUILD)/fault
	$(call run_layout,tests/cases/routed_faults.tcl,$<,$(BUILD)/fault/routed.odb,$(LOG_DIR)/routed_faults.log)
	@if $(MAKE) --no-print-directory run-final-check DATABASE=$(BUILD)/fault/routed.odb; then \
	  echo "floorplan check passed a broken routed layout"; exit 1; \
	else echo "floorplan check failed on the broken routed layout, as it must"; fi

run-final-check:
	$(call run_layout,checks/floorplan_check.tcl,$(DATABASE),,$(LOG_DIR)/final_check_fault.log,CHECK_STAGE=routed FLOW_REPORTS=$(BUILD)/fault)

run-floorplan-check:
	$(call run_layout,checks/floorplan_check.tcl,$(DATABASE),,$(LOG_DIR)/floorplan_check_fault.log,CHECK_STAGE=placed FLOW_REPORTS=$(BUILD)/fault)

run-ci-checks:
	@mkdir -p $(BUILD)/fault/$(if $(CHECK_SDC),constraints,layout)
	$(call run_layout,flow/ci_checks.tcl,$(DATABASE),,$(LOG_DIR)/ci_checks_fault.log,FLOW_MODE=func FLOW_REPORTS=$(BUILD)/fault/$(if $(CHECK_SDC),constraints,layout) $(if $(CHECK_SDC),FLOW_SDC=$(CHECK_SDC)))

# Hold cells of the routed layout by the pin they serve and by launch and
# capture unit, and the scan hops by the level at which their two clock
# paths part
.PHONY: hold-report

hold-report: $(LAYOUT_DIR)/10_finish.odb
	$(call run_layout,flow/hold_report.tcl,$<,,$(LOG_DIR)/hold_report.log,HOLD_SPEF=$(FINAL_DIR)/$(TOP).spef HOLD_REPORT=$(REPORT_DIR)/hold_cells.rpt)
	@cat $(REPORT_DIR)/hold_cells.rpt

# Spread of the port registers' clock arrival about the mean, counted as the
# sign-off's clock check counts it, on the routed layout
.PHONY: port-skew global-route-reports

port-skew: $(LAYOUT_DIR)/10_finish.odb
	$(call run_layout,flow/port_skew.tcl,$<,,$(LOG_DIR)/port_skew.log,SKEW_SPEF=$(FINAL_DIR)/$(TOP).spef SKEW_REPORT=$(REPORT_DIR)/port_skew.rpt)
	@cat $(REPORT_DIR)/port_skew.rpt

# Both reports at global route, timed on the router's estimate
global-route-reports: $(LAYOUT_DIR)/8_global_route.odb
	$(call run_layout,flow/hold_report.tcl,$<,,$(LOG_DIR)/hold_report_global_route.log,HOLD_WIRES=-global_routing HOLD_REPORT=$(REPORT_DIR)/hold_cells_global_route.rpt)
	$(call run_layout,flow/port_skew.tcl,$<,,$(LOG_DIR)/port_skew_global_route.log,SKEW_WIRES=-global_routing SKEW_REPORT=$(REPORT_DIR)/port_skew_global_route.rpt)
	@head -8 $(REPORT_DIR)/hold_cells_global_route.rpt
	@cat $(REPORT_DIR)/port_skew_global_route.rpt

# ============================================================================
# Picture
# ============================================================================

picture: doc/images/placed.png doc/images/routed.png

doc/images/routed.png: $(FINAL_DIR)/$(TOP).def flow/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 FLOW_IMAGE_HIDE='M5 M6 M7' \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }

doc/images/placed.png: $(LAYOUT_DIR)/6_detail_place.def flow/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)
