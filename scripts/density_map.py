# ============================================================================
# density_map.py  Placement density picture of a placed database
# ============================================================================

import struct
import sys
import zlib

import numpy
import odb

BIN_UM = 10.0
SCALE = 2


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\0" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / dbu / BIN_UM) + 1
    rows = int(die.yMax() / dbu / BIN_UM) + 1
    cell_area = numpy.zeros((rows, columns))
    macro = numpy.zeros((rows, columns), dtype=bool)

    for inst in block.getInsts():
        box = inst.getBBox()
        x0, y0, x1, y1 = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if inst.getMaster().isBlock():
            macro[int(y0 / BIN_UM):int(y1 / BIN_UM) + 1, int(x0 / BIN_UM):int(x1 / BIN_UM) + 1] = True
            continue
        if inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        cell_area[int((y0 + y1) / 2 / BIN_UM), int((x0 + x1) / 2 / BIN_UM)] += (x1 - x0) * (y1 - y0)

    # White for an empty bin through blue and green to red for a full one
    density = numpy.clip(cell_area / (BIN_UM * BIN_UM), 0.0, 1.0)
    stops = numpy.array([[255, 255, 255], [60, 90, 220], [40, 180, 80], [250, 210, 40], [220, 30, 30]], float)
    position = density * (len(stops) - 1)
    lower = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - lower)[..., None]
    pixels = stops[lower] * (1 - fraction) + stops[lower + 1] * fraction
    pixels[macro] = [110, 110, 110]
    pixels = pixels[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(sys.argv[2], pixels)

    busy = density[~macro]
    print(f"density: {BIN_UM:.0f} um bins, mean {busy.mean():.2f}, 99th percentile "
          f"{numpy.percentile(busy, 99):.2f}, bins over 0.9: {(busy > 0.9).sum()}")


main()
