# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of a routed level
# ----------------------------------------------------------------------------

HANDOFF_THREADS    := 4
HANDOFF_CORNERS    := ss tt ff
HANDOFF_MODE_FILES := $(shell tclsh flow/kit_files.tcl flow_modes 2>/dev/null)
HANDOFF_MODES      := $(filter-out %.sdc,$(HANDOFF_MODE_FILES))
HANDOFF_MAIN_MODE  := $(firstword $(HANDOFF_MODES))
HANDOFF_RC_FILES   := $(shell tclsh flow/kit_files.tcl rcx_rules rc_script 2>/dev/null)
HANDOFF_FAULT      := build/handoff/fault

# $(call handoff_upper,corner)
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: handoff-fault handoff-run-check handoff-run-top handoff-run-readback

# ============================================================================
# Steps
# ============================================================================

# $(call handoff_inputs,files): each input must exist and hold something,
# because sha256sum in a pipe would hash its own error message.
define handoff_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "hand-off input $$file is missing or empty"; exit 1; }; \
	done
endef

# $(call handoff_filled,file)
define handoff_filled
	@test -s $(1) || { echo "$(1) was not written or is empty"; exit 1; }
endef

# $(call handoff_copy,from,to)
define handoff_copy
	@mkdir -p $(dir $(2))
	cp $(1) $(2)
	$(call handoff_filled,$(2))
endef

# $(call handoff_manifest,level,views,out)
define handoff_manifest
	@test -n "$(HANDOFF_MODES)" || { echo "no modes in the flow settings"; exit 1; }
	@{ echo "Hand-off views of $(1)"; echo; \
	  printf '%-18s %12s  %s\n' file bytes sha256; \
	  for file in $(2); do \
	    printf '%-18s %12s  %s\n' $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1); \
	  done; echo; \
	  echo "The SPEF is the level's final one. The extraction rules hold one"; \
	  echo "model, and a fresh extraction of the database matched the file."; \
	} > $(3).new
	@mv $(3).new $(3)
endef

# $(call handoff_top,database,spef,lef,view,sdc,facts,corner,work): the
# reference arrivals and netlist come from the flat level, then the view is
# timed in the small top.
define handoff_top
	@mkdir -p $(8)/logs
	$(call run_layout,flow/handoff_top.tcl,$(1),,$(8)/logs/top_$(7)_flat.log,HANDOFF_PHASE=flat HANDOFF_CORNER=$(7) HANDOFF_SPEF=$(2) HANDOFF_FACTS=$(6) HANDOFF_PREPARED=$(8)/top_$(7).tcl HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(8))
	$(call run_layout,flow/handoff_top.tcl,,,$(8)/logs/top_$(7).log,HANDOFF_PHASE=top HANDOFF_CORNER=$(7) HANDOFF_LEF=$(3) HANDOFF_VIEW=$(4) HANDOFF_SDC=$(5) HANDOFF_FACTS=$(6) HANDOFF_PREPARED=$(8)/top_$(7).tcl HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(8))
	@tail -n 1 $(8)/logs/top_$(7).log
endef

# ============================================================================
# Views of one level
# ============================================================================

# $(call handoff_level,LEVEL,DATABASE,FINAL) makes handoff-LEVEL from the
# level's database and the final files FINAL.def, .gds, .v and .spef. Any of
# LEVEL_DEF, _GDS, _NETLIST, _SPEF and _HANDOFF (the output folder) may be
# set ahead of the call.
define handoff_level
$(1)_DATABASE ?= $(2)
$(1)_DEF      ?= $(3).def
$(1)_GDS      ?= $(3).gds
$(1)_NETLIST  ?= $(3).v
$(1)_SPEF     ?= $(3).spef
$(1)_HANDOFF  ?= build/handoff/$(1)
$(1)_WORK     := build/handoff/$(1)/work
$(1)_FACTS    ?= build/signoff/$(1)/timing/$(HANDOFF_MAIN_MODE)
$(1)_LIBS     := $$(patsubst %,$$($(1)_HANDOFF)/$(TOP)_%.lib,$(HANDOFF_CORNERS))
$(1)_SDCS     := $$(patsubst %,$$($(1)_HANDOFF)/$(TOP)_%.sdc,$(HANDOFF_MODES))
$(1)_VIEWS    := $$(addprefix $$($(1)_HANDOFF)/$(TOP),.gds .v .spef .lef) $$($(1)_LIBS) $$($(1)_SDCS)

