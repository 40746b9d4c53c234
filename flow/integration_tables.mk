# ----------------------------------------------------------------------------
# integration_tables.mk
# Run tables of the integration notes
# ----------------------------------------------------------------------------

# The build whose reports fill the tables, and the run and commit that made
# it. The hold reports of the three levels are read from INTEGRATION_HOLD,
# which is the build itself unless they were written later (see below).
INTEGRATION_BUILD ?= build
INTEGRATION_HOLD  ?= $(INTEGRATION_BUILD)
INTEGRATION_DOC   ?= doc/integration.rst
INTEGRATION_WORK  := build/integration
RUN               ?=
RUN_COMMIT        ?=
PYTHON            ?= python3

# Every level must be in the build. A build made before fred_tall or
# fred_rf64 is read with INTEGRATION_TALL=no or INTEGRATION_RF64=no, which
# leaves that level's tables as they stand.
INTEGRATION_TALL  ?= yes
INTEGRATION_RF64  ?= yes

.PHONY: integration-tables integration-tables-fault integration-hold-reports

# ============================================================================
# Tables
# ============================================================================

# Every marked block of the notes and the spare map are rewritten in a copy,
# which replaces the notes only when both generators have passed, so that
# the notes never mix two runs.
integration-tables:
	@test -n "$(RUN)" -a -n "$(RUN_COMMIT)" || { echo "integration tables: give RUN and RUN_COMMIT"; exit 1; }
	@test -n "$(SPARE_MAP_LEFS)" || { echo "integration tables: kit cell LEFs not found"; exit 1; }
	@mkdir -p $(INTEGRATION_WORK)
	cp $(INTEGRATION_DOC) $(INTEGRATION_WORK)/notes.rst
	$(PYTHON) flow/integration_tables.py --build $(INTEGRATION_BUILD) --hold $(INTEGRATION_HOLD) \
	  --run $(RUN) --commit $(RUN_COMMIT) --tall $(INTEGRATION_TALL) --rf64 $(INTEGRATION_RF64) \
	  --doc $(INTEGRATION_WORK)/notes.rst
	$(PYTHON) flow/spare_map.py --def $(INTEGRATION_BUILD)/flow/final/fred.def \
	  $(foreach lef,$(SPARE_MAP_LEFS),--lef $(lef)) --used $(INTEGRATION_BUILD)/metal/layout/1_metal_edit.spares \
	  --run "run $(RUN) at $(RUN_COMMIT)" --doc $(INTEGRATION_WORK)/notes.rst
	mv $(INTEGRATION_WORK)/notes.rst $(INTEGRATION_DOC)

# ============================================================================
# Hold reports
# ============================================================================

# A build signed off before the hold reports joined make signoff gets them
# here from its routed databases. They are written under build/hold, never
# into that build, and the tables then take INTEGRATION_HOLD=build/hold.
# The databases are no prerequisites, so that no rule can rebuild them.
HOLD_OUT := build/hold

# $(call hold_report_of,database,level folder)
define hold_report_of
	@test -f $(INTEGRATION_BUILD)/$(1) || { echo "hold reports: $(INTEGRATION_BUILD)/$(1) not found"; exit 1; }
	@mkdir -p $(HOLD_OUT)/$(2)/reports $(HOLD_OUT)/$(2)/logs
	$(call run_layout,flow/hold_report.tcl,$(INTEGRATION_BUILD)/$(1),,$(HOLD_OUT)/$(2)/logs/hold_report.log,HOLD_SPEF=$(INTEGRATION_BUILD)/$(2)/final/$(TOP).spef HOLD_REPORT=$(HOLD_OUT)/$(2)/reports/hold_cells.rpt)
endef

integration-hold-reports:
	$(call hold_report_of,flow/layout/10_finish.odb,flow)
	$(call hold_report_of,eco/layout/7_eco_finish.odb,eco)
	$(call hold_report_of,metal/layout/3_metal_finish.odb,metal)
	@head -q -n 1 $(HOLD_OUT)/flow/reports/hold_cells.rpt $(HOLD_OUT)/eco/reports/hold_cells.rpt \
	  $(HOLD_OUT)/metal/reports/hold_cells.rpt

# ============================================================================
# Fault cases
# ============================================================================

# Each case gives the generator a copy of the build in which one report lacks
# a section. The case passes only if the generator then fails, names what is
# missing and leaves its copy of the notes as it was. The unbroken copy must
# pass first, so that the copying is not what fails.
INTEGRATION_FAULT  := build/fault/integration
INTEGRATION_FAULTS := signoff layout hold $(if $(filter yes,$(INTEGRATION_TALL)),tall) \
                      $(if $(filter yes,$(INTEGRATION_RF64)),rf64)

integration-tables-fault:
	@mkdir -p $(INTEGRATION_FAULT)
	@status=0; \
	for case in none $(INTEGRATION_FAULTS); do \
	  work=$(INTEGRATION_FAULT)/$$case; \
	  message=$$($(PYTHON) tests/cases/integration_faults.py --build $(INTEGRATION_BUILD) --hold $(INTEGRATION_HOLD) \
	    --out $$work --case $$case) || { echo "$$message"; status=1; continue; }; \
	  cp $(INTEGRATION_DOC) $$work/notes.rst; \
	  $(PYTHON) flow/integration_tables.py --build $$work/build --hold $$work/hold --run fault-$$case \
	    --commit 0000000 --tall $(INTEGRATION_TALL) --rf64 $(INTEGRATION_RF64) --doc $$work/notes.rst \
	    > $$work/output.txt 2>&1; result=$$?; \
	  sed 's/^/  /' $$work/output.txt; \
	  if [ $$case = none ]; then \
	    if [ $$result -eq 0 ]; then echo "integration faults: none: the unbroken copy passes, as it must"; \
	    else echo "integration faults: none: the unbroken copy fails"; status=1; fi; \
	  elif [ $$result -eq 0 ]; then echo "integration faults: $$case: the generator passed a broken report"; status=1; \
	  elif ! grep -qF "$$message" $$work/output.txt; then \
	    echo "integration faults: $$case: exit $$result without \"$$message\""; status=1; \
	  elif ! cmp -s $(INTEGRATION_DOC) $$work/notes.rst; then \
	    echo "integration faults: $$case: the notes were changed"; status=1; \
	  else echo "integration faults: $$case: exit $$result, notes unchanged, as it must"; fi; \
	done; \
	exit $$status
