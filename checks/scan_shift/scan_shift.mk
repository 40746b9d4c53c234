# ----------------------------------------------------------------------------
# scan_shift.mk
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------

include tools/scan.mk

SCAN_SRC     := checks/scan_shift
SCAN_DIR     := build/scan
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/final/fred.v) build/flow/layout/5_scan_stitch.v)
SCAN_LIBS    := $(shell tclsh flow/kit_files.tcl slow_libs macro_lib 2>/dev/null)
SCAN_MODELS  := $(SCAN_DIR)/cells.v $(SCAN_DIR)/cells.json
SCAN_FAULTS  := swap tie gate
SCAN_LIMIT   := 300
PYTHON       ?= python3

.PHONY: scan-shift scan-shift-fault

# ============================================================================
# Cell models
# ============================================================================

$(SCAN_MODELS) &: $(SCAN_SRC)/cell_models.py $(SCAN_LIBS)
	@test -n "$(SCAN_LIBS)" || { echo "SCAN SHIFT FAIL: kit libraries not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) $< --verilog $(SCAN_DIR)/cells.v --facts $(SCAN_DIR)/cells.json $(SCAN_LIBS)

# ============================================================================
# Check
# ============================================================================

# $(call scan_run,netlist,work folder) is a single shell command, so that a
# fault case can expect it to fail.
define scan_run
( netlist=$(1); work=$(abspath $(2)); \
  test -f $$netlist || { echo "SCAN SHIFT FAIL: netlist $$netlist not found"; exit 1; }; \
  test -n "$(SCAN_SIM_VERSION)" || { echo "SCAN SHIFT FAIL: simulator $(SCAN_SIM) not found"; exit 1; }; \
  mkdir -p $$work && rm -f $$work/capture.txt $$work/chains.json; \
  $(PYTHON) $(SCAN_SRC)/scan_chains.py trace --netlist $$netlist --facts $(SCAN_DIR)/cells.json \
    --chains $$work/chains.json --stimulus $$work/stimulus.txt --physical $$work/physical.v \
    --report $$work/scan_shift.rpt || exit 1; \
  ( cd $$work && timeout $(SCAN_LIMIT) $(call SCAN_SIM_RUN,scan_shift_tb,$(abspath $(SCAN_DIR)/cells.v) \
    $$work/physical.v $(abspath $(1)) $(abspath $(SCAN_SRC)/scan_shift_tb.sv),+stimulus=stimulus.txt \
    +capture=capture.txt,sim.log) ); status=$$?; \
  if [ $$status -eq 124 ]; then echo "SCAN SHIFT FAIL: simulation timed out after $(SCAN_LIMIT) s"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -n 5 $$work/sim.log; echo "SCAN SHIFT FAIL: simulation exit $$status"; exit 1; fi; \
  $(PYTHON) $(SCAN_SRC)/scan_chains.py compare --chains $$work/chains.json --capture $$work/capture.txt \
    --report $$work/scan_shift.rpt )
endef

scan-shift: $(SCAN_MODELS)
	@start=$$(date +%s); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/run); status=$$?; \
	echo "scan shift: $(SCAN_NETLIST), $$(( $$(date +%s) - start )) s, report $(SCAN_DIR)/run/scan_shift.rpt"; \
	exit $$status

# ============================================================================
# Fault cases
# ============================================================================

# Each case breaks a copy of the netlist at chain positions taken from a
# trace of the netlist itself, and passes only if the check then fails with
# the message that the case names.
scan-shift-fault: $(SCAN_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: netlist $(SCAN_NETLIST) not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)/fault
	@$(PYTHON) $(SCAN_SRC)/scan_chains.py trace --netlist $(SCAN_NETLIST) --facts $(SCAN_DIR)/cells.json \
	  --chains $(SCAN_DIR)/fault/chains.json --stimulus $(SCAN_DIR)/fault/stimulus.txt \
	  --physical $(SCAN_DIR)/fault/physical.v --report $(SCAN_DIR)/fault/scan_shift.rpt > /dev/null \
	  || { echo "scan shift faults: the netlist itself does not trace"; exit 1; }
	@status=0; \
	for fault in $(SCAN_FAULTS); do \
	  expected=$$($(PYTHON) tests/cases/scan_faults.py --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/fault/chains.json \
	    --fault $$fault --output $(SCAN_DIR)/fault/$$fault.v | tee $(SCAN_DIR)/fault/$$fault.log | sed -n 's/.*expect "\(.*\)"/\1/p'); \
	  if [ -z "$$expected" ]; then cat $(SCAN_DIR)/fault/$$fault.log; echo "scan shift faults: $$fault not made"; status=1; continue; fi; \
	  if $(call scan_run,$(SCAN_DIR)/fault/$$fault.v,$(SCAN_DIR)/fault/$$fault) >> $(SCAN_DIR)/fault/$$fault.log 2>&1; then \
	    echo "scan shift faults: $$fault passed the check"; status=1; \
	  elif grep -q "SCAN SHIFT FAIL: .*$$expected" $(SCAN_DIR)/fault/$$fault.log; then \
	    echo "scan shift faults: $$fault failed the check, as it must"; \
	    grep -m 3 "SCAN SHIFT FAIL" $(SCAN_DIR)/fault/$$fault.log | sed 's/^/  /'; \
	  else \
	    echo "scan shift faults: $$fault failed the check, but not with \"$$expected\""; \
	    grep "SCAN SHIFT FAIL" $(SCAN_DIR)/fault/$$fault.log | head -3; status=1; \
	  fi; \
	done; \
	exit $$status
