# ============================================================================
# held_wires.py  Route of the changed nets with every other net held, and
# wire comparison
# ============================================================================
#
# Run by openroad -python -exit, in one of two modes:
#   route   DEF NETS OUT_ODB THREADS REPORTS TAG LAYERS CLOCK_LAYERS
#           ANTENNA_MARGIN PIN_VIAS CELLS LEF...
#   compare START_ODB FINAL_ODB NETS REPORT
#
# Revision B's metal-only change (eco/revb_eco.tcl) and the last ECO rounds
# of revision A (flow/eco.tcl) route only the nets they changed. The route
# writes TAG_route_nets.txt, TAG_route_drc.rpt, TAG_route_antennas.rpt,
# TAG_route_violating.txt and TAG_route_blockers.txt in REPORTS. Its nets are all clock nets or all signal nets
# (flow/held_route.tcl routes the clock nets first). PIN_VIAS li1 keeps
# every new via onto a li1 pin inside the pin, so that li1 stays as it was;
# any leaves the router free. CELLS names a file of new or moved cells, or
# is -: a held net with metal on li1, mcon or met1 over such a cell is
# routed again as well, since its wire would block the cell's pins.

import re
import sys

import odb
from openroad import Design, Tech


def net_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# ---------------------------------------------------------------- held nets
# Metal of a regular wire, decoded exactly: each segment with its end
# extensions (half the width unless the point gives its own), each via's
# boxes and each patch.
def wire_boxes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    boxes = []
    points = {}
    layer = None
    width = 0
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return boxes
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
            if code != odb.dbWireDecoder.PATH:
                last = points[decoder.getJunctionValue()]
        elif code == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if code == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None and (x, y) != last[:2]:
                x0, y0, extension0 = last
                half = width // 2
                if y == y0:
                    low, high = (x0, extension0), (x, extension)
                    if x < x0:
                        low, high = high, low
                    boxes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    low, high = (y0, extension0), (y, extension)
                    if y < y0:
                        low, high = high, low
                    boxes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
            last = (x, y, extension)
            points[decoder.getJunctionId()] = last
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = last[:2]
            for box in via.getBoxes():
                boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            width = layer.getWidth()
            last = (x, y, width // 2)
            points[decoder.getJunctionId()] = last
        elif code == odb.dbWireDecoder.RECT:
            # getRect takes output arguments, which the Python binding
            # cannot pass, so the four offsets are read from the data that
            # follows the opcode.
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + k) for k in range(4))
            x, y = last[:2]
            boxes.append((layer, x + left, y + bottom, x + right, y + top))


# The detailed router rips up and reroutes every regular net it is given, so
# each net that must keep its wires becomes a special net without wires, and
# its metal becomes obstructions of the exact same shapes. Special wires
# would serve too, but the router extends each special box by half its
# width along its length, which made a line end 0.07 um longer than drawn
# and a legal gap a spacing violation.
def hold_net(block, net, kept=None):
    wire = net.getWire()
    if wire is not None:
        for layer, x0, y0, x1, y1 in wire_boxes(wire):
            odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
            if kept is not None:
                kept.setdefault(layer.getName(), []).append((x0, y0, x1, y1, net.getName()))
        odb.dbWire_destroy(wire)
    net.setSpecial()


# The routed nets that the router's report names, and the held nets whose
# metal touches a violation on its layer (a short with an obstruction
# names no net): both are routed again in the next route (flow/held_route.tcl).
def violation_nets(report, kept, units):
    named, blockers = set(), set()
    try:
        text = open(report).read()
    except FileNotFoundError:
        return named, blockers
    pattern = re.compile(r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    for sources, *corners, layer in pattern.findall(text):
        named.update(re.findall(r"net:(\S+)", sources))
        x0, y0, x1, y1 = (round(float(value) * units) for value in corners)
        for bx0, by0, bx1, by1, name in kept.get(layer, []):
            if bx0 <= x1 and x0 <= bx1 and by0 <= y1 and y0 <= by1:
                blockers.add(name)
    return named, blockers


# Held nets whose metal on the layers below met2 overlaps one of the cells.
# Clock nets stay held: their low metal is only at their sinks' pins.
def nets_over(block, cell_names):
    boxes = []
    for name in cell_names:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"held_wires: no cell {name} in the DEF")
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        return set()
    found = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getSigType() == "CLOCK":
            continue
        for layer, x0, y0, x1, y1 in wire_boxes(wire):
            if layer.getName() not in ("li1", "mcon", "met1"):
                continue
            if any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes):
                found.add(net.getName())
                break
    return found


