# ----------------------------------------------------------------------------
# model.mk
# Murphi models and the throughput model
# ----------------------------------------------------------------------------

# The including Makefile keeps its own default goal
MODEL_GOAL    := $(.DEFAULT_GOAL)

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
PYTHON        ?= python3

.PHONY: model model-murphi model-perf model-rumur

model: model-murphi model-perf

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur (model/README.rst)"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# ----------------------------------------------------------------------------
# Murphi cases
# ----------------------------------------------------------------------------

# Each case names its model, the deadlock check of rumur, the constants it
# sets, the properties it drops and the error it must end with (none: it
# must pass). Dropped liveness keeps the larger variants under the limit, and
# the fixed workloads drop the cover points of the free workload. A case that
# must fail runs on one thread, so that its trace is the same every time.

protocol.model                    := protocol
protocol.check                    := stuck

protocol-rule3-dropped.model      := protocol
protocol-rule3-dropped.check      := stuck
protocol-rule3-dropped.set        := RULE_THREE=0
protocol-rule3-dropped.expect     := run out of ticket order in its tile

protocol-rule4-dropped.model      := protocol
protocol-rule4-dropped.check      := stuck
protocol-rule4-dropped.set        := RULE_FOUR=0
protocol-rule4-dropped.expect     := run out of ticket order in its tile

protocol-case-a.model             := protocol
protocol-case-a.check             := stuck
protocol-case-a.set               := WORKLOAD=1
protocol-case-a.drop              := cover

protocol-case-a-rule4-dropped.model  := protocol
protocol-case-a-rule4-dropped.check  := stuck
protocol-case-a-rule4-dropped.set    := WORKLOAD=1 RULE_FOUR=0
protocol-case-a-rule4-dropped.drop   := cover
protocol-case-a-rule4-dropped.expect := deadlock

protocol-case-b.model             := protocol
protocol-case-b.check             := stuck
protocol-case-b.set               := WORKLOAD=2
protocol-case-b.drop              := cover

protocol-case-b-rule3-dropped.model  := protocol
protocol-case-b-rule3-dropped.check  := stuck
protocol-case-b-rule3-dropped.set    := WORKLOAD=2 RULE_THREE=0
protocol-case-b-rule3-dropped.drop   := cover
protocol-case-b-rule3-dropped.expect := deadlock

pipeline.model                    := pipeline
pipeline.check                    := stuttering

pipeline-shared-read.model        := pipeline
pipeline-shared-read.check        := stuttering
pipeline-shared-read.set          := SHARED_READ=1
pipeline-shared-read.drop         := liveness

pipeline-masked-macro.model       := pipeline
pipeline-masked-macro.check       := stuttering
pipeline-masked-macro.set         := RDW_WORD=0 LOOKUP_RETRY=0
pipeline-masked-macro.drop        := liveness cover

pipeline-lookup-meets-insert.model  := pipeline
pipeline-lookup-meets-insert.check  := stuttering
pipeline-lookup-meets-insert.set    := LOOKUP_RETRY=0
pipeline-lookup-meets-insert.expect := invariant "every valid copy equals its slot" failed

pipeline-no-forwarding.model      := pipeline
pipeline-no-forwarding.check      := stuttering
pipeline-no-forwarding.set        := LOOKUP_FORWARD=0
pipeline-no-forwarding.expect     := invariant "every valid copy equals its slot" failed

pipeline-single-run.model         := pipeline
pipeline-single-run.check         := stuttering
pipeline-single-run.set           := SCENARIO=1
pipeline-single-run.drop          := cover

pipeline-single-run-two-entries.model  := pipeline
pipeline-single-run-two-entries.check  := stuttering
pipeline-single-run-two-entries.set    := SCENARIO=1 HEAD_DEPTH=2
pipeline-single-run-two-entries.drop   := cover
pipeline-single-run-two-entries.expect := single run lost a release cycle

