# ----------------------------------------------------------------------------
# tb.mk
# Testbench builds and runs
# ----------------------------------------------------------------------------

include tools/sim.mk

TB_DIR       := build/tb
TB_TOP       := fred_tb
TB_PERIOD_NS := 0.889
TB_RTL       ?= $(if $(RTL_FILES),$(RTL_FILES),rtl/fred_pkg.sv $(filter-out rtl/fred_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TB_MODELS    := model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_128x64.sv
TB_SOURCES   := model/fred_ref_pkg.sv tb/fred_tb_pkg.sv tb/fred_tb_ahb_monitor.sv \
                tb/fred_tb_core_monitor.sv tb/fred_tb.sv
TB_FILES     := $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
TB_LIST      := $(TB_DIR)/files.f
TB_BIN       := $(TB_DIR)/obj/$(TB_TOP)
TB_LOGS      := $(TB_DIR)/logs

# One entry a run, plusargs joined by commas
TB_RUNS := test=workload test=latency test=random test=long_run test=ticket_race \
           test=shared_slot test=credits test=registers test=core_reset \
           test=fabric_reset test=both_resets test=random,seed=2,wide

TB_RESET_RUNS  := test=core_reset test=fabric_reset test=both_resets
TB_RESET_SEEDS := 1 2 3
TB_4STATE_RUN  := test=both_resets

# Seconds a single run may take before it counts as hung
TB_RUN_LIMIT := 120

.PHONY: bench bench-build bench-4state bench-reset-random

# ============================================================================
# Build
# ============================================================================

$(TB_LIST): FORCE
	@mkdir -p $(TB_DIR) $(TB_LOGS)
	@printf '%s\n' $(abspath $(TB_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TB_BIN): $(TB_LIST) $(TB_FILES)
	$(call SIM_2STATE_BUILD,$(TB_TOP),$(TB_LIST),$(TB_DIR)/obj) > $(TB_LOGS)/build.log 2>&1 \
	  || { grep -E '^%Error' $(TB_LOGS)/build.log | head -20; exit 1; }

bench-build: $(TB_BIN)

# ============================================================================
# Runs
# ============================================================================

# A run passes when its last line, after the simulator's own report, is
# BENCH PASS and it exits with status 0.
bench: $(TB_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(TB_LOGS)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(TB_RUN_LIMIT) $(TB_BIN) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-24s %-12s %6.2f s  exit %d\n' "$$run" "$$last" "$$seconds" "$$code"; \
	  if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$status

# Four-state run: no control output may be unknown once reset has acted,
# and the run ends with BENCH PASS like the two-state runs
bench-4state: $(TB_LIST)
	@log=$(TB_LOGS)/4state.log; \
	timeout $(TB_RUN_LIMIT) $(call SIM_4STATE,$(TB_TOP),$(TB_LIST),1,+$(TB_4STATE_RUN) +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	code=$$?; \
	unknown=$$(grep -c '^ERROR.* unknown' $$log); \
	others=$$(grep '^ERROR' $$log | grep -vc ' unknown'); \
	echo "four-state $(TB_4STATE_RUN): exit $$code, $$unknown unknown control outputs, $$others other errors"; \
	if ! grep -q '^SUMMARY' $$log || grep -q 'run stopped' $$log || [ $$code -ne 0 ]; then \
	  echo "four-state run did not finish"; tail -5 $$log; exit 1; fi; \
	if [ $$unknown -ne 0 ]; then grep '^ERROR.* unknown' $$log | head -10; exit 1; fi; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$others -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then grep '^ERROR' $$log | head -10; echo "four-state run ended $$last"; exit 1; fi

# Reset runs with the design started from random register contents
bench-reset-random: $(TB_LIST)
	@status=0; \
	for seed in $(TB_RESET_SEEDS); do \
	  for run in $(TB_RESET_RUNS); do \
	    log=$(TB_LOGS)/random-start-$$seed-$$run.log; \
	    timeout $(TB_RUN_LIMIT) $(call SIM_RANDOM_START,$(TB_TOP),$(TB_LIST),$$seed,fred,+$$run +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    printf 'start %d  %-20s %-12s exit %d\n' "$$seed" "$$run" "$$last" "$$code"; \
	    if [ "$$last" != "BENCH PASS" ] || [ $$code -ne 0 ]; then status=1; fi; \
	  done; \
	done; \
	exit $$status

FORCE:
