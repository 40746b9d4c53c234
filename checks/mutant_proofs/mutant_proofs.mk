# ----------------------------------------------------------------------------
# mutant_proofs.mk
# Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_SRC    := checks/mutant_proofs
MUTANT_DIR    := build/mutant-proofs
MUTANT_MACRO  := $(shell tclsh flow/kit_files.tcl macro_lib 2>/dev/null)
MUTANT_PROOFS := empty_flag oldest_reset slot_pointer
MUTANT_FAULTS := entry_reset:oldest_reset empty_last:empty_flag
PYTHON        ?= python3

# Seconds each proof may take, for the equivalence checker and for sby
MUTANT_LIMITS     := empty_flag:600 oldest_reset:600 slot_pointer:1800
MUTANT_SBY_LIMITS := empty_flag:600 oldest_reset:1200 slot_pointer:1800

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-sby mutant-proofs-sby-fault

# ============================================================================
# Harness
# ============================================================================

# $(call mutant_harness,proof,fault,work) writes the unit copies, both
# netlists and the sby miter of one proof.
define mutant_harness
( test -n "$(MUTANT_MACRO)" || { echo "mutant proofs: macro library not found"; exit 1; }; \
  rm -rf $(3) && mkdir -p $(3)/in; \
  $(PYTHON) $(MUTANT_SRC)/mutant_proofs.py --proof $(1) $(if $(2),--fault $(2)) --out $(3) \
    --macro-lib $(MUTANT_MACRO) || exit 1; \
  for side in golden candidate; do \
    ( cd $(3) && timeout 600 yosys -q -l $$side.log $$side.ys > /dev/null 2>&1 ) \
      || { tail -n 5 $(3)/$$side.log; echo "mutant proofs: $(1): $$side netlist not written"; exit 1; }; \
  done )
endef

# ============================================================================
# Proofs
# ============================================================================

# Every proof must end as proved. A difference, an open answer, a time-out
# or an error fails the target, and the other proofs still run.
mutant-proofs: eco-sources
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  work=$(MUTANT_DIR)/$$proof; begin=$$(date +%s); \
	  $(call mutant_harness,$$proof,,$$work) || { status=1; continue; }; \
	  built=$$(( $$(date +%s) - begin )); begin=$$(date +%s); \
	  limit=$$(printf "%s\n" $(MUTANT_LIMITS) | sed -n "s/^$$proof://p"); \
	  $(call run_mutant_equivalence,$$work,$$limit,$(MUTANT_MACRO)); \
	  verdict=$$(cat $$work/verdict.txt); seconds=$$(( $$(date +%s) - begin )); \
	  case "$$verdict" in proved) word=PROVED ;; refuted*) word=REFUTED; status=1 ;; \
	    open*) word=OPEN; status=1 ;; timeout) word=TIMEOUT; status=1 ;; *) word=ERROR; status=1 ;; esac; \
	  printf 'mutant proofs: %-13s %-8s %5d s (netlists %d s)\n' $$proof $$word $$seconds $$built; \
	  [ $$word = PROVED ] || echo "  not proved: $$verdict"; \
	done; \
	[ $$status -eq 0 ] && echo "mutant proofs: all proved" || echo "mutant proofs: not all proved"; \
	exit $$status

# Each real fault is built into the harness of the mutant it names and
# passes only if the proof then fails with a difference.
mutant-proofs-fault: eco-sources
	@status=0; \
	for pair in $(MUTANT_FAULTS); do \
	  fault=$${pair%%:*}; proof=$${pair##*:}; work=$(MUTANT_DIR)/fault-$$fault; begin=$$(date +%s); \
	  $(call mutant_harness,$$proof,$$fault,$$work) || { status=1; continue; }; \
	  limit=$$(printf "%s\n" $(MUTANT_LIMITS) | sed -n "s/^$$proof://p"); \
	  $(call run_mutant_equivalence,$$work,$$limit,$(MUTANT_MACRO)); \
	  verdict=$$(cat $$work/verdict.txt); seconds=$$(( $$(date +%s) - begin )); \
	  case "$$verdict" in \
	    refuted*) echo "mutant proof faults: $$fault in $$proof: refuted, as it must ($$seconds s)" ;; \
	    *) echo "mutant proof faults: $$fault in $$proof: not refuted ($$seconds s)"; status=1 ;; \
	  esac; \
	  echo "  $$verdict"; \
	done; \
	exit $$status

# ============================================================================
# Open-tool miters
# ============================================================================

# The same harnesses as miters in sby, both copies side by side with every
# output compared in every cycle. The empty flag runs ABC's signal
# correspondence before pdr, without which pdr did not finish in 9 minutes.
# $(call mutant_sby,work,limit) leaves the verdict in work/verdict.txt.
define mutant_sby
( cd $(1) && timeout $(2) sby -f proof.sby > sby.log 2>&1; status=$$?; \
  if [ $$status -eq 124 ]; then echo "timeout" > verdict.txt; \
  elif grep -q "DONE (PASS" sby.log; then echo "proved" > verdict.txt; \
  elif grep -q "DONE (FAIL" sby.log; then \
    echo "refuted: $$(grep -m 1 'failed assertion' sby.log | sed 's/.*failed assertion //')" > verdict.txt; \
  else echo "error: sby exit $$status" > verdict.txt; fi )
endef

mutant-proofs-sby: eco-sources
	@command -v sby > /dev/null || { echo "mutant proofs: sby not found"; exit 1; }
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  work=$(MUTANT_DIR)/sby-$$proof; \
	  $(call mutant_harness,$$proof,,$$work) || { status=1; continue; }; \
	  begin=$$(date +%s); \
	  limit=$$(printf "%s\n" $(MUTANT_SBY_LIMITS) | sed -n "s/^$$proof://p"); \
	  $(call mutant_sby,$$work,$$limit); \
	  verdict=$$(cat $$work/verdict.txt); seconds=$$(( $$(date +%s) - begin )); \
	  case "$$verdict" in proved) word=PROVED ;; refuted*) word=REFUTED; status=1 ;; \
	    timeout) word=TIMEOUT; status=1 ;; *) word=ERROR; status=1 ;; esac; \
	  printf 'mutant proofs, sby: %-13s %-8s %5d s\n' $$proof $$word $$seconds; \
	  [ $$word = PROVED ] || echo "  not proved: $$verdict"; \
	done; \
	exit $$status

mutant-proofs-sby-fault: eco-sources
	@command -v sby > /dev/null || { echo "mutant proofs: sby not found"; exit 1; }
	@status=0; \
	for pair in $(MUTANT_FAULTS); do \
	  fault=$${pair%%:*}; proof=$${pair##*:}; work=$(MUTANT_DIR)/sby-fault-$$fault; \
	  $(call mutant_harness,$$proof,$$fault,$$work) || { status=1; continue; }; \
	  begin=$$(date +%s); \
	  limit=$$(printf "%s\n" $(MUTANT_SBY_LIMITS) | sed -n "s/^$$proof://p"); \
	  $(call mutant_sby,$$work,$$limit); \
	  verdict=$$(cat $$work/verdict.txt); seconds=$$(( $$(date +%s) - begin )); \
	  case "$$verdict" in \
	    refuted*) echo "mutant proof faults, sby: $$fault in $$proof: refuted, as it must ($$seconds s)" ;; \
	    *) echo "mutant proof faults, sby: $$fault in $$proof: not refuted ($$seconds s)"; status=1 ;; \
	  esac; \
	  echo "  $$verdict"; \
	done; \
	exit $$status
