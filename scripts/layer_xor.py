# ============================================================================
# layer_xor.py  Layers below mcon of two layouts compared
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as kdb

# ---------------------------------------------------------------- layers
# Every layer through li1 and licon1 that the streamed block holds, with the
# kit's names and numbers: the cells' wells, diffusion, implants, poly and
# local interconnect, and the SRAMs' deep well and mask add/drop shapes.
LAYERS = [
    ("dnwell.drawing",    64, 18),
    ("nwell.drawing",     64, 20),
    ("nwell.pin",         64, 16),
    ("nwell.label",       64,  5),
    ("pwell.pin",        122, 16),
    ("pwell.label",       64, 59),
    ("diff.drawing",      65, 20),
    ("tap.drawing",       65, 44),
    ("tap.label",         65,  5),
    ("nsdm.drawing",      93, 44),
    ("psdm.drawing",      94, 20),
    ("hvtp.drawing",      78, 44),
    ("npc.drawing",       95, 20),
    ("poly.drawing",      66, 20),
    ("poly.label",        66,  5),
    ("poly.short",        66, 15),
    ("poly.model",        66, 83),
    ("licon1.drawing",    66, 44),
    ("li1.drawing",       67, 20),
    ("li1.pin",           67, 16),
    ("li1.label",         67,  5),
    ("areaid.core",       81,  2),
    ("areaid.standardc",  81,  4),
    ("areaid.diode",      81, 23),
    ("cfom.maskAdd",      22, 21),
    ("cfom.maskDrop",     22, 22),
    ("cp1m.maskAdd",      33, 43),
    ("cp1m.maskDrop",     33, 42),
]

# A layer of these families found in an input but not listed above is
# compared as well, so that a new implant or mark is never skipped.
FRONT_END = {"dnwell", "nwell", "pwell", "pwelliso", "vhvi", "diff", "tap", "fom", "nsdm", "psdm", "hvtp",
             "hvtr", "lvtn", "hvi", "hvntm", "ldntm", "tunm", "npc", "poly", "licon1", "li1", "areaid",
             "cfom", "cp1m", "clicm1", "cli1m"}

TILE_UM = 400.0


def kit_layers(path):
    """Name of every layer in the kit's layer properties, by number."""
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*(\S+) - (\d+)/(\d+)\s*</name>", text):
        names[(int(layer), int(datatype))] = name
    return names


def read_layout(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if top_name in ("", cell.name)]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells match '{top_name or 'any'}': "
                         f"{' '.join(cell.name for cell in layout.top_cells())}")
    return layout, tops[0]


def holds(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    return index if not top.begin_shapes_rec(index).at_end() else None


def shapes(layout, top, index):
    if index is None:
        return kdb.RecursiveShapeIterator(layout, top, [])
    return top.begin_shapes_rec(index)


# ---------------------------------------------------------------- comparison
# Polygons are flattened and compared in tiles on a few threads. A difference
# that crosses a tile edge counts once in each tile.
def polygon_xor(first, second, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.input("a", shapes(*first))
    processor.input("b", shapes(*second))
    result = kdb.Region()
    processor.output("x", result)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("layer xor")
    return result


# Labels are texts, which a region drops, so they are compared by string
# and position.
def text_difference(first, second):
    def labels(side):
        return Counter((text.string, text.x, text.y) for text in kdb.Texts(shapes(*side)).each())
    only_first = labels(first)
    only_second = labels(second)
    return sum((only_first - only_second).values()) + sum((only_second - only_first).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of revision A")
    parser.add_argument("second", help="GDS of revision B")
    parser.add_argument("--top", default="", help="top cell, when a file holds several")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--kit-layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                             "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    args = parser.parse_args()
    started = time.time()
    failures = []

    # ------------------------------------------------------------ inputs
    layouts = []
    for path in (args.first, args.second):
        try:
            layouts.append(read_layout(path, args.top))
        except Exception as error:
            print(f"FAIL  cannot read {path}: {error}")
            print("layer_xor: FAIL  an input could not be read")
            sys.exit(1)
    (first, first_top), (second, second_top) = layouts
    if first.dbu != second.dbu:
        print(f"FAIL  database units differ: {first.dbu} and {second.dbu}")
        print("layer_xor: FAIL  inputs differ in units")
        sys.exit(1)
    print(f"inputs   A {args.first} ({first_top.name})  B {args.second} ({second_top.name})")

    # ------------------------------------------------------------ layer list
    try:
        kit = kit_layers(args.kit_layers)
    except OSError as error:
        print(f"FAIL  cannot read the kit's layer map: {error}")
        print("layer_xor: FAIL  no layer map")
        sys.exit(1)
    for name, layer, datatype in LAYERS:
        if kit.get((layer, datatype)) != name:
            failures.append(f"{name} {layer}/{datatype} is {kit.get((layer, datatype), 'not defined')} in the kit")

    listed = {(layer, datatype) for _, layer, datatype in LAYERS}
    compared = list(LAYERS)
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            name = kit.get(key)
            if key in listed or name is None or name.split(".")[0] not in FRONT_END:
                continue
            listed.add(key)
            compared.append((name, info.layer, info.datatype))

    # ------------------------------------------------------------ layers
    differing = 0
    for name, layer, datatype in compared:
        number = f"{layer}/{datatype}"
        side_a = (first, first_top, holds(first, first_top, layer, datatype))
        side_b = (second, second_top, holds(second, second_top, layer, datatype))
        if side_a[2] is None and side_b[2] is None:
            print(f"layer    {name:18s} {number:7s} missing from both")
            failures.append(f"{name} {number} is missing from both inputs")
            continue
        presence = "" if side_a[2] is not None and side_b[2] is not None else \
            ("  only in A" if side_b[2] is None else "  only in B")
        region = polygon_xor(side_a, side_b, args.threads)
        polygons = region.count()
        texts = text_difference(side_a, side_b)
        extra = "" if (layer, datatype) in {(entry[1], entry[2]) for entry in LAYERS} else "  (not listed)"
        where = ""
        if polygons:
            box = region.bbox()
            where = f"  within ({box.left * first.dbu:.2f}, {box.bottom * first.dbu:.2f}) " \
                    f"({box.right * first.dbu:.2f}, {box.top * first.dbu:.2f}) um"
        print(f"layer    {name:18s} {number:7s} xor {polygons + texts:8d}  (polygons {polygons}, texts {texts})"
              f"{presence}{extra}{where}")
        if polygons + texts:
            differing += 1
            count = polygons + texts
            failures.append(f"{name} {number} differs, {count} shape{'s' if count > 1 else ''} in the XOR")

    # ------------------------------------------------------------ verdict
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"layer_xor: {'FAIL' if failures else 'PASS'}  {len(compared)} layers, {differing} differ, "
          f"findings {len(failures)}  {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


main()
