# ----------------------------------------------------------------------------
# eco.mk
# Release throttle change on the routed fred database
# ----------------------------------------------------------------------------

ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src

.PHONY: eco-sources

# ============================================================================
# Patched sources
# ============================================================================

# The frozen RTL, bench and model are copied and patched, so that the frozen
# database still rebuilds from the files as they stand.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv model/macros/*.sv model/cells/*.sv))

eco-sources: $(ECO_SRC)/patched.sha

$(ECO_SRC)/patched.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@{ sha256sum $(ECO_PATCHES) $(ECO_COPIED); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model; \
	  mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model/macros $(ECO_SRC)/model/cells; \
	  for file in $(ECO_COPIED); do cp $$file $(ECO_SRC)/$$file; done; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; echo "patched sources in $(ECO_SRC)"; fi

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The patched RTL is synthesized whole, as the reference for equivalence and
# as the source of the new registers' cones.
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LOGS  := $(ECO_BUILD)/logs
ECO_RTL    = $(ECO_SRC)/rtl/fred_pkg.sv $(filter-out $(ECO_SRC)/rtl/fred_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH)/$(TOP).v $(ECO_SYNTH)/ref.v

$(ECO_BUILD)/stamps/synth.sha: $(ECO_SRC)/patched.sha FORCE
	$(call input_hash,$(ECO_RTL) $(SDC_FILES) $(SYNTHESIS_FILES) $(FLOW_BASE),$(SYNTHESIS_VERSION) $(notdir $(ECO_RTL)))

$(ECO_SYNTH)/$(TOP).v: RTL_FILES = $(ECO_RTL)
$(ECO_SYNTH)/$(TOP).v: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	rm -rf $(ECO_SYNTH)/stages
	$(call run_synthesis,$(ECO_SYNTH),$(ECO_LOGS)/synth.log)
	@cat $(ECO_SYNTH)/cell_count.rpt

$(ECO_SYNTH)/ref.v: RTL_FILES = $(ECO_RTL)
$(ECO_SYNTH)/ref.v: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	$(call run_reference,$@,$(ECO_LOGS)/reference.log)

# ============================================================================
# Netlist patch and placement
# ============================================================================

ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCH   := $(ECO_BUILD)/patch
FROZEN_DB   := $(LAYOUT_DIR)/10_finish.odb
KIT_LEFS    := $(shell tclsh flow/kit_files.tcl cell_lefs macro_lef 2>/dev/null)

.PHONY: eco-patch eco-place

eco-patch: $(ECO_PATCH)/edits.tcl

$(ECO_BUILD)/stamps/patch.sha: $(ECO_SYNTH)/$(TOP).v $(FINAL_DIR)/$(TOP).def FORCE
	$(call input_hash,$(ECO_SYNTH)/$(TOP).v $(FINAL_DIR)/$(TOP).v eco/cone_patch.py,$(KIT_LEFS))

$(ECO_PATCH)/edits.tcl: $(ECO_BUILD)/stamps/patch.sha
	@mkdir -p $(ECO_PATCH)
	python3 eco/cone_patch.py --patched $(ECO_SYNTH)/$(TOP).v --frozen $(FINAL_DIR)/$(TOP).v \
	  --lef $(KIT_LEFS) --edits $@ --report $(ECO_PATCH)/patch.rpt > $(ECO_LOGS)/patch.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/patch.log; exit 1; }
	@tail -6 $(ECO_PATCH)/patch.rpt

eco-place: $(ECO_LAYOUT)/1_eco_place.odb

