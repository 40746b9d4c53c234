# ----------------------------------------------------------------------------
# merge_gds.py
# GDS of the routed layout, merged with the cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -rd def=DEF -rd out=GDS -rd top=NAME -rd tech=LYT
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEX -r merge_gds.py

import re
import sys

import pya


def merged_layout():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # The LEF paths of the technology file count from the DEF's folder, which
    # would lose every via of a DEF from elsewhere, so they are given whole.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"merge: the DEF holds no cell {top}")

    # The cells that the DEF brings are LEF outlines; they are emptied and
    # filled again from the cell libraries. Vias stay as the DEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for library in gds.split():
        layout.read(library)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)
    return merged


def faults(layout):
    found = []
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in layout.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            found.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            found.append(f"cell {cell.name} is placed nowhere")
    return found


def_file = globals()["def"]
layout = merged_layout()
problems = faults(layout)
for problem in problems:
    print(f"merge: {problem}")
if problems:
    sys.exit(1)

layout.write(out)
cells = sum(1 for _ in layout.each_cell())
print(f"merge: wrote {out} with {cells} cells")