def route(def_file, nets_file, out_odb, threads, reports, tag, layers, clock_layers,
          antenna_margin, pin_vias, cells_file, lefs):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    design.evalTclString(f"set_thread_count {threads}")
    block = design.getBlock()

    changed = net_names(nets_file)
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        raise SystemExit(f"held_wires: nets missing from the DEF: {' '.join(missing)}")
    over = set()
    if cells_file != "-":
        over = nets_over(block, sorted(net_names(cells_file))) - changed
        for name in over:
            odb.dbWire_destroy(block.findNet(name).getWire())
    routed = changed | over
    held = 0
    kept = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        hold_net(block, net, kept)
        held += 1
    with open(f"{reports}/{tag}_route_nets.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(routed)))
    print(f"held_wires: {held} nets held as obstructions, {len(changed)} changed nets and "
          f"{len(over)} over new cells to route")

    # The scratch session has no timing views, so the global router finds
    # no clock net and would route a clock net on the signal layers (the
    # first held trim round put 1.6 mm of clock wire on met1). Clock nets
    # are therefore routed in a route of their own, with CLOCK_LAYERS as the
    # global router's layers and the signal layers left to the detailed
    # router for the pins, and a route that mixes both kinds stops.
    clocks = {name for name in routed if block.findNet(name).getSigType() == "CLOCK"}
    if clocks and clocks != routed:
        raise SystemExit(f"held_wires: {len(clocks)} clock nets and {len(routed) - len(clocks)} "
                         f"signal nets in one route")
    if pin_vias not in ("li1", "any"):
        raise SystemExit(f"held_wires: unknown pin via rule {pin_vias}")
    design.evalTclString(f"set_routing_layers -signal {clock_layers if clocks else layers}")
    design.evalTclString("global_route -allow_congestion")
    # No diode can be added here, so long new nets change layer near the
    # gates they would otherwise break the antenna rule on: the first route
    # of revision B left two of them, each from a NO_FREE_SLOT flop to its
    # new NAND.
    design.evalTclString(f"repair_antennas -jumper_only -ratio_margin {antenna_margin}")
    design.evalTclString(f"set_routing_layers -signal {layers}")
    # With li1, vias onto the cells' li1 pins must sit inside the pin, so
    # that li1 stays as it was.
    pin_options = "-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 " if pin_vias == "li1" else ""
    design.evalTclString(
        f"detailed_route {pin_options}"
        f"-output_drc {reports}/{tag}_route_drc.rpt -droute_end_iter 20 -verbose 1")
    design.evalTclString(f"check_antennas -report_file {reports}/{tag}_route_antennas.rpt")
    design.writeDb(out_odb)
    named, blockers = violation_nets(f"{reports}/{tag}_route_drc.rpt", kept,
                                     block.getDbUnitsPerMicron())
    for suffix, names in (("violating", named), ("blockers", blockers)):
        with open(f"{reports}/{tag}_route_{suffix}.txt", "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(names)))


# ---------------------------------------------------------------- comparison
# Every opcode of a wire: paths, points, vias, rectangles and terminals.
def wire_codes(wire):
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = []
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return codes
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            codes.append((code, decoder.getLayer().getName(), decoder.getWireType()))
        elif code == odb.dbWireDecoder.POINT:
            codes.append((code, tuple(decoder.getPoint())))
        elif code == odb.dbWireDecoder.POINT_EXT:
            codes.append((code, tuple(decoder.getPoint_ext())))
        elif code == odb.dbWireDecoder.TECH_VIA:
            codes.append((code, decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            codes.append((code, decoder.getVia().getName()))
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            codes.append((code, tuple(wire.getData(index + k) for k in range(4))))
        else:
            codes.append((code,))


def special_boxes(net):
    boxes = []
    for special in net.getSWires():
        for box in special.getWires():
            layer = box.getTechLayer()
            boxes.append((layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


def compare(start_odb, final_odb, nets_file, report):
    databases = []
    for path in (start_odb, final_odb):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        databases.append(database.getChip().getBlock())
    start, final = databases
    changed = net_names(nets_file)

    counts = {"held": 0, "held_shapes": 0, "special": 0, "changed": 0}
    differ = []
    for net in start.getNets():
        name = net.getName()
        other = final.findNet(name)
        if net.isSpecial():
            counts["special"] += 1
            if other is None or special_boxes(net) != special_boxes(other):
                differ.append(f"special net {name}")
            continue
        if name in changed:
            counts["changed"] += 1
            continue
        codes = wire_codes(net.getWire())
        counts["held"] += 1
        counts["held_shapes"] += len(codes or [])
        if other is None or codes != wire_codes(other.getWire()):
            differ.append(f"net {name}")

    with open(report, "w") as handle:
        for key, value in counts.items():
            handle.write(f"{key} {value}\n")
        handle.write(f"differ {len(differ)}\n")
        for line in differ:
            handle.write(f"  {line}\n")
    print(f"held_wires: {counts['held']} held nets ({counts['held_shapes']} wire codes) and "
          f"{counts['special']} special nets compared, {len(differ)} differ")
    if differ:
        raise SystemExit(f"held_wires: wires changed on {len(differ)} nets outside the change (see {report})")


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "route":
        route(*sys.argv[2:13], sys.argv[13:])
    elif mode == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        raise SystemExit(f"held_wires: unknown mode {mode}")
