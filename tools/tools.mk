# ----------------------------------------------------------------------------
# tools.mk
# Tool invocations of the flow
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck

# Versions enter the stage hashes, so a new tool redoes its stages.
SYNTHESIS_VERSION   := $(shell $(SYNTHESIS) --version 2>/dev/null)
LAYOUT_VERSION      := $(shell $(LAYOUT) --version 2>/dev/null | head -1)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null | head -1)

# Scripts of the tools, which enter the stage hashes too
SYNTHESIS_FILES   := tools/synth.tcl
EQUIVALENCE_FILES := tools/eqcheck/prepare.tcl

# Hard limits on each run, in seconds
SYNTHESIS_LIMIT   := 900
LAYOUT_LIMIT      := 1800
EQUIVALENCE_LIMIT := 1200

EQUIVALENCE_THREADS := 4

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synthesis,out_dir,log)
define run_synthesis
	@test -n "$(SYNTHESIS_VERSION)" || { echo "synthesis tool $(SYNTHESIS) not found"; exit 1; }
	timeout $(SYNTHESIS_LIMIT) $(SYNTHESIS) tools/synth.tcl $(1) $(RTL_FILES) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# $(call run_reference,out_file,log): the RTL as word-level cells, without the
# scan outputs that only the layout drives
define run_reference
	@test -n "$(REFERENCE_LIBS)" || { echo "kit libraries not found"; exit 1; }
	timeout $(SYNTHESIS_LIMIT) $(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================

# $(call run_layout,script,in,out,log,more variables)
define run_layout
	@test -n "$(LAYOUT_VERSION)" || { echo "layout tool $(LAYOUT) not found"; exit 1; }
	FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_REPORTS=$(REPORT_DIR) $(5) \
	  timeout $(LAYOUT_LIMIT) $(LAYOUT) -exit $(1) > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef

# ============================================================================
# Equivalence
# ============================================================================

# $(call run_equivalence,work,reference,netlist,stages,log,pairs): the job runs in
# the real folder behind the build link, with its inputs one folder below.
# The pairs file is optional.
define run_equivalence
	@test -n "$(EQUIVALENCE_VERSION)" || { echo "equivalence tool $(EQUIVALENCE) not found"; exit 1; }
	tclsh $(EQUIVALENCE_FILES) -threads $(EQUIVALENCE_THREADS) $(if $(6),-pairs $(6)) $(1) $(2) $(3) $(4) $(REFERENCE_LIBS)
	cd $$(realpath $(1)) && timeout $(EQUIVALENCE_LIMIT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	cp $(1)/run.log $(5)
endef

# $(call run_refutation,work,reference,netlist,stages,log,pairs): the same job
# on a wrong pairing, which passes only where eqcheck finds a difference
# (exit 1) at one of the outputs that the pairs add
define run_refutation
	@test -n "$(EQUIVALENCE_VERSION)" || { echo "equivalence tool $(EQUIVALENCE) not found"; exit 1; }
	tclsh $(EQUIVALENCE_FILES) -threads $(EQUIVALENCE_THREADS) -pairs $(6) $(1) $(2) $(3) $(4) $(REFERENCE_LIBS)
	cd $$(realpath $(1)) && timeout $(EQUIVALENCE_LIMIT) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m 1 "Found difference for PO" run.log | cut -c1-400; tail -1 run.log | cut -c1-400; \
	  if [ $$status -ne 1 ]; then echo "equivalence: exit $$status on a wrong pairing, not refuted"; exit 1; fi; \
	  grep -q "Found difference for PO: paired_" run.log \
	    || { echo "equivalence: the difference is not at a paired register"; exit 1; }
	cp $(1)/run.log $(5)
	@echo "equivalence: the wrong pairing was refuted, as it must be"
endef

# $(call run_mutant_equivalence,work,limit,libs): one mutant proof on the
# two netlists in work/in, whose verdict line goes to work/verdict.txt
define run_mutant_equivalence
( work=$$(realpath $(1)); tools=$$(realpath tools/eqcheck); \
  if [ -z "$(EQUIVALENCE_VERSION)" ]; then echo "error: equivalence tool $(EQUIVALENCE) not found" > $$work/verdict.txt; exit 0; fi; \
  rm -f $$work/report.json $$work/trace.vcd; \
  tclsh $$tools/mutant_proof.tcl job $$work $(2) $(3); \
  cd $$work && timeout $(2) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
  tclsh $$tools/mutant_proof.tcl verdict $$work $$? > $$work/verdict.txt )
endef