.PHONY: handoff-$(1)

handoff-$(1): $$($(1)_HANDOFF)/manifest.txt
	@cat $$<

# Stage hashes
$$($(1)_WORK)/stamps/gds.sha: $$($(1)_GDS) FORCE
	$$(call handoff_inputs,$$($(1)_GDS))
	$$(call input_hash,$$($(1)_GDS),)
$$($(1)_WORK)/stamps/netlist.sha: $$($(1)_NETLIST) FORCE
	$$(call handoff_inputs,$$($(1)_NETLIST))
	$$(call input_hash,$$($(1)_NETLIST),)
$$($(1)_WORK)/stamps/parasitics.sha: $$($(1)_DATABASE) $$($(1)_SPEF) FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE) $$($(1)_SPEF) $$(HANDOFF_RC_FILES))
	$$(call input_hash,$$($(1)_DATABASE) $$($(1)_SPEF) $$(HANDOFF_RC_FILES) flow/handoff_parasitics.tcl $$(FLOW_BASE) $$(SDC_FILES),$$(LAYOUT_VERSION))
$$($(1)_WORK)/stamps/abstract.sha: $$($(1)_DATABASE) FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE))
	$$(call input_hash,$$($(1)_DATABASE) flow/handoff_abstract.tcl $$(FLOW_BASE),$$(LAYOUT_VERSION))
$$(patsubst %,$$($(1)_WORK)/stamps/timing_%.sha,$(HANDOFF_CORNERS)): $$($(1)_WORK)/stamps/timing_%.sha: $$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef)
	$$(call input_hash,$$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef flow/handoff_timing.tcl $$(FLOW_BASE) $$(SDC_FILES),$$(LAYOUT_VERSION) $(1) $$*)
$$(patsubst %,$$($(1)_WORK)/stamps/sdc_%.sha,$(HANDOFF_MODES)): $$($(1)_WORK)/stamps/sdc_%.sha: $$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef)
	$$(call input_hash,$$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef flow/handoff_sdc.tcl $$(FLOW_BASE) $$(SDC_FILES),$$(LAYOUT_VERSION) $$*)
$$(patsubst %,$$($(1)_WORK)/stamps/top_%.sha,$(HANDOFF_CORNERS)): $$($(1)_WORK)/stamps/top_%.sha: $$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef $$($(1)_HANDOFF)/$(TOP).lef $$($(1)_HANDOFF)/$(TOP)_%.lib $$($(1)_HANDOFF)/$(TOP)_$(HANDOFF_MAIN_MODE).sdc FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE) $$($(1)_FACTS)/$$(call handoff_upper,$$*)/sta.tsv)
	$$(call input_hash,$$($(1)_DATABASE) $$($(1)_HANDOFF)/$(TOP).spef $$($(1)_HANDOFF)/$(TOP).lef $$($(1)_HANDOFF)/$(TOP)_$$*.lib $$($(1)_HANDOFF)/$(TOP)_$(HANDOFF_MAIN_MODE).sdc $$($(1)_FACTS)/$$(call handoff_upper,$$*)/sta.tsv flow/handoff_top.tcl $$(FLOW_BASE) $$(SDC_FILES),$$(LAYOUT_VERSION) $$*)
$$($(1)_WORK)/stamps/check.sha: $$($(1)_DATABASE) $$($(1)_DEF) $$($(1)_HANDOFF)/$(TOP).lef $$($(1)_LIBS) $$($(1)_SDCS) FORCE
	$$(call handoff_inputs,$$($(1)_DATABASE) $$($(1)_DEF))
	$$(call input_hash,$$($(1)_DATABASE) $$($(1)_DEF) $$($(1)_HANDOFF)/$(TOP).lef $$($(1)_LIBS) $$($(1)_SDCS) flow/handoff_check.tcl $$(FLOW_BASE),$$(LAYOUT_VERSION))

# Copies
$$($(1)_HANDOFF)/$(TOP).gds: $$($(1)_WORK)/stamps/gds.sha
	$$(call handoff_copy,$$($(1)_GDS),$$@)

$$($(1)_HANDOFF)/$(TOP).v: $$($(1)_WORK)/stamps/netlist.sha
	$$(call handoff_copy,$$($(1)_NETLIST),$$@)

