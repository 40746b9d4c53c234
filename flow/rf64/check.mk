# ----------------------------------------------------------------------------
# check.mk
# Floorplan check targets of level fred_rf64
# ----------------------------------------------------------------------------

# The fault cases run make again with GRADE=fred_rf64 (RF64, in rf64.mk).
RF64_PLACED     := build/rf64/layout/6_detail_place.odb
RF64_SWAPPED    := build/rf64/layout/3_scan_swap.odb
RF64_FAULT_DIR  := build/rf64/fault
RF64_FAULT_LOGS := $(RF64_FAULT_DIR)/logs

.PHONY: rf64-floorplan-check-fault rf64-floorplan-check-aside

# The layouts are read as they stand and never rebuilt from here, because a
# stage started by these targets would race a flow run of the level in the
# same folder.
define rf64_layout_needed
	@test -f $(1) || { echo "no $(1): build it with make rf64-place first"; exit 1; }
endef

# ============================================================================
# Check beside a flow run
# ============================================================================

# The check of the floorplan and placed layouts, reported into the fault
# folder, which leaves the reports and stamps of the build folder alone.
rf64-floorplan-check-aside:
	$(call rf64_layout_needed,$(RF64_SWAPPED))
	$(call rf64_layout_needed,$(RF64_PLACED))
	$(RF64) run-rf64-check-aside

# ============================================================================
# Fault cases
# ============================================================================

# Each case breaks its own copy of the placed layout in one way. The check
# must fail on every copy and name the planted fault among the faults of its
# report, which follow its figures after a blank line.
RF64_FAULT_CASES := missing master column edge outline middle

RF64_EXPECT_missing := staging macro u_ram_p1_hi s1 of destination 2 is missing
RF64_EXPECT_master  := g_dest[1].u_stage.u_ram_p0_lo.g_pair.u_macro_s0 is a fakeregfile_128x64, not fakeregfile_64x64
RF64_EXPECT_column  := column of destination 3 u_ram_p0_hi has a gap of
RF64_EXPECT_edge    := qin0_data[5] is on the north edge, not south
RF64_EXPECT_outline := um2, over the specification
RF64_EXPECT_middle  := lie more than 25 um from a spare group

rf64-floorplan-check-fault:
	$(call rf64_layout_needed,$(RF64_PLACED))
	$(RF64) $(addprefix rf64-fault-,$(RF64_FAULT_CASES))
	@echo "floorplan check of fred_rf64 failed on every broken layout, as it must"

ifeq ($(GRADE),fred_rf64)
.PHONY: $(addprefix rf64-fault-,$(RF64_FAULT_CASES)) run-rf64-fault-check run-rf64-check-aside

$(addprefix rf64-fault-,$(RF64_FAULT_CASES)): rf64-fault-%:
	@mkdir -p $(RF64_FAULT_DIR)/$* $(RF64_FAULT_LOGS)
	rm -f $(RF64_FAULT_DIR)/$*/floorplan_check_placed.rpt
	$(call run_layout,tests/cases/rf64_faults.tcl,$(RF64_PLACED),$(RF64_FAULT_DIR)/$*/placed.odb,$(RF64_FAULT_LOGS)/rf64_faults_$*.log,RF64_FAULT=$* FLOW_REPORTS=$(RF64_FAULT_DIR)/$*)
	@if $(MAKE) --no-print-directory run-rf64-fault-check CASE=$*; then \
	  echo "floorplan check passed the $* fault of fred_rf64"; exit 1; fi
	@sed -n '/^$$/,$$p' $(RF64_FAULT_DIR)/$*/floorplan_check_placed.rpt | grep -F '$(RF64_EXPECT_$*)' \
	  || { echo "floorplan check missed the $* fault of fred_rf64"; exit 1; }
	@echo "floorplan check failed on the $* fault, as it must"

run-rf64-fault-check:
	$(call run_layout,checks/floorplan_check.tcl,$(RF64_FAULT_DIR)/$(CASE)/placed.odb,,$(RF64_FAULT_LOGS)/rf64_fault_check_$(CASE).log,CHECK_STAGE=placed FLOW_REPORTS=$(RF64_FAULT_DIR)/$(CASE))

run-rf64-check-aside:
	@mkdir -p $(RF64_FAULT_DIR)/layout $(RF64_FAULT_LOGS)
	$(call run_layout,checks/floorplan_check.tcl,$(RF64_SWAPPED),,$(RF64_FAULT_LOGS)/floorplan_check_floorplan.log,CHECK_STAGE=floorplan FLOW_REPORTS=$(RF64_FAULT_DIR)/layout)
	$(call run_layout,checks/floorplan_check.tcl,$(RF64_PLACED),,$(RF64_FAULT_LOGS)/floorplan_check_placed.log,CHECK_STAGE=placed FLOW_REPORTS=$(RF64_FAULT_DIR)/layout)
endif
