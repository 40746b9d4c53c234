# ----------------------------------------------------------------------------
# spare_map.mk
# Spare group map of the final layout
# ----------------------------------------------------------------------------

SPARE_MAP_DEF  := build/flow/final/fred.def
SPARE_MAP_LEFS := $(shell tclsh flow/kit_files.tcl cell_lefs 2>/dev/null)
# The spares that the metal change of fred_metal uses get a column of their own.
SPARE_MAP_USED ?= build/metal/layout/1_metal_edit.spares
PYTHON         ?= python3

.PHONY: spare-map

# The map is a marked section of the integration notes, rewritten in place.
spare-map: $(SPARE_MAP_DEF) $(SPARE_MAP_USED) flow/spare_map.py
	@test -n "$(SPARE_MAP_LEFS)" || { echo "spare map: kit cell LEFs not found"; exit 1; }
	$(PYTHON) flow/spare_map.py --def $(SPARE_MAP_DEF) $(foreach lef,$(SPARE_MAP_LEFS),--lef $(lef)) \
	  $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) --doc doc/integration.rst
