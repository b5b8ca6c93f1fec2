# ============================================================================
# base_layers_xor.py  Layer XOR below mcon of two GDS files
# ============================================================================
#
# Run by klayout -b -r with -rd start, final and report. Fails when any
# layer below mcon differs.

import sys
import time

import pya

# mcon is 67/44, and every layer from 68 up is met1 or above.
def above_li1(info):
    return info.layer >= 68 or (info.layer, info.datatype) == (67, 44)


began = time.time()
layouts = []
for path in (start, final):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)

infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not above_li1(info):
            infos[(info.layer, info.datatype)] = info

# Deep regions compare the cells once and the top cell's shapes flat.
store = pya.DeepShapeStore()
store.threads = 3
lines = []
total = 0
for key in sorted(infos):
    regions = []
    for layout in layouts:
        index = layout.find_layer(infos[key])
        shapes = layout.top_cell().begin_shapes_rec(index) if index is not None else None
        regions.append(pya.Region(shapes, store) if shapes is not None else pya.Region())
    difference = (regions[0] ^ regions[1]).flatten()
    total += difference.count()
    lines.append(f"{key[0]}/{key[1]} {difference.count()}")
    for polygon in difference.each():
        lines.append(f"  {polygon.bbox()}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
    handle.write(f"total {total}\n")
print(f"base_layers_xor: {len(infos)} layers below mcon, {total} differing shapes, {time.time() - began:.0f} s")
if total:
    sys.exit(1)
