# ----------------------------------------------------------------------------
# analysis.mk
# Global-route analyses of fred_rf64
# ----------------------------------------------------------------------------

RF64_DIR           := build/rf64
RF64_ANALYSIS      := $(RF64_DIR)/analysis
RF64_ANALYSIS_LOGS := $(RF64_ANALYSIS)/logs
RF64_REPORTS       := $(RF64_DIR)/reports
RF64_ROUTE_DB      ?= $(RF64_DIR)/layout/8_global_route.odb
RF64_PICTURE_DEF   ?= $(RF64_DIR)/layout/7_clock_tree.def
RF64_FRED_DB       ?= build/flow/layout/8_global_route.odb
RF64_ANALYSIS_THREADS := 4

.PHONY: rf64-analysis rf64-row-tracks rf64-row-tracks-fault rf64-congestion-map rf64-read-write-paths \
        rf64-early-ir rf64-early-ir-fault rf64-gr-picture

rf64-analysis: rf64-row-tracks rf64-congestion-map rf64-read-write-paths rf64-early-ir rf64-gr-picture

# The databases are read where they lie and never made here, so that a
# detailed route of the level may run beside these targets.
define rf64_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "rf64 analysis: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(RF64_ANALYSIS_LOGS) $(RF64_REPORTS)
endef

# ============================================================================
# Tracks across the staging row
# ============================================================================

ROW_TRACKS_REPORT      ?= $(RF64_REPORTS)/row_tracks.rpt
ROW_TRACKS_FRED_REPORT ?= $(RF64_REPORTS)/row_tracks_fred.rpt
ROW_TRACKS_MAP         ?= $(RF64_ANALYSIS)/row_tracks_map.tsv
ROW_TRACKS_FRED_MAP    ?= $(RF64_ANALYSIS)/row_tracks_fred_map.tsv

# $(call row_tracks,database,grade,form,report,map,log)
define row_tracks
	$(call run_layout,flow/rf64/row_tracks.tcl,$(1),,$(6),FLOW_GRADE=$(2) ROW_TRACKS_THREADS=$(RF64_ANALYSIS_THREADS) \
	  ROW_TRACKS_FORM=$(3) ROW_TRACKS_REPORT=$(4) ROW_TRACKS_MAP=$(5))
	@tail -n 1 $(6)
endef

# The level's columns of two macros and fred's single row
rf64-row-tracks:
	$(call rf64_inputs,$(RF64_ROUTE_DB) $(RF64_FRED_DB))
	$(call row_tracks,$(RF64_ROUTE_DB),fred_rf64,columns,$(ROW_TRACKS_REPORT),$(ROW_TRACKS_MAP),$(RF64_ANALYSIS_LOGS)/row_tracks.log)
	$(call row_tracks,$(RF64_FRED_DB),fred,row,$(ROW_TRACKS_FRED_REPORT),$(ROW_TRACKS_FRED_MAP),$(RF64_ANALYSIS_LOGS)/row_tracks_fred.log)

