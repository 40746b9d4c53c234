# ----------------------------------------------------------------------------
# metal_layout.mk
# Metal-only change on the routed fred_eco database
# ----------------------------------------------------------------------------

METAL_BUILD   ?= build/metal
METAL_SYNTH   ?= $(METAL_BUILD)/synth
METAL_LOGS    ?= $(METAL_BUILD)/logs
METAL_LAYOUT  ?= $(METAL_BUILD)/layout
METAL_FINAL   ?= $(METAL_BUILD)/final
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_START   := $(ECO_LAYOUT)/7_eco_finish.odb
METAL_SIGNOFF_DIR := build/signoff-metal

# The change keeps the wires of the nets it changes and routes the new
# connections on the lowest layers, so that fewer masks change.
METAL_LAYERS  := M2-M3

.PHONY: metal-edit metal-route metal-final metal-gds metal-equivalence metal-final-check \
        metal-scan-shift metal-bench-4state metal-bench-reset-random metal-hold-report metal-checks

# ============================================================================
# Netlist edit
# ============================================================================

metal-edit: $(METAL_LAYOUT)/1_metal_edit.odb

$(METAL_BUILD)/stamps/edit.sha: $(ECO_FINAL)/$(TOP).def FORCE
	$(call input_hash,$(METAL_START) eco/metal_edit.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(METAL_LAYOUT)/1_metal_edit.odb: $(METAL_BUILD)/stamps/edit.sha
	@mkdir -p $(METAL_LAYOUT) $(METAL_REPORTS) $(METAL_LOGS)
	$(call run_layout,eco/metal_edit.tcl,$(METAL_START),$@,$(METAL_LOGS)/1_metal_edit.log,FLOW_REPORTS=$(METAL_REPORTS))
	@cat $(METAL_REPORTS)/metal_edit.rpt

# ============================================================================
# Route of the changed nets alone
# ============================================================================

metal-route: $(METAL_LAYOUT)/2_metal_route.odb

$(METAL_BUILD)/stamps/route.sha: $(METAL_LAYOUT)/1_metal_edit.odb FORCE
	$(call input_hash,$(METAL_LAYOUT)/1_metal_edit.odb $(METAL_LAYOUT)/1_metal_edit.nets eco/route.tcl eco/wire_keep.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION) $(METAL_LAYERS))

$(METAL_LAYOUT)/2_metal_route.odb: $(METAL_BUILD)/stamps/route.sha
	$(call run_layout,eco/route.tcl,$(METAL_LAYOUT)/1_metal_edit.odb,$@,$(METAL_LOGS)/2_metal_route.log,ECO_NETS=$(METAL_LAYOUT)/1_metal_edit.nets ECO_HOLD=all ECO_KEEP=1 ECO_LAYERS=$(METAL_LAYERS) FLOW_REPORTS=$(METAL_REPORTS))
	@cat $(METAL_REPORTS)/eco_keep.rpt $(METAL_REPORTS)/eco_route.rpt

# ============================================================================
# Views and GDS
# ============================================================================

metal-final: $(METAL_FINAL)/$(TOP).def

$(METAL_BUILD)/stamps/finish.sha: $(METAL_LAYOUT)/2_metal_route.odb FORCE
	$(call input_hash,$(METAL_LAYOUT)/2_metal_route.odb $(METAL_LAYOUT)/1_metal_edit.spares eco/metal_finish.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(METAL_LAYOUT)/3_metal_finish.odb: $(METAL_BUILD)/stamps/finish.sha
	@mkdir -p $(METAL_FINAL)
	$(call run_layout,eco/metal_finish.tcl,$(METAL_LAYOUT)/2_metal_route.odb,$@,$(METAL_LOGS)/3_metal_finish.log,FLOW_FINAL=$(METAL_FINAL)/$(TOP) METAL_SPARES=$(METAL_LAYOUT)/1_metal_edit.spares FLOW_REPORTS=$(METAL_REPORTS))
	@cat $(METAL_REPORTS)/metal_final_scenes.rpt

$(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).v: $(METAL_LAYOUT)/3_metal_finish.odb
	@test -f $@

metal-gds: $(METAL_FINAL)/$(TOP).gds

$(METAL_BUILD)/stamps/gds.sha: $(METAL_FINAL)/$(TOP).def FORCE
	$(call input_hash,$(METAL_FINAL)/$(TOP).def flow/merge_gds.py flow/settings.tcl,$(shell klayout -v 2>/dev/null))

$(METAL_FINAL)/$(TOP).gds: $(METAL_BUILD)/stamps/gds.sha
	QT_QPA_PLATFORM=offscreen timeout 1200 klayout -zz -rd top=$(TOP) \
	  -rd def=$(METAL_FINAL)/$(TOP).def -rd out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	  -r flow/merge_gds.py > $(METAL_LOGS)/merge_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/merge_gds.log; exit 1; }
	@tail -n 1 $(METAL_LOGS)/merge_gds.log

# ============================================================================
# Equivalence with the patched RTL
# ============================================================================

# The flag's register lies in a spare flop under the spare's own name, so the
# job takes the edit's list of register pairs.
METAL_PAIRS := $(METAL_LAYOUT)/1_metal_edit.pairs

.PHONY: metal-equivalence-fault

metal-equivalence: $(METAL_BUILD)/stamps/equivalence.ok

$(METAL_PAIRS): $(METAL_LAYOUT)/1_metal_edit.odb
	@test -f $@

