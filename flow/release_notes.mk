# ----------------------------------------------------------------------------
# release_notes.mk
# Run tables of the README and the release notes
# ----------------------------------------------------------------------------

# The build whose reports fill the tables, as for the integration tables,
# and the folder of the run records that hold the figures of older releases
RELEASE_BUILD   ?= $(INTEGRATION_BUILD)
RELEASE_HOLD    ?= $(INTEGRATION_HOLD)
RELEASE_RECORDS ?= runs
RELEASE_README  ?= README.rst
RELEASE_NOTES   ?= doc/release_notes.rst
RELEASE_TALL    ?= $(INTEGRATION_TALL)
RELEASE_RF64    ?= $(INTEGRATION_RF64)

# Read and write enables per macro per cycle of fred and fred_rf64 on the
# workload, for the basis of the macro power in the table of fred_rf64
RELEASE_ACTIVITY ?= $(RELEASE_BUILD)/activity/macro_activity.tsv
RELEASE_LEVELS    = --tall $(RELEASE_TALL) --rf64 $(RELEASE_RF64) \
                    $(if $(filter yes,$(RELEASE_RF64)),--activity $(RELEASE_ACTIVITY))

.PHONY: release-notes release-notes-fault

# ============================================================================
# Tables
# ============================================================================

release-notes:
	@test -n "$(RUN)" -a -n "$(RUN_COMMIT)" || { echo "release notes: give RUN and RUN_COMMIT"; exit 1; }
	$(PYTHON) flow/release_notes.py --build $(RELEASE_BUILD) --hold $(RELEASE_HOLD) --records $(RELEASE_RECORDS) \
	  --run $(RUN) --commit $(RUN_COMMIT) $(RELEASE_LEVELS) --readme $(RELEASE_README) --notes $(RELEASE_NOTES)

# ============================================================================
# Fault cases
# ============================================================================

# Each case gives the generator a copy of the build, the run records or the
# activity file in which one report, record or file lacks a section or a row.
# The case passes only if the generator then fails, names what is missing and
# leaves its copies of both documents as they were. The unbroken copy must
# pass first.
RELEASE_FAULT  := build/fault/release
RELEASE_FAULTS := signoff floorplan hold record $(if $(filter yes,$(RELEASE_TALL)),tall) \
                  $(if $(filter yes,$(RELEASE_RF64)),rf64 activity)
RELEASE_FAULT_ACTIVITY = $(if $(filter yes,$(RELEASE_RF64)),--activity $(RELEASE_ACTIVITY))

release-notes-fault:
	@mkdir -p $(RELEASE_FAULT)
	@status=0; \
	for case in none $(RELEASE_FAULTS); do \
	  work=$(RELEASE_FAULT)/$$case; \
	  message=$$($(PYTHON) tests/cases/release_faults.py --build $(RELEASE_BUILD) --hold $(RELEASE_HOLD) \
	    --records $(RELEASE_RECORDS) $(RELEASE_FAULT_ACTIVITY) --out $$work --case $$case) \
	    || { echo "$$message"; status=1; continue; }; \
	  cp $(RELEASE_README) $$work/README.rst; cp $(RELEASE_NOTES) $$work/release_notes.rst; \
	  $(PYTHON) flow/release_notes.py --build $$work/build --hold $$work/hold --records $$work/records \
	    --run fault-$$case --commit 0000000 --tall $(RELEASE_TALL) --rf64 $(RELEASE_RF64) \
	    $(if $(filter yes,$(RELEASE_RF64)),--activity $$work/activity/$(notdir $(RELEASE_ACTIVITY))) \
	    --readme $$work/README.rst --notes $$work/release_notes.rst > $$work/output.txt 2>&1; result=$$?; \
	  sed 's/^/  /' $$work/output.txt; \
	  if [ $$case = none ]; then \
	    if [ $$result -eq 0 ]; then echo "release faults: none: the unbroken copy passes, as it must"; \
	    else echo "release faults: none: the unbroken copy fails"; status=1; fi; \
	  elif [ $$result -eq 0 ]; then echo "release faults: $$case: the generator passed a broken copy"; status=1; \
	  elif ! grep -qF "$$message" $$work/output.txt; then \
	    echo "release faults: $$case: exit $$result without \"$$message\""; status=1; \
	  elif ! cmp -s $(RELEASE_README) $$work/README.rst || ! cmp -s $(RELEASE_NOTES) $$work/release_notes.rst; then \
	    echo "release faults: $$case: the documents were changed"; status=1; \
	  else echo "release faults: $$case: exit $$result, documents unchanged, as it must"; fi; \
	done; \
	exit $$status