MURPHI_CASES := protocol protocol-rule3-dropped protocol-rule4-dropped \
                protocol-case-a protocol-case-a-rule4-dropped \
                protocol-case-b protocol-case-b-rule3-dropped \
                pipeline pipeline-shared-read pipeline-masked-macro \
                pipeline-lookup-meets-insert pipeline-no-forwarding \
                pipeline-single-run pipeline-single-run-two-entries

MURPHI_VERDICTS := $(MURPHI_CASES:%=$(MODEL_OUT)/%.verdict)
DROP_LIVENESS   := -e '/^liveness /,/;/d'
DROP_COVER      := -e '/^ *cover "/d'

.PHONY: $(MURPHI_VERDICTS)

model-murphi: $(MURPHI_VERDICTS)
	@cat $(MURPHI_VERDICTS)

# ----------------------------------------------------------------------------
# One case: variant source, verifier, run, verdict
# ----------------------------------------------------------------------------

$(MURPHI_VERDICTS): $(MODEL_OUT)/%.verdict: model-rumur
	@rm -f $@
	@sed -E -e '' $(foreach c,$($*.set),-e 's/^(  $(word 1,$(subst =, ,$(c))) *): [^;]+;/\1: $(word 2,$(subst =, ,$(c)));/') \
	  $(if $(filter liveness,$($*.drop)),$(DROP_LIVENESS)) \
	  $(if $(filter cover,$($*.drop)),$(DROP_COVER)) \
	  $(MODEL_SRC)/murphi/$($*.model).m > $(MODEL_OUT)/$*.m
	@$(foreach c,$($*.set),grep -Eq '^  $(word 1,$(subst =, ,$(c))) *: $(word 2,$(subst =, ,$(c)));' $(MODEL_OUT)/$*.m || { echo "model $*: constant $(c) not set"; exit 1; };)
	@$(RUMUR) --quiet --threads $(if $($*.expect),1,$(MODEL_THREADS)) --deadlock-detection $($*.check) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@echo "model $*: running"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$*.log | tail -n 1); \
	found=$$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' $(MODEL_OUT)/$*.log); \
	if [ $$rc -eq 124 ]; then \
	  verdict="FAIL, cut at $(MODEL_LIMIT) s"; \
	elif [ -z '$($*.expect)' ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then verdict=PASS; else verdict="FAIL, $${found:-verifier exit $$rc}"; fi; \
	elif [ $$rc -ne 0 ] && [ "$$found" = '$($*.expect)' ]; then \
	  verdict="PASS, ends as expected with: $$found"; \
	else \
	  verdict="FAIL, expected '$($*.expect)' but got '$${found:-verifier exit $$rc}'"; \
	fi; \
	echo "model $*: $$verdict ($${states:-no} states, $$seconds s)" | tee $@; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

# ----------------------------------------------------------------------------
# Throughput model
# ----------------------------------------------------------------------------

MODEL_PERF := $(PYTHON) $(MODEL_SRC)/perf/fred_perf.py

perf-idle.args                := --workload idle
perf-sustained.args           := --workload sustained --require 3.7
perf-random.args              := --workload random
perf-sustained-record.args    := --workload sustained --crossbar record
perf-random-shared-slot.args  := --workload random --shared-slot

PERF_CASES := perf-idle perf-sustained perf-random perf-sustained-record \
              perf-random-shared-slot
PERF_LOGS  := $(PERF_CASES:%=$(MODEL_OUT)/%.log)

.PHONY: $(PERF_LOGS)

model-perf: $(PERF_LOGS)

$(PERF_LOGS): $(MODEL_OUT)/%.log:
	@mkdir -p $(MODEL_OUT)
	@echo "model $*: $(MODEL_PERF) $($*.args)"
	@$(MODEL_PERF) $($*.args) > $@ 2>&1 || { cat $@; echo "model $*: FAIL"; exit 1; }
	@cat $@
	@grep -q '^FIGURE ' $@ || { echo "model $*: FAIL, no FIGURE line"; exit 1; }

.DEFAULT_GOAL := $(MODEL_GOAL)