$(ECO_BUILD)/stamps/place.sha: $(ECO_PATCH)/edits.tcl $(FINAL_DIR)/$(TOP).def FORCE
	$(call input_hash,$(ECO_PATCH)/edits.tcl $(FROZEN_DB) $(FINAL_DIR)/$(TOP).spef eco/place.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/1_eco_place.odb: $(ECO_BUILD)/stamps/place.sha
	@mkdir -p $(ECO_LAYOUT) $(ECO_REPORTS) $(ECO_LOGS)
	$(call run_layout,eco/place.tcl,$(FROZEN_DB),$@,$(ECO_LOGS)/1_eco_place.log,ECO_EDITS=$(ECO_PATCH)/edits.tcl ECO_FROZEN_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_REPORTS=$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/eco_place.rpt

# ============================================================================
# Routing
# ============================================================================

.PHONY: eco-route

eco-route: $(ECO_LAYOUT)/2_eco_route.odb

$(ECO_BUILD)/stamps/route.sha: $(ECO_LAYOUT)/1_eco_place.odb FORCE
	$(call input_hash,$(ECO_LAYOUT)/1_eco_place.odb $(ECO_LAYOUT)/1_eco_place.nets eco/route.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/2_eco_route.odb: $(ECO_BUILD)/stamps/route.sha
	$(call run_layout,eco/route.tcl,$(ECO_LAYOUT)/1_eco_place.odb,$@,$(ECO_LOGS)/2_eco_route.log,ECO_NETS=$(ECO_LAYOUT)/1_eco_place.nets FLOW_REPORTS=$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/eco_route.rpt

# ============================================================================
# Timing repair and its route
# ============================================================================

# Two rounds, because the route after a repair gives the new buffers wires
# that the repair could only estimate. A round with nothing to repair adds
# nothing and routes nothing.
.PHONY: eco-repair

eco-repair: $(ECO_LAYOUT)/6_eco_reroute.odb

# $(call eco_repair_round,input,repair,reroute)
define eco_repair_round
$(ECO_BUILD)/stamps/$(2).sha: $(ECO_LAYOUT)/$(1).odb FORCE
	$$(call input_hash,$(ECO_LAYOUT)/$(1).odb eco/repair.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/$(2).odb: $(ECO_BUILD)/stamps/$(2).sha
	@mkdir -p $(ECO_REPORTS)/$(2)
	$$(call run_layout,eco/repair.tcl,$(ECO_LAYOUT)/$(1).odb,$$@,$(ECO_LOGS)/$(2).log,FLOW_REPORTS=$(ECO_REPORTS)/$(2))
	@cat $(ECO_REPORTS)/$(2)/eco_repair.rpt

$(ECO_BUILD)/stamps/$(3).sha: $(ECO_LAYOUT)/$(2).odb FORCE
	$$(call input_hash,$(ECO_LAYOUT)/$(2).odb $(ECO_LAYOUT)/$(2).nets eco/route.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/$(3).odb: $(ECO_BUILD)/stamps/$(3).sha
	@mkdir -p $(ECO_REPORTS)/$(3)
	$$(call run_layout,eco/route.tcl,$(ECO_LAYOUT)/$(2).odb,$$@,$(ECO_LOGS)/$(3).log,ECO_NETS=$(ECO_LAYOUT)/$(2).nets FLOW_REPORTS=$(ECO_REPORTS)/$(3))
	@cat $(ECO_REPORTS)/$(3)/eco_route.rpt
endef

$(eval $(call eco_repair_round,2_eco_route,3_eco_repair,4_eco_reroute))
$(eval $(call eco_repair_round,4_eco_reroute,5_eco_repair,6_eco_reroute))

# ============================================================================
# Fill, views and GDS
# ============================================================================

ECO_FINAL := $(ECO_BUILD)/final

.PHONY: eco-final eco-gds eco-equivalence

eco-final: $(ECO_FINAL)/$(TOP).def

$(ECO_BUILD)/stamps/finish.sha: $(ECO_LAYOUT)/6_eco_reroute.odb FORCE
	$(call input_hash,$(ECO_LAYOUT)/6_eco_reroute.odb eco/finish.tcl $(FLOW_BASE) $(SDC_FILES),$(LAYOUT_VERSION))

$(ECO_LAYOUT)/7_eco_finish.odb: $(ECO_BUILD)/stamps/finish.sha
	@mkdir -p $(ECO_FINAL)
	$(call run_layout,eco/finish.tcl,$(ECO_LAYOUT)/6_eco_reroute.odb,$@,$(ECO_LOGS)/7_eco_finish.log,FLOW_FINAL=$(ECO_FINAL)/$(TOP) FLOW_REPORTS=$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/eco_final_scenes.rpt

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v: $(ECO_LAYOUT)/7_eco_finish.odb
	@test -f $@

eco-gds: $(ECO_FINAL)/$(TOP).gds

$(ECO_BUILD)/stamps/gds.sha: $(ECO_FINAL)/$(TOP).def FORCE
	$(call input_hash,$(ECO_FINAL)/$(TOP).def flow/merge_gds.py flow/settings.tcl,$(shell klayout -v 2>/dev/null))

$(ECO_FINAL)/$(TOP).gds: $(ECO_BUILD)/stamps/gds.sha
	QT_QPA_PLATFORM=offscreen timeout 1200 klayout -zz -rd top=$(TOP) \
	  -rd def=$(ECO_FINAL)/$(TOP).def -rd out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	  -r flow/merge_gds.py > $(ECO_LOGS)/merge_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/merge_gds.log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/merge_gds.log

# ============================================================================
# Equivalence of the ECO netlist with the patched RTL
# ============================================================================

eco-equivalence: $(ECO_BUILD)/stamps/equivalence.ok

$(ECO_BUILD)/stamps/equivalence.sha: $(ECO_SYNTH)/ref.v $(ECO_FINAL)/$(TOP).v FORCE
	$(call input_hash,$(ECO_SYNTH)/ref.v $(ECO_FINAL)/$(TOP).v $(EQUIVALENCE_FILES),$(EQUIVALENCE_VERSION))

$(ECO_BUILD)/stamps/equivalence.ok: $(ECO_BUILD)/stamps/equivalence.sha
	rm -f $@
	$(call run_equivalence,$(ECO_BUILD)/equivalence,$(ECO_SYNTH)/ref.v,$(ECO_FINAL)/$(TOP).v,$(ECO_SYNTH)/stages,$(ECO_LOGS)/equivalence.log)
	cp $< $@

# ============================================================================
# The project's own checks on the ECO layout
# ============================================================================

.PHONY: eco-final-check eco-scan-shift eco-bench-4state eco-bench-reset-random eco-checks

# Floorplan and scan targets on the routed ECO layout
eco-final-check: $(ECO_BUILD)/stamps/final_check.ok

$(ECO_BUILD)/stamps/final_check.sha: $(ECO_FINAL)/$(TOP).def FORCE
	$(call input_hash,$(ECO_LAYOUT)/7_eco_finish.odb checks/floorplan_check.tcl $(FLOW_BASE),$(LAYOUT_VERSION))

$(ECO_BUILD)/stamps/final_check.ok: $(ECO_BUILD)/stamps/final_check.sha
	rm -f $@
	$(call run_layout,checks/floorplan_check.tcl,$(ECO_LAYOUT)/7_eco_finish.odb,,$(ECO_LOGS)/floorplan_check_routed.log,CHECK_STAGE=routed FLOW_REPORTS=$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/floorplan_check_routed.rpt
	cp $< $@

# Scan shift through every chain of the ECO netlist
eco-scan-shift: $(ECO_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_DIR=$(ECO_BUILD)/scan

# Patched bench for the frozen bench targets. The lists are expanded when
# a recipe runs, after eco-sources has made the copies.
ECO_DESIGN     := eco/design.json
ECO_TB_RTL      = $(ECO_SRC)/rtl/fred_pkg.sv $(filter-out %/fred_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_TB_SOURCES  = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["bench"]["files"] if "/rtl/" not in f and "/macros/" not in f))')
ECO_TB_FILES    = TB_RTL="$(ECO_TB_RTL)" TB_MODELS="$(addprefix $(ECO_SRC)/,$(TB_MODELS))" TB_SOURCES="$(ECO_TB_SOURCES)"

# Four-state reset run of the patched RTL and bench
eco-bench-4state: eco-sources
	$(MAKE) --no-print-directory bench-4state TB_DIR=$(ECO_BUILD)/tb $(ECO_TB_FILES)

# Reset runs of the patched RTL and bench from random register contents
eco-bench-reset-random: eco-sources
	$(MAKE) --no-print-directory bench-reset-random TB_DIR=$(ECO_BUILD)/tb-reset $(ECO_TB_FILES)

eco-checks: eco-final-check eco-scan-shift eco-bench-4state eco-bench-reset-random retention-check

# ============================================================================
# Release loop slack of both levels
# ============================================================================

.PHONY: loop-slack

loop-slack: $(ECO_FINAL)/$(TOP).def $(FINAL_DIR)/$(TOP).def
	$(call run_layout,eco/loop_slack.tcl,$(FROZEN_DB),,$(ECO_LOGS)/loop_slack_fred.log,FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef LOOP_REPORT=$(ECO_REPORTS)/loop_slack_fred.rpt)
	$(call run_layout,eco/loop_slack.tcl,$(ECO_LAYOUT)/7_eco_finish.odb,,$(ECO_LOGS)/loop_slack_fred_eco.log,FLOW_SPEF=$(ECO_FINAL)/$(TOP).spef LOOP_REPORT=$(ECO_REPORTS)/loop_slack_fred_eco.rpt)
	@paste $(ECO_REPORTS)/loop_slack_fred.rpt $(ECO_REPORTS)/loop_slack_fred_eco.rpt | cut -c1-60

# ============================================================================
# Hold cells of the ECO layout
# ============================================================================

.PHONY: eco-hold-report

eco-hold-report: $(ECO_LAYOUT)/7_eco_finish.odb
	$(call run_layout,flow/hold_report.tcl,$<,,$(ECO_LOGS)/hold_report.log,HOLD_SPEF=$(ECO_FINAL)/$(TOP).spef HOLD_REPORT=$(ECO_REPORTS)/hold_cells.rpt)
	@cat $(ECO_REPORTS)/hold_cells.rpt

# ============================================================================
# Broken copies for the fabric reset checks
# ============================================================================

# The unbroken patched RTL must pass the fabric_reset run. Each case then
# breaks a copy of it and passes only if the run fails with the case's
# message as its first error, so that no other check stopped the run
# before the one that the case aims at. Not part of CI.
.PHONY: eco-bench-reset-faults

RESET_FAULTS      := data_after_fall start_in_reset
RESET_FAULT_DIR   := $(ECO_BUILD)/reset-faults
RESET_FAULT_RUN   := +test=fabric_reset +period_ns=$(TB_PERIOD_NS)
RESET_FAULT_BENCH  = $(abspath $(addprefix $(ECO_SRC)/,$(TB_MODELS)) $(ECO_TB_SOURCES))

# $(call reset_fault_list,RTL folder,list)
define reset_fault_list
{ echo $(abspath $(1))/fred_pkg.sv; ls $(abspath $(1))/*.sv | grep -v '/fred_pkg\.sv$$'; \
  printf '%s\n' $(RESET_FAULT_BENCH); } > $(2)
endef

eco-bench-reset-faults: eco-sources
	@mkdir -p $(RESET_FAULT_DIR)/unbroken
	@status=0; \
	log=$(RESET_FAULT_DIR)/unbroken/run.log; \
	$(call reset_fault_list,$(ECO_SRC)/rtl,$(RESET_FAULT_DIR)/unbroken/files.f); \
	timeout $(TB_RUN_LIMIT) $(call SIM_4STATE,$(TB_TOP),$(RESET_FAULT_DIR)/unbroken/files.f,1,$(RESET_FAULT_RUN)) > $$log 2>&1; \
	code=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ]; then \
	  echo "reset faults: unbroken: BENCH PASS, as it must"; \
	else \
	  echo "reset faults: unbroken: $$last, exit $$code, but it must pass"; grep -m 3 '^ERROR' $$log; status=1; \
	fi; \
	for case in $(RESET_FAULTS); do \
	  work=$(RESET_FAULT_DIR)/$$case; log=$$work.log; \
	  rm -rf $$work; mkdir -p $$work; \
	  $(PYTHON) tests/cases/reset_faults.py --source $(ECO_SRC)/rtl --case $$case --output $$work/rtl > $$log 2>&1 \
	    || { cat $$log; echo "reset faults: $$case: copy not made"; status=1; continue; }; \
	  expected=$$(sed -n 's/^reset faults: expect "\(.*\)"$$/\1/p' $$log); \
	  $(call reset_fault_list,$$work/rtl,$$work/files.f); \
	  timeout $(TB_RUN_LIMIT) $(call SIM_4STATE,$(TB_TOP),$$work/files.f,1,$(RESET_FAULT_RUN)) >> $$log 2>&1; \
	  code=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ]; then \
	    echo "reset faults: $$case: BENCH PASS, but it must fail"; status=1; \
	  elif [ -z "$$expected" ] || ! echo "$$first" | grep -Eq -- "$$expected"; then \
	    echo "reset faults: $$case: failed, but its first error is not the expected one"; \
	    echo "  expected: $$expected"; echo "  first:    $${first:-none}"; status=1; \
	  else \
	    echo "reset faults: $$case: $$last, exit $$code, first error as expected"; \
	    grep -m 3 '^ERROR' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status