# The final SPEF is handed off only if a fresh extraction of the database,
# made as the finish stage makes it, gives the same file.
$$($(1)_HANDOFF)/$(TOP).spef: $$($(1)_WORK)/stamps/parasitics.sha
	@mkdir -p $$($(1)_WORK)/logs
	$$(call run_layout,flow/handoff_parasitics.tcl,$$($(1)_DATABASE),$$($(1)_WORK)/extracted.spef,$$($(1)_WORK)/logs/parasitics.log,HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	$$(call handoff_filled,$$($(1)_WORK)/extracted.spef)
	@cmp -s $$($(1)_WORK)/extracted.spef $$($(1)_SPEF) || \
	  { echo "$$($(1)_SPEF) differs from a fresh extraction of $$($(1)_DATABASE)"; exit 1; }
	rm $$($(1)_WORK)/extracted.spef
	$$(call handoff_copy,$$($(1)_SPEF),$$@)

# Abstract
$$($(1)_HANDOFF)/$(TOP).lef: $$($(1)_WORK)/stamps/abstract.sha
	@mkdir -p $$(dir $$@) $$($(1)_WORK)/logs
	$$(call run_layout,flow/handoff_abstract.tcl,$$($(1)_DATABASE),$$@,$$($(1)_WORK)/logs/abstract.log,HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	$$(call handoff_filled,$$@)

# Timing views by corner
$$($(1)_LIBS): $$($(1)_HANDOFF)/$(TOP)_%.lib: $$($(1)_WORK)/stamps/timing_%.sha
	@mkdir -p $$(dir $$@) $$($(1)_WORK)/logs
	$$(call run_layout,flow/handoff_timing.tcl,$$($(1)_DATABASE),$$@,$$($(1)_WORK)/logs/timing_$$*.log,HANDOFF_CORNER=$$* HANDOFF_LEVEL=$(1) HANDOFF_SPEF=$$($(1)_HANDOFF)/$(TOP).spef HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	$$(call handoff_filled,$$@)

# Constraints and their read-back
$$($(1)_SDCS): $$($(1)_HANDOFF)/$(TOP)_%.sdc: $$($(1)_WORK)/stamps/sdc_%.sha
	@mkdir -p $$(dir $$@) $$($(1)_WORK)/logs
	$$(call run_layout,flow/handoff_sdc.tcl,$$($(1)_DATABASE),$$@,$$($(1)_WORK)/logs/sdc_$$*.log,HANDOFF_MODE=$$* HANDOFF_RECORD=$$($(1)_WORK)/sdc_$$*.ports HANDOFF_SPEF=$$($(1)_HANDOFF)/$(TOP).spef HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	$$(call handoff_filled,$$@)
	$$(call run_layout,flow/handoff_sdc.tcl,$$($(1)_DATABASE),,$$($(1)_WORK)/logs/sdc_$$*_readback.log,HANDOFF_MODE=$$* HANDOFF_READBACK=$$@ HANDOFF_RECORD=$$($(1)_WORK)/sdc_$$*.ports HANDOFF_SPEF=$$($(1)_HANDOFF)/$(TOP).spef HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	@tail -n 1 $$($(1)_WORK)/logs/sdc_$$*_readback.log

# Each timing view in a small top, against the flat sign-off's slack at the
# same corner
$$(patsubst %,$$($(1)_WORK)/stamps/top_%.ok,$(HANDOFF_CORNERS)): $$($(1)_WORK)/stamps/top_%.ok: $$($(1)_WORK)/stamps/top_%.sha
	@rm -f $$@
	$$(call handoff_top,$$($(1)_DATABASE),$$($(1)_HANDOFF)/$(TOP).spef,$$($(1)_HANDOFF)/$(TOP).lef,$$($(1)_HANDOFF)/$(TOP)_$$*.lib,$$($(1)_HANDOFF)/$(TOP)_$(HANDOFF_MAIN_MODE).sdc,$$($(1)_FACTS)/$$(call handoff_upper,$$*)/sta.tsv,$$*,$$($(1)_WORK))
	cp $$< $$@

# Abstract and timing checks
$$($(1)_WORK)/stamps/check.ok: $$($(1)_WORK)/stamps/check.sha $$(patsubst %,$$($(1)_WORK)/stamps/top_%.ok,$(HANDOFF_CORNERS))
	@rm -f $$@
	$$(call run_layout,flow/handoff_check.tcl,$$($(1)_DATABASE),,$$($(1)_WORK)/logs/check.log,HANDOFF_DEF=$$($(1)_DEF) HANDOFF_LEF=$$($(1)_HANDOFF)/$(TOP).lef HANDOFF_SDC=$$($(1)_HANDOFF)/$(TOP)_$(HANDOFF_MAIN_MODE).sdc HANDOFF_LIBS='$$(foreach corner,$(HANDOFF_CORNERS),$$(corner) $$($(1)_HANDOFF)/$(TOP)_$$(corner).lib)' HANDOFF_THREADS=$$(HANDOFF_THREADS) FLOW_REPORTS=$$($(1)_WORK))
	@cat $$($(1)_WORK)/handoff_check.rpt
	cp $$< $$@

$$($(1)_HANDOFF)/manifest.txt: $$($(1)_VIEWS) $$($(1)_WORK)/stamps/check.ok
	$$(call handoff_manifest,$(1),$$($(1)_VIEWS),$$@)
endef

fred_FACTS     ?= $(SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)
fred_eco_FACTS ?= $(ECO_SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)
fred_metal_FACTS ?= $(METAL_SIGNOFF_DIR)/timing/$(HANDOFF_MAIN_MODE)

$(eval $(call handoff_level,fred,$(LAYOUT_DIR)/10_finish.odb,$(FINAL_DIR)/$(TOP)))
$(eval $(call handoff_level,fred_eco,$(ECO_LAYOUT)/7_eco_finish.odb,$(ECO_FINAL)/$(TOP)))
$(eval $(call handoff_level,fred_metal,$(METAL_LAYOUT)/3_metal_finish.odb,$(METAL_FINAL)/$(TOP)))

# ============================================================================
# Fault cases
# ============================================================================

# $(call handoff_fault,run target,variables,case,expected message,what is broken):
# the run must fail, and for the reason given. The inner make reads the same
# top makefile, so that the run targets exist there too.
define handoff_fault
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) FAULT_CASE=$(3) > /dev/null 2>&1; then \
	  echo "$(5): passed, but must fail"; exit 1; \
	elif grep -q '$(4)' $(HANDOFF_FAULT)/$(3).log; then \
	  echo "$(5): failed, as it must"; \
	else \
	  echo "$(5): failed for another reason"; tail -n 5 $(HANDOFF_FAULT)/$(3).log; exit 1; \
	fi
endef

# Each case breaks a copy of one of fred's views.
handoff-fault: $(fred_HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF_FAULT)
	sed -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+/\1100.0/' $(fred_HANDOFF)/$(TOP).lef > $(HANDOFF_FAULT)/short.lef
	sed '0,/clock : true;/{/clock : true;/d}' $(fred_HANDOFF)/$(TOP)_tt.lib > $(HANDOFF_FAULT)/unclocked_tt.lib
	grep -v 'get_ports {hresp}' $(fred_HANDOFF)/$(TOP)_func.sdc > $(HANDOFF_FAULT)/dropped_port.sdc
	{ cat $(fred_HANDOFF)/$(TOP)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_FAULT)/sourcing.sdc
	$(call handoff_fault,handoff-run-check,FAULT_LEF=$(HANDOFF_FAULT)/short.lef,short_lef,the die is,abstract of the wrong height)
	$(call handoff_fault,handoff-run-check,FAULT_TT=$(HANDOFF_FAULT)/unclocked_tt.lib,unclocked,the constraints clock,typical view without a clock pin)
	$(call handoff_fault,handoff-run-check,FAULT_SS=$(fred_HANDOFF)/$(TOP)_ff.lib FAULT_FF=$(fred_HANDOFF)/$(TOP)_ss.lib,swapped,not shorter at,slow and fast views swapped)
	$(call handoff_fault,handoff-run-top,FAULT_VIEW=$(fred_HANDOFF)/$(TOP)_ss.lib,slow_as_fast,in the top,slow view timed as the fast one)
	$(call handoff_fault,handoff-run-readback,FAULT_SDC=$(HANDOFF_FAULT)/dropped_port.sdc,dropped_port,when written,constraints without hresp)
	$(call handoff_fault,handoff-run-readback,FAULT_SDC=$(HANDOFF_FAULT)/sourcing.sdc,sourcing,does not stand alone,constraints that source a file)

FAULT_LEF ?= $(fred_HANDOFF)/$(TOP).lef
FAULT_SS  ?= $(fred_HANDOFF)/$(TOP)_ss.lib
FAULT_TT  ?= $(fred_HANDOFF)/$(TOP)_tt.lib
FAULT_FF  ?= $(fred_HANDOFF)/$(TOP)_ff.lib

handoff-run-check:
	@mkdir -p $(HANDOFF_FAULT)/$(FAULT_CASE)
	$(call run_layout,flow/handoff_check.tcl,$(fred_DATABASE),,$(HANDOFF_FAULT)/$(FAULT_CASE).log,HANDOFF_DEF=$(fred_DEF) HANDOFF_LEF=$(FAULT_LEF) HANDOFF_SDC=$(fred_HANDOFF)/$(TOP)_func.sdc HANDOFF_LIBS='ss $(FAULT_SS) tt $(FAULT_TT) ff $(FAULT_FF)' HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(HANDOFF_FAULT)/$(FAULT_CASE))

# The small top of the fast corner, given the view FAULT_VIEW
handoff-run-top:
	@mkdir -p $(HANDOFF_FAULT)/$(FAULT_CASE)
	$(call run_layout,flow/handoff_top.tcl,$(fred_DATABASE),,$(HANDOFF_FAULT)/$(FAULT_CASE)_flat.log,HANDOFF_PHASE=flat HANDOFF_CORNER=ff HANDOFF_SPEF=$(fred_HANDOFF)/$(TOP).spef HANDOFF_FACTS=$(fred_FACTS)/FF/sta.tsv HANDOFF_PREPARED=$(HANDOFF_FAULT)/$(FAULT_CASE)/top_ff.tcl HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(HANDOFF_FAULT)/$(FAULT_CASE))
	$(call run_layout,flow/handoff_top.tcl,,,$(HANDOFF_FAULT)/$(FAULT_CASE).log,HANDOFF_PHASE=top HANDOFF_CORNER=ff HANDOFF_LEF=$(fred_HANDOFF)/$(TOP).lef HANDOFF_VIEW=$(FAULT_VIEW) HANDOFF_SDC=$(fred_HANDOFF)/$(TOP)_$(HANDOFF_MAIN_MODE).sdc HANDOFF_FACTS=$(fred_FACTS)/FF/sta.tsv HANDOFF_PREPARED=$(HANDOFF_FAULT)/$(FAULT_CASE)/top_ff.tcl HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(HANDOFF_FAULT)/$(FAULT_CASE))

handoff-run-readback:
	@mkdir -p $(HANDOFF_FAULT)/$(FAULT_CASE)
	$(call run_layout,flow/handoff_sdc.tcl,$(fred_DATABASE),,$(HANDOFF_FAULT)/$(FAULT_CASE).log,HANDOFF_MODE=func HANDOFF_READBACK=$(FAULT_SDC) HANDOFF_RECORD=$(fred_WORK)/sdc_func.ports HANDOFF_SPEF=$(fred_HANDOFF)/$(TOP).spef HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_REPORTS=$(HANDOFF_FAULT)/$(FAULT_CASE))

# ============================================================================
# Port paths
# ============================================================================

# Full setup and hold paths of PORT_NAMES at SS and FF on the routed fred
# layout, for reading a hand-off figure against the flat timing
PORT_NAMES ?= qin0_data[94] qin3_data[35] qin0_data[93]

.PHONY: port-paths

port-paths: $(fred_DATABASE) $(fred_SPEF)
	@mkdir -p $(REPORT_DIR)
	$(call run_layout,flow/port_paths.tcl,$(fred_DATABASE),,$(LOG_DIR)/port_paths_ss.log,PORT_CORNER=ss PORT_SPEF=$(fred_SPEF) PORT_NAMES='$(PORT_NAMES)' PORT_REPORT=$(REPORT_DIR)/port_paths_ss.rpt PORT_THREADS=$(HANDOFF_THREADS))
	$(call run_layout,flow/port_paths.tcl,$(fred_DATABASE),,$(LOG_DIR)/port_paths_ff.log,PORT_CORNER=ff PORT_SPEF=$(fred_SPEF) PORT_NAMES='$(PORT_NAMES)' PORT_REPORT=$(REPORT_DIR)/port_paths_ff.rpt PORT_THREADS=$(HANDOFF_THREADS))
	@grep -h -E '^====|slack' $(REPORT_DIR)/port_paths_ss.rpt $(REPORT_DIR)/port_paths_ff.rpt
