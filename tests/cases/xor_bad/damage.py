# ============================================================================
# damage.py  GDS copy with one cell moved by a site
# ============================================================================

import sys

import klayout.db as kdb

SITE_UM = 0.46

source, damaged = sys.argv[1:3]
master = sys.argv[3] if len(sys.argv) > 3 else "sky130_fd_sc_hd__nand2_2"

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# The lowest, then leftmost instance of the master, so that every run moves
# the same cell.
cell = layout.cell(master)
if cell is None:
    sys.exit(f"damage: {master} is not in {source}")
instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
if not instances:
    sys.exit(f"damage: {top.name} places no {master}")
chosen = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
before = chosen.trans.disp
chosen.transform(kdb.Trans(int(round(SITE_UM / layout.dbu)), 0))

layout.write(damaged)
print(f"{master} at ({before.x * layout.dbu:.2f}, {before.y * layout.dbu:.2f}) um moved east by {SITE_UM} um "
      f"into {damaged}")
