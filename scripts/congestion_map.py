# ============================================================================
# congestion_map.py  Overflow picture and regions from a congestion report
# ============================================================================

import re
import struct
import sys
import zlib

import numpy

report, picture, outlines = sys.argv[1], sys.argv[2], sys.argv[3]
gcell = 6.9
macros = {}
for item in open(outlines):
    name, *box = item.split()
    macros[name] = tuple(float(v) for v in box)
die_w, die_h = macros.pop("die")[2:4]

columns, rows = int(die_w / gcell) + 1, int(die_h / gcell) + 1
overflow = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
blocked = {"H": 0, "V": 0}
kind = None
comment = None
for line in open(report):
    if line.startswith("violation type"):
        kind = "H" if "Horizontal" in line else "V"
    elif "comment:" in line:
        comment = [int(v) for v in re.findall(r"(\d+)", line)]
    elif "bbox" in line:
        x0, y0, x1, y1 = (float(v) for v in re.findall(r"[\d.]+", line)[:4])
        capacity, usage, over = comment
        column, row = int((x0 + x1) / 2 / gcell), int((y0 + y1) / 2 / gcell)
        overflow[kind][row, column] += over
        if capacity == 0:
            blocked[kind] += over

def region_of(x, y):
    # Gcells cut by an SRAM edge hold its pins and count as its face.
    half = gcell / 2
    for name, (a, b, c, d) in macros.items():
        if a <= x < c and abs(y - d) < half:
            return name + " top face"
        if a <= x < c and abs(y - b) < half:
            return name + " bottom face"
        if b <= y < d and abs(x - a) < half:
            return name + " west face"
        if b <= y < d and abs(x - c) < half:
            return name + " east face"
    inside = [name for name, (a, b, c, d) in macros.items() if a <= x < c and b <= y < d]
    if inside:
        return "over " + inside[0]
    if x > macros["u_desc0"][2]:
        return "east margin"
    if x < macros["u_stg0"][0]:
        return "west margin"
    corridor_lo = macros["u_stg2"][3]
    corridor_hi = macros["u_stg0"][1]
    if y > macros["u_stg0"][3]:
        return "north band"
    if y < macros["u_stg2"][1]:
        return "south band"
    if corridor_lo <= y < corridor_hi:
        if x < macros["u_stg1"][2]:
            return "corridor west"
        if x < macros["u_sack"][0]:
            return "corridor centre"
        return "corridor east"
    if macros["u_stg1"][2] <= x < macros["u_sack"][0]:
        return "central gap"
    return "channels"

totals = {}
for kind in "HV":
    for row, column in zip(*numpy.nonzero(overflow[kind])):
        name = region_of((column + 0.5) * gcell, (row + 0.5) * gcell)
        entry = totals.setdefault(name, {"H": 0, "V": 0, "tiles": 0})
        entry[kind] += overflow[kind][row, column]
        entry["tiles"] += 1
print(f"{'region':20s} {'H overflow':>10s} {'V overflow':>10s} {'gcells':>7s}")
for name, entry in sorted(totals.items(), key=lambda item: -(item[1]["H"] + item[1]["V"])):
    print(f"{name:20s} {entry['H']:10.0f} {entry['V']:10.0f} {entry['tiles']:7d}")
print(f"on zero-capacity gcells: H {blocked['H']} V {blocked['V']}")
print(f"total: H {overflow['H'].sum():.0f} V {overflow['V'].sum():.0f}")

# Red for horizontal, blue for vertical, grey macros
scale = 2
pixels = numpy.full((rows, columns, 3), 255.0)
for name, (a, b, c, d) in macros.items():
    pixels[int(b / gcell):int(d / gcell) + 1, int(a / gcell):int(c / gcell) + 1] = [200, 200, 200]
h = numpy.clip(overflow["H"] / 4.0, 0, 1)[..., None]
v = numpy.clip(overflow["V"] / 4.0, 0, 1)[..., None]
pixels = pixels * (1 - numpy.maximum(h, v)) + h * numpy.array([220, 30, 30]) + v * numpy.array([30, 60, 220])
both = (overflow["H"] > 0) & (overflow["V"] > 0)
pixels[both] = [130, 0, 160]
pixels = pixels[::-1].repeat(scale, axis=0).repeat(scale, axis=1)
height, width, _ = pixels.shape
raw = b"".join(b"\0" + pixels[r].astype(numpy.uint8).tobytes() for r in range(height))

def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
