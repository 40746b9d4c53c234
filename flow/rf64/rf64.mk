# ----------------------------------------------------------------------------
# rf64.mk
# Level fred_rf64, the derivative built from 64-word register files
# ----------------------------------------------------------------------------

# Each target runs make again with GRADE=fred_rf64, which builds into
# build/rf64 from the derivative's file list (design_rf64.json) with fred's
# clocks and the level's own memories, floorplan, pins, spare sites and bump
# map.
RF64          := $(MAKE) --no-print-directory GRADE=fred_rf64
RF64_THREADS  := $(shell FLOW_GRADE=fred_rf64 tclsh flow/kit_files.tcl flow_threads 2>/dev/null)
RF64_VIEW     := build/views/fakeregfile_64x64.lib

.PHONY: rf64-synth rf64-floorplan rf64-place rf64-tree rf64-global-route rf64-route rf64-final rf64-gds \
        rf64-equivalence rf64-floorplan-check rf64-final-check rf64-timing early-rf64 early-route-rf64 \
        function-rf64 ci-rf64 rf64-bump-map rf64-picture rf64-layout

# Macro view that the sign-off reads, without the view's internal power, as
# for the 128-word file
$(RF64_VIEW): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib signoff/macro_power_view.tcl
	tclsh signoff/macro_power_view.tcl $< $@

ifeq ($(GRADE),fred_rf64)
signoff-timing $(STAMP_DIR)/early.ok early-route function-level: $(RF64_VIEW)
endif

# ============================================================================
# Flow
# ============================================================================

rf64-synth rf64-floorplan rf64-place rf64-tree rf64-global-route rf64-route rf64-final rf64-gds \
rf64-equivalence rf64-floorplan-check rf64-final-check:
	$(RF64) $(patsubst rf64-%,%,$@)

rf64-timing:
	$(RF64) signoff-timing

early-rf64:
	$(RF64) early

early-route-rf64:
	$(RF64) early-route

rf64-layout:
	$(RF64) build/rf64/final/$(TOP).gds build/rf64/final/$(TOP).def

# ============================================================================
# Checks
# ============================================================================

# Lock, design file and bench of the derivative's file list
function-rf64:
	$(RF64) function-level

# The bump map of the level's sign-off configuration must be the one that
# its M9 straps give.
RF64_PLACED_DEF := build/rf64/layout/6_detail_place.def

rf64-bump-map:
	$(RF64) $(RF64_PLACED_DEF)
	python3 flow/tall/bump_map.py --def $(RF64_PLACED_DEF) --config signoff/fred_rf64.toml --check

# One make call for the steps that CI runs, so that they share one build of
# the level: lock, design file and bench, flow through placement with its
# floorplan check, equivalence of the stitched netlist, early sign-off and
# the bump map
ci-rf64: $(RF64_VIEW)
	$(RF64) function-level floorplan-check equivalence early
	python3 flow/tall/bump_map.py --def $(RF64_PLACED_DEF) --config signoff/fred_rf64.toml --check

rf64-picture: doc/images/rf64_routed.png