$(METAL_BUILD)/stamps/equivalence.sha: $(METAL_SYNTH)/ref.v $(METAL_SYNTH)/$(TOP).v $(METAL_FINAL)/$(TOP).v $(METAL_PAIRS) FORCE
	$(call input_hash,$(METAL_SYNTH)/ref.v $(METAL_FINAL)/$(TOP).v $(METAL_PAIRS) $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(METAL_BUILD)/stamps/equivalence.ok: $(METAL_BUILD)/stamps/equivalence.sha
	rm -f $@
	$(call run_equivalence,$(METAL_BUILD)/equivalence,$(METAL_SYNTH)/ref.v,$(METAL_FINAL)/$(TOP).v,$(METAL_SYNTH)/stages,$(METAL_LOGS)/equivalence.log,$(METAL_PAIRS))
	cp $< $@

# The same job with the flag flop named for another status flag, which the
# job must refute
METAL_FAULT_REGISTER := u_regs.ticket_empty_q

metal-equivalence-fault: $(METAL_BUILD)/stamps/equivalence.sha
	@mkdir -p $(METAL_BUILD)/fault
	awk -v register=$(METAL_FAULT_REGISTER) '{ $$2 = register; print }' $(METAL_PAIRS) > $(METAL_BUILD)/fault/wrong.pairs
	@if cmp -s $(METAL_PAIRS) $(METAL_BUILD)/fault/wrong.pairs; then \
	  echo "the pairs already name $(METAL_FAULT_REGISTER)"; exit 1; fi
	$(call run_refutation,$(METAL_BUILD)/equivalence-fault,$(METAL_SYNTH)/ref.v,$(METAL_FINAL)/$(TOP).v,$(METAL_SYNTH)/stages,$(METAL_LOGS)/equivalence_fault.log,$(METAL_BUILD)/fault/wrong.pairs)

# ============================================================================
# The project's own checks on the metal layout
# ============================================================================

metal-final-check: $(METAL_BUILD)/stamps/final_check.ok

$(METAL_BUILD)/stamps/final_check.sha: $(METAL_FINAL)/$(TOP).def FORCE
	$(call input_hash,$(METAL_LAYOUT)/3_metal_finish.odb $(METAL_LAYOUT)/1_metal_edit.spares checks/floorplan_check.tcl $(FLOW_BASE),$(LAYOUT_VERSION))

$(METAL_BUILD)/stamps/final_check.ok: $(METAL_BUILD)/stamps/final_check.sha
	rm -f $@
	$(call run_layout,checks/floorplan_check.tcl,$(METAL_LAYOUT)/3_metal_finish.odb,,$(METAL_LOGS)/floorplan_check_routed.log,CHECK_STAGE=routed CHECK_SPARES_USED=$(METAL_LAYOUT)/1_metal_edit.spares FLOW_REPORTS=$(METAL_REPORTS))
	@cat $(METAL_REPORTS)/floorplan_check_routed.rpt
	cp $< $@

metal-scan-shift: $(METAL_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_FINAL)/$(TOP).v SCAN_DIR=$(METAL_BUILD)/scan

METAL_DESIGN     := eco/metal_design.json
METAL_TB_RTL      = $(METAL_SRC)/rtl/fred_pkg.sv $(filter-out %/fred_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))
METAL_TB_SOURCES  = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(METAL_DESIGN)"))["bench"]["files"] if "/rtl/" not in f and "/macros/" not in f))')
METAL_TB_FILES    = TB_RTL="$(METAL_TB_RTL)" TB_MODELS="$(addprefix $(METAL_SRC)/,$(TB_MODELS))" TB_SOURCES="$(METAL_TB_SOURCES)"

metal-bench-4state: metal-sources
	$(MAKE) --no-print-directory bench-4state TB_DIR=$(METAL_BUILD)/tb $(METAL_TB_FILES)

metal-bench-reset-random: metal-sources
	$(MAKE) --no-print-directory bench-reset-random TB_DIR=$(METAL_BUILD)/tb-reset $(METAL_TB_FILES)

metal-hold-report: $(METAL_LAYOUT)/3_metal_finish.odb
	$(call run_layout,flow/hold_report.tcl,$<,,$(METAL_LOGS)/hold_report.log,HOLD_SPEF=$(METAL_FINAL)/$(TOP).spef HOLD_REPORT=$(METAL_REPORTS)/hold_cells.rpt)
	@cat $(METAL_REPORTS)/hold_cells.rpt

metal-checks: metal-final-check metal-scan-shift metal-bench-4state metal-bench-reset-random handoff-fred_metal

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff-fred_metal signoff-run-fred_metal signoff-checks-fred_metal

# The project's own checks of the level follow the sign-off's, the
# equivalence job with the edit's register pairs among them.
METAL_SIGNOFF_CHECKS += metal-equivalence metal-final-check metal-scan-shift metal-bench-4state \
                        metal-bench-reset-random handoff-fred_metal metal-hold-report

signoff-fred_metal: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).def $(METAL_SYNTH)/$(TOP).v metal-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-fred_metal || status=1; \
	$(MAKE) --no-print-directory signoff-checks-fred_metal || status=1; \
	exit $$status

signoff-run-fred_metal:
	@mkdir -p $(METAL_LOGS)
	@status=0; \
	signoff run signoff/fred_metal.toml -j $(THREADS) --record --out $(METAL_SIGNOFF_DIR) > $(METAL_LOGS)/signoff.log 2>&1 || status=1; \
	tail -n 60 $(METAL_LOGS)/signoff.log; \
	exit $$status

signoff-checks-fred_metal:
	@status=0; \
	for check in $(METAL_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