# Each form must stop on the other level's layout, for its own reason.
rf64-row-tracks-fault:
	$(call rf64_inputs,$(RF64_ROUTE_DB) $(RF64_FRED_DB))
	@mkdir -p $(RF64_ANALYSIS)/fault
	@status=0; \
	for case in columns:fred:$(RF64_FRED_DB):"16 staging macros found, 32 expected" \
	            row:fred_rf64:$(RF64_ROUTE_DB):"is one of a column"; do \
	  form=$${case%%:*}; rest=$${case#*:}; grade=$${rest%%:*}; rest=$${rest#*:}; \
	  database=$${rest%%:*}; expected=$${rest#*:}; log=$(RF64_ANALYSIS)/fault/row_tracks_$$form.log; \
	  FLOW_IN=$$database FLOW_GRADE=$$grade ROW_TRACKS_THREADS=$(RF64_ANALYSIS_THREADS) ROW_TRACKS_FORM=$$form \
	    ROW_TRACKS_REPORT=$(RF64_ANALYSIS)/fault/row_tracks_$$form.rpt ROW_TRACKS_MAP= \
	    timeout $(LAYOUT_LIMIT) $(LAYOUT) -exit flow/rf64/row_tracks.tcl > $$log 2>&1; \
	  if [ $$? -eq 0 ]; then \
	    echo "row tracks passed the $$form form on the wrong layout"; status=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "row tracks failed the $$form case, but not on \"$$expected\":"; tail -n 2 $$log; status=1; \
	  else \
	    echo "row tracks failed the $$form case, as it must: $$(grep -o 'row tracks: .*' $$log | tail -n 1)"; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Congestion pictures
# ============================================================================

RF64_MAP_SCALE := 2

# All layers, and the vertical layers that cross the row
rf64-congestion-map:
	$(call rf64_inputs,$(ROW_TRACKS_MAP))
	python3 flow/tall/congestion_map.py $(ROW_TRACKS_MAP) doc/images/rf64_gr_congestion.png --scale $(RF64_MAP_SCALE)
	python3 flow/tall/congestion_map.py $(ROW_TRACKS_MAP) doc/images/rf64_gr_congestion_vertical.png \
	  --scale $(RF64_MAP_SCALE) --layers M3 M5 M7

# ============================================================================
# Read and write paths
# ============================================================================

PATHS_CORNER := ss
PATHS_WIRES  := -global_routing
PATHS_REPORT ?= $(RF64_REPORTS)/read_write_paths.rpt

# $(call read_write_paths,database,grade,listing,log)
define read_write_paths
	$(call run_layout,flow/rf64/read_write_paths.tcl,$(1),,$(4),FLOW_GRADE=$(2) PATHS_THREADS=$(RF64_ANALYSIS_THREADS) \
	  PATHS_CORNER=$(PATHS_CORNER) PATHS_WIRES=$(PATHS_WIRES) PATHS_SDC=constraints/func.sdc PATHS_LIST=$(3))
	@tail -n 1 $(4)
endef

rf64-read-write-paths:
	$(call rf64_inputs,$(RF64_ROUTE_DB) $(RF64_FRED_DB))
	$(call read_write_paths,$(RF64_ROUTE_DB),fred_rf64,$(RF64_REPORTS)/read_write_paths_rf64.tsv,$(RF64_ANALYSIS_LOGS)/read_write_paths.log)
	$(call read_write_paths,$(RF64_FRED_DB),fred,$(RF64_REPORTS)/read_write_paths_fred.tsv,$(RF64_ANALYSIS_LOGS)/read_write_paths_fred.log)
	python3 flow/rf64/read_write_report.py $(RF64_REPORTS)/read_write_paths_rf64.tsv \
	  $(RF64_REPORTS)/read_write_paths_fred.tsv $(PATHS_REPORT)

# ============================================================================
# Early supply drop
# ============================================================================

# The sign-off's power and ir checks need the final DEF, which its
# configuration names and an including file may not override, so the drop
# is estimated here on the global-route database with the sign-off's bump
# map. Cells switch at the timer's vectorless activity.
IR_DIR       ?= $(RF64_DIR)/early-ir
IR_MACRO_MW  ?= 1.5
IR_LIMIT_PCT := 2

# $(call early_ir,folder,macro mW,log)
define early_ir
	$(call run_layout,flow/rf64/early_ir.tcl,$(RF64_ROUTE_DB),,$(3),FLOW_GRADE=fred_rf64 IR_THREADS=$(RF64_ANALYSIS_THREADS) \
	  IR_CORNER=tt IR_MACRO_LIB=$(RF64_VIEW) IR_SDC=constraints/func.sdc IR_WIRES=-global_routing IR_ACTIVITY=0.1 \
	  IR_MACRO_MW=$(2) IR_CONFIG=signoff/fred_rf64.toml IR_SOURCE_SIZE=0.4 IR_DIR=$(1) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	  IR_REPORT=$(1)/early_ir.rpt)
endef

rf64-early-ir: $(RF64_VIEW)
	$(call rf64_inputs,$(RF64_ROUTE_DB))
	@mkdir -p $(IR_DIR)
	$(call early_ir,$(IR_DIR),$(IR_MACRO_MW),$(IR_DIR)/early_ir.log)
	@tail -n 1 $(IR_DIR)/early_ir.log
	@cat $(IR_DIR)/early_ir.rpt

# Four times the macro power must take a rail over the limit.
IR_FAULT_DIR := $(RF64_ANALYSIS)/fault/early-ir

rf64-early-ir-fault: $(RF64_VIEW)
	$(call rf64_inputs,$(RF64_ROUTE_DB))
	@mkdir -p $(IR_FAULT_DIR)
	@if FLOW_IN=$(RF64_ROUTE_DB) FLOW_GRADE=fred_rf64 IR_THREADS=$(RF64_ANALYSIS_THREADS) IR_CORNER=tt \
	    IR_MACRO_LIB=$(RF64_VIEW) IR_SDC=constraints/func.sdc IR_WIRES=-global_routing IR_ACTIVITY=0.1 IR_MACRO_MW=6 \
	    IR_CONFIG=signoff/fred_rf64.toml IR_SOURCE_SIZE=0.4 IR_DIR=$(IR_FAULT_DIR) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	    IR_REPORT=$(IR_FAULT_DIR)/early_ir.rpt timeout $(LAYOUT_LIMIT) $(LAYOUT) -exit flow/rf64/early_ir.tcl \
	    > $(IR_FAULT_DIR)/early_ir.log 2>&1; then \
	  echo "early ir passed four times the macro power"; exit 1; \
	elif ! grep -q "over the limit" $(IR_FAULT_DIR)/early_ir.log; then \
	  echo "early ir failed on four times the macro power, but not on the limit:"; \
	  tail -n 2 $(IR_FAULT_DIR)/early_ir.log; exit 1; \
	else \
	  echo "early ir failed on four times the macro power, as it must: $$(grep -o 'early ir: .*' $(IR_FAULT_DIR)/early_ir.log | tail -n 1)"; \
	fi

# ============================================================================
# Layout picture
# ============================================================================

rf64-gr-picture: doc/images/rf64_global_route.png

doc/images/rf64_global_route.png: flow/picture.tcl
	$(call rf64_inputs,$(RF64_PICTURE_DEF))
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_GRADE=fred_rf64 FLOW_DEF=$(RF64_PICTURE_DEF) FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1000 \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(RF64_ANALYSIS_LOGS)/picture_global_route.log 2>&1 \
	  || { tail -20 $(RF64_ANALYSIS_LOGS)/picture_global_route.log; exit 1; }

# ============================================================================
# Port reference
# ============================================================================

# The registers that the router's reading and the sign-off's pick as the
# port budgets' reference, with their arrivals, on the routed layout and the
# effective constraints of the level's own sign-off, which must have run
REFERENCE_DB      ?= $(RF64_DIR)/layout/10_finish.odb
REFERENCE_SPEF    ?= $(RF64_DIR)/final/$(TOP).spef
REFERENCE_SIGNOFF ?= build/signoff-rf64/timing/func
REFERENCE_REPORT  ?= $(RF64_REPORTS)/port_reference.rpt
REFERENCE_PORTS   := qout3_data[74] qout1_data[56] qin0_ready tkt_ready

.PHONY: rf64-port-reference rf64-port-reference-fault rf64-port-hold-trace

# $(call port_reference,signoff folder,report,log)
define port_reference
	$(call run_layout,flow/rf64/port_reference.tcl,$(REFERENCE_DB),,$(3),FLOW_GRADE=fred_rf64 REFERENCE_SPEF=$(REFERENCE_SPEF) \
	  REFERENCE_SIGNOFF=$(1) REFERENCE_REPORT=$(2) REFERENCE_PORTS='$(REFERENCE_PORTS)')
endef

rf64-port-reference:
	$(call rf64_inputs,$(REFERENCE_DB) $(REFERENCE_SPEF) $(REFERENCE_SIGNOFF)/SS/effective.sdc $(REFERENCE_SIGNOFF)/FF/effective.sdc)
	$(call port_reference,$(REFERENCE_SIGNOFF),$(REFERENCE_REPORT),$(RF64_ANALYSIS_LOGS)/port_reference.log)
	@cat $(REFERENCE_REPORT)

# Without the sign-off's effective constraints the report must stop.
rf64-port-reference-fault:
	$(call rf64_inputs,$(REFERENCE_DB) $(REFERENCE_SPEF))
	@mkdir -p $(RF64_ANALYSIS)/fault/reference/SS $(RF64_ANALYSIS)/fault/reference/FF
	@log=$(RF64_ANALYSIS)/fault/port_reference.log; \
	if FLOW_IN=$(REFERENCE_DB) FLOW_GRADE=fred_rf64 FLOW_REPORTS=$(RF64_ANALYSIS)/fault REFERENCE_SPEF=$(REFERENCE_SPEF) \
	    REFERENCE_SIGNOFF=$(RF64_ANALYSIS)/fault/reference REFERENCE_REPORT=$(RF64_ANALYSIS)/fault/port_reference.rpt \
	    REFERENCE_PORTS='$(REFERENCE_PORTS)' timeout $(LAYOUT_LIMIT) $(LAYOUT) -exit flow/rf64/port_reference.tcl > $$log 2>&1; then \
	  echo "port reference passed without the sign-off's constraints"; exit 1; \
	elif ! grep -q "no effective constraints at" $$log; then \
	  echo "port reference failed, but not on the missing constraints:"; tail -n 3 $$log; exit 1; \
	else \
	  echo "port reference stopped without the sign-off's constraints, as it must"; \
	fi

# ============================================================================
# Hold cells on the ports
# ============================================================================

# One stage with a hold repair is run again from the build's database into
# a scratch folder, under a port reading and macro setting of its own, and
# port_hold_trace.tcl lists each output port that its hold repair pads with
# the hold slack that each scene read before it. Under the level's own
# settings the stage's database equals the build's.
HOLD_TRACE_STAGE    ?= global_route
HOLD_TRACE_READING  ?= signoff
HOLD_TRACE_MACROS   ?= 0
HOLD_TRACE_DIR      := $(RF64_ANALYSIS)/trace/$(HOLD_TRACE_STAGE)_$(HOLD_TRACE_READING)_$(HOLD_TRACE_MACROS)
HOLD_TRACE_INPUT_clock_tree   := 6_detail_place
HOLD_TRACE_INPUT_global_route := 7_clock_tree
HOLD_TRACE_INPUT_detail_route := 8_global_route
HOLD_TRACE_OUTPUT_clock_tree   := 7_clock_tree
HOLD_TRACE_OUTPUT_global_route := 8_global_route
HOLD_TRACE_OUTPUT_detail_route := 9_detail_route

rf64-port-hold-trace:
	@test -n "$(HOLD_TRACE_INPUT_$(HOLD_TRACE_STAGE))" || { echo "port hold trace: no stage $(HOLD_TRACE_STAGE)"; exit 1; }
	$(call rf64_inputs,$(RF64_DIR)/layout/$(HOLD_TRACE_INPUT_$(HOLD_TRACE_STAGE)).odb)
	@rm -rf $(HOLD_TRACE_DIR) && mkdir -p $(HOLD_TRACE_DIR)
	@printf 'set port_reference %s\nset port_reference_macros %s\nsource flow/rf64/port_hold_trace.tcl\n' \
	  $(HOLD_TRACE_READING) $(HOLD_TRACE_MACROS) > $(HOLD_TRACE_DIR)/trial.tcl
	$(call run_layout,flow/$(HOLD_TRACE_STAGE).tcl,$(RF64_DIR)/layout/$(HOLD_TRACE_INPUT_$(HOLD_TRACE_STAGE)).odb,$(HOLD_TRACE_DIR)/$(HOLD_TRACE_OUTPUT_$(HOLD_TRACE_STAGE)).odb,$(HOLD_TRACE_DIR)/stage.log,FLOW_GRADE=fred_rf64 FLOW_TRIAL=$(HOLD_TRACE_DIR)/trial.tcl PORT_TRACE_REPORT=$(HOLD_TRACE_DIR)/trace.txt FLOW_REPORTS=$(HOLD_TRACE_DIR))
	@test -s $(HOLD_TRACE_DIR)/trace.txt || { echo "port hold trace: the stage ran no hold repair"; exit 1; }
	@if cmp -s $(HOLD_TRACE_DIR)/$(HOLD_TRACE_OUTPUT_$(HOLD_TRACE_STAGE)).odb $(RF64_DIR)/layout/$(HOLD_TRACE_OUTPUT_$(HOLD_TRACE_STAGE)).odb; then \
	  echo "port hold trace: the stage's database equals the build's"; \
	else echo "port hold trace: the stage's database differs from the build's"; fi
	@cat $(HOLD_TRACE_DIR)/trace.txt
