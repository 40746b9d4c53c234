# ----------------------------------------------------------------------------
# tall.mk
# Level fred_tall, the frozen RTL in a tall outline
# ----------------------------------------------------------------------------

# Each target runs make again with GRADE=fred_tall, which builds into
# build/tall with fred's clocks and the level's own floorplan, pins, spare
# sites and bump map.
TALL          := $(MAKE) --no-print-directory GRADE=fred_tall
TALL_FAULT    := build/tall/fault
TALL_THREADS  := $(shell FLOW_GRADE=fred_tall tclsh flow/kit_files.tcl flow_threads 2>/dev/null)

.PHONY: tall-synth tall-floorplan tall-place tall-tree tall-global-route tall-route tall-final tall-gds \
        tall-equivalence tall-timing early-tall early-route-tall \
        function-tall ci-tall tall-bump-map tall-bump-map-fault tall-picture

# ============================================================================
# Flow
# ============================================================================

tall-synth tall-floorplan tall-place tall-tree tall-global-route tall-route tall-final tall-gds tall-equivalence:
	$(TALL) $(patsubst tall-%,%,$@)

tall-timing:
	$(TALL) signoff-timing

early-tall: $(MACRO_VIEW)
	$(TALL) early

early-route-tall: $(MACRO_VIEW)
	$(TALL) early-route

# ============================================================================
# Checks
# ============================================================================

# Lock, design file and bench. The level runs at fred's clocks, so the bench
# is fred's own.
function-tall: $(MACRO_VIEW)
	$(TALL) function-level

# The bump map of the level's sign-off configuration must be the one that
# its M9 straps give.
TALL_PLACED_DEF := build/tall/layout/6_detail_place.def

tall-bump-map:
	$(TALL) $(TALL_PLACED_DEF)
	python3 flow/tall/bump_map.py --def $(TALL_PLACED_DEF) --config signoff/fred_tall.toml --check

# fred's grid gives another map, which the check must refuse.
tall-bump-map-fault:
	@if python3 flow/tall/bump_map.py --def $(FINAL_DIR)/$(TOP).def --config signoff/fred_tall.toml --check; then \
	  echo "bump map check passed the straps of fred's outline"; exit 1; fi
	@echo "bump map check failed on fred's straps, as it must"

# One make call for the steps that CI runs, so that they share one build of
# the level
ci-tall: $(MACRO_VIEW)
	$(TALL) function-level floorplan-check equivalence early
	python3 flow/tall/bump_map.py --def $(TALL_PLACED_DEF) --config signoff/fred_tall.toml --check

tall-picture: doc/images/tall_routed.png

doc/images/tall_routed.png: build/tall/final/$(TOP).def flow/picture.tcl
	@mkdir -p doc/images build/tall/logs
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=500 FLOW_IMAGE_HIDE='M5 M6 M7' \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > build/tall/logs/picture_routed.log 2>&1 \
	  || { tail -20 build/tall/logs/picture_routed.log; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff-fred_tall tall-port-slack

ifeq ($(GRADE),fred)
handoff-fred_tall:
	$(TALL) handoff-fred_tall

tall-port-slack:
	$(TALL) port-slack
else ifeq ($(GRADE),fred_tall)
fred_tall_FACTS ?= $(SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)
$(eval $(call handoff_level,fred_tall,$(LAYOUT_DIR)/10_finish.odb,$(FINAL_DIR)/$(TOP)))
endif

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the level, then the project's own checks on it
TALL_SIGNOFF_CHECKS := tall-routed-check tall-scan-shift tall-bench-4state tall-hold-report handoff-fred_tall \
                       tall-port-slack tall-bump-map

.PHONY: tall-layout tall-routed-check tall-scan-shift tall-bench-4state tall-hold-report signoff-run-fred_tall \
        signoff-checks-fred_tall signoff-fred_tall

tall-layout:
	$(TALL) build/tall/final/$(TOP).gds build/tall/final/$(TOP).def

tall-routed-check:
	$(TALL) final-check

tall-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/tall/final/$(TOP).v SCAN_DIR=build/tall/scan

tall-bench-4state:
	$(MAKE) --no-print-directory bench-4state TB_DIR=build/tall/tb

tall-hold-report:
	$(TALL) hold-report

signoff-run-fred_tall:
	@mkdir -p build/tall/logs
	@status=0; \
	signoff run signoff/fred_tall.toml -j $(TALL_THREADS) --record --out build/signoff-tall > build/tall/logs/signoff.log 2>&1 || status=1; \
	tail -n 60 build/tall/logs/signoff.log; \
	exit $$status

signoff-checks-fred_tall:
	@status=0; \
	for check in $(TALL_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-fred_tall: tall-layout $(MACRO_VIEW)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-fred_tall || status=1; \
	$(MAKE) --no-print-directory signoff-checks-fred_tall || status=1; \
	exit $$status
