# ============================================================================
# def2gds.py  GDS of the routed DEF with cell and SRAM layouts
# ============================================================================
#
# Run by klayout -zz -r with -rd tech, lefs, def_file, gds_files, top and out.

import os
import sys

import pya

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from any other folder then loses its vias with only a warning. The
# LEFs are therefore given here with absolute paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells keep only the abstracts from the LEF. They are emptied and filled
# from the layouts, except the vias, which come from the LEF alone. Both SRAM
# layouts carry the same bit cells, which are taken once.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, reading)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"def2gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"def2gds: cell {cell.name} is not placed")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("def2gds: no via cells, so the LEFs were not read")
    errors += 1

if errors:
    sys.exit(1)
result.write(out)
print(f"def2gds: {out} written, {result.cells()} cells, {vias} via cells")
