# ----------------------------------------------------------------------------
# check.mk
# Floorplan check targets of level fred_tall
# ----------------------------------------------------------------------------

# Each target runs make again with GRADE=fred_tall, which builds into
# build/tall with the level's settings.
TALL           := $(MAKE) --no-print-directory GRADE=fred_tall
TALL_PLACED    := build/tall/layout/6_detail_place.odb
TALL_FAULT_DIR := build/tall/fault

.PHONY: tall-floorplan-check tall-final-check tall-floorplan-check-fault

tall-floorplan-check:
	$(TALL) floorplan-check

tall-final-check:
	$(TALL) final-check

# ============================================================================
# Fault cases
# ============================================================================

# Each case breaks its own copy of the placed layout in one way. The check
# must fail on every copy and name the planted fault among the faults of its
# report, which follow its figures after a blank line.
TALL_FAULT_CASES := edge band macro outline

TALL_EXPECT_edge    := qin0_data[5] is on the north edge, not west
TALL_EXPECT_band    := qout0_data[3] lies outside band 0
TALL_EXPECT_macro   := g_dest[1].u_stage.u_ram_p0_lo.u_macro lies outside band 1
TALL_EXPECT_outline := differs from the frozen outline

tall-floorplan-check-fault:
	$(TALL) $(TALL_PLACED)
	$(TALL) $(addprefix tall-fault-,$(TALL_FAULT_CASES))
	@echo "floorplan check of fred_tall failed on every broken layout, as it must"

ifeq ($(GRADE),fred_tall)
.PHONY: $(addprefix tall-fault-,$(TALL_FAULT_CASES)) run-tall-fault-check

$(addprefix tall-fault-,$(TALL_FAULT_CASES)): tall-fault-%:
	@mkdir -p $(TALL_FAULT_DIR)/$* $(LOG_DIR)
	rm -f $(TALL_FAULT_DIR)/$*/floorplan_check_placed.rpt
	$(call run_layout,tests/cases/tall_faults.tcl,$(TALL_PLACED),$(TALL_FAULT_DIR)/$*/placed.odb,$(LOG_DIR)/tall_faults_$*.log,TALL_FAULT=$*)
	@if $(MAKE) --no-print-directory run-tall-fault-check CASE=$*; then \
	  echo "floorplan check passed the $* fault of fred_tall"; exit 1; fi
	@sed -n '/^$$/,$$p' $(TALL_FAULT_DIR)/$*/floorplan_check_placed.rpt | grep -F '$(TALL_EXPECT_$*)' \
	  || { echo "floorplan check missed the $* fault of fred_tall"; exit 1; }
	@echo "floorplan check failed on the $* fault, as it must"

run-tall-fault-check:
	$(call run_layout,checks/floorplan_check.tcl,$(TALL_FAULT_DIR)/$(CASE)/placed.odb,,$(LOG_DIR)/tall_fault_check_$(CASE).log,CHECK_STAGE=placed FLOW_REPORTS=$(TALL_FAULT_DIR)/$(CASE))
endif