doc/images/rf64_routed.png: build/rf64/final/$(TOP).def flow/picture.tcl
	@mkdir -p doc/images build/rf64/logs
	QT_QPA_PLATFORM=offscreen FLOW_GRADE=fred_rf64 FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 FLOW_IMAGE_HIDE='M5 M6 M7' \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > build/rf64/logs/picture_routed.log 2>&1 \
	  || { tail -20 build/rf64/logs/picture_routed.log; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff-fred_rf64

ifeq ($(GRADE),fred_rf64)
fred_rf64_FACTS ?= $(SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)
$(eval $(call handoff_level,fred_rf64,$(LAYOUT_DIR)/10_finish.odb,$(FINAL_DIR)/$(TOP)))
else
handoff-fred_rf64: $(RF64_VIEW)
	$(RF64) handoff-fred_rf64
endif

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the level, then the project's own checks on its
# routed layout
RF64_SIGNOFF_CHECKS := rf64-final-check rf64-scan-shift rf64-bench-4state rf64-hold-report handoff-fred_rf64 \
                       rf64-port-slack rf64-bump-map macro-activity

RF64_SCAN_LIBS := $(shell FLOW_GRADE=fred_rf64 tclsh flow/kit_files.tcl slow_libs macro_lib 2>/dev/null)
RF64_TB_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_rf64.json"))["files"]))' 2>/dev/null)

.PHONY: rf64-scan-shift rf64-bench-4state rf64-hold-report rf64-port-slack signoff-run-fred_rf64 \
        signoff-checks-fred_rf64 signoff-fred_rf64

rf64-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/rf64/final/$(TOP).v SCAN_DIR=build/rf64/scan \
	  SCAN_LIBS="$(RF64_SCAN_LIBS)"

rf64-bench-4state:
	$(MAKE) --no-print-directory bench-4state TB_DIR=build/rf64/tb TB_RTL="$(RF64_TB_RTL)" \
	  TB_MODELS="model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_64x64.sv"

rf64-hold-report:
	$(RF64) hold-report

rf64-port-slack:
	$(RF64) port-slack

signoff-run-fred_rf64: $(RF64_VIEW)
	@mkdir -p build/rf64/logs
	@status=0; \
	signoff run signoff/fred_rf64.toml -j $(RF64_THREADS) --record --out build/signoff-rf64 > build/rf64/logs/signoff.log 2>&1 || status=1; \
	tail -n 60 build/rf64/logs/signoff.log; \
	exit $$status

signoff-checks-fred_rf64:
	@status=0; \
	for check in $(RF64_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-fred_rf64: rf64-layout $(RF64_VIEW)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-fred_rf64 || status=1; \
	$(MAKE) --no-print-directory signoff-checks-fred_rf64 || status=1; \
	exit $$status

# ============================================================================
# Figures against fred
# ============================================================================

# Setup slack by structure on the routed layout, timed on the SS parasitics
# of the level's own sign-off, which must have run
RF64_MARGIN_DIR := build/rf64/margin/routed

.PHONY: rf64-margin rf64-figures rf64-figures-fault

rf64-margin:
	$(MAKE) --no-print-directory margin-grade MARGIN_DB= MARGIN_DEF=build/rf64/final/$(TOP).def \
	  MARGIN_SPEF=build/signoff-rf64/parasitics/SS.spef MARGIN_GRADE=fred_rf64 MARGIN_DIR=$(RF64_MARGIN_DIR)

# Tables of the routed derivative against fred, from the reports of both
# sign-offs and of the project's checks. FRED_FIGURES names the build of
# fred's release run.
FRED_FIGURES ?= build
RF64_FIGURE_ARGS = --base-report $(FRED_FIGURES)/signoff-full/report.json \
  --base-hold $(FRED_FIGURES)/flow/reports/hold_cells.rpt \
  --base-check $(FRED_FIGURES)/flow/reports/floorplan_check_routed.rpt \
  --base-margin $(FRED_FIGURES)/tall/margin/margin_base.rpt \
  --level-report build/signoff-rf64/report.json --level-hold build/rf64/reports/hold_cells.rpt \
  --level-check build/rf64/reports/floorplan_check_routed.rpt --level-margin $(RF64_MARGIN_DIR)/margin_grade.rpt

rf64-figures:
	python3 flow/rf64/layout_figures.py $(RF64_FIGURE_ARGS) > build/rf64/reports/layout_figures.rst
	@cat build/rf64/reports/layout_figures.rst

# A hold report without its port line must stop the tables.
rf64-figures-fault:
	@mkdir -p build/rf64/fault
	grep -v '^  port ' build/rf64/reports/hold_cells.rpt > build/rf64/fault/hold_cells.rpt
	@if python3 flow/rf64/layout_figures.py $(RF64_FIGURE_ARGS) --level-hold build/rf64/fault/hold_cells.rpt \
	     > /dev/null 2> build/rf64/fault/layout_figures.log; then \
	  echo "layout figures passed a hold report without its port line"; exit 1; fi
	@cat build/rf64/fault/layout_figures.log
	@echo "layout figures failed on the broken hold report, as they must"
