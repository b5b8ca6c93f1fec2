# ============================================================================
# check_floorplan.py  Placed rsm held to floorplan and scan targets
# ============================================================================

import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

import odb

from layout_measure import (balance_pct, farthest_site, incomplete_groups, logic_instances, read_settings,
                            spare_groups, synchroniser_first_stage, tcl_words, trace_chains)


# ---------------------------------------------------------------- database
class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py PLACED.odb SETTINGS.tcl LIMITS.toml")
    odb_path, settings_path, limits_path = sys.argv[1:]
    settings = read_settings(settings_path)
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    check = Check()
    insts = list(block.getInsts())
    spare_prefix = settings["spare_prefix"]

    # ------------------------------------------------------------ utilisation
    # The target holds for the floorplan as sized, with the synthesised cells,
    # taps and SRAMs. Scan muxes, spare groups and repair buffers come later
    # and are reported with the placed figure. The tolerance covers rounding
    # of the outline to whole rows and sites.
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, os.path.join(os.path.dirname(odb_path), "1_floorplan.odb"))
    floorplan = floorplan_db.getChip().getBlock()

    def utilisation(of_block):
        area = box_um(of_block.getCoreArea(), dbu)
        used = sum(area_um2(inst.getMaster(), dbu) for inst in of_block.getInsts())
        return 100.0 * used / ((area[2] - area[0]) * (area[3] - area[1]))

    target = float(settings["target_util_pct"])
    tolerance = float(settings["util_tolerance"])
    sized_pct = utilisation(floorplan)
    placed_pct = utilisation(block)
    print(f"utilisation   floorplan {sized_pct:.2f}%  placed {placed_pct:.2f}%  target {target:.1f} +- {tolerance:.1f}%")
    check.expect(abs(sized_pct - target) <= tolerance,
                 f"utilisation {sized_pct:.2f}% is off {target}% by more than {tolerance}")
    check.expect(box_um(floorplan.getCoreArea(), dbu) == core, "core differs between floorplan and placement")

    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    print(f"outline       die {width:.2f} x {height:.2f} um  aspect {width / height:.3f}")
    check.expect(abs(width / height - aspect) <= 0.01, f"aspect ratio {width / height:.3f} is not {aspect}")

    # ------------------------------------------------------------ macros
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    edge_min = float(settings["macro_edge_min"])
    die_mid_y = (core[1] + core[3]) / 2.0
    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        edges = (x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1)
        orient = inst.getOrient()
        read_y = [box_um(iterm.getBBox(), dbu)[1] for iterm in inst.getITerms()
                  if iterm.getMTerm().getName().startswith("dout1")]
        read_face = "south" if sum(read_y) / len(read_y) < (y0 + y1) / 2.0 else "north"
        side = "north" if (y0 + y1) / 2.0 > die_mid_y else "south"
        expected = "MX" if side == "north" else "R0"
        print(f"macro         {inst.getName():22s} {orient:3s} at ({x0:8.2f}, {y0:8.2f})  edges "
              f"{min(edges):6.1f} um  read port {read_face}")
        check.expect(min(edges) >= edge_min, f"{inst.getName()} is {min(edges):.1f} um from a core edge")
        check.expect(orient == expected, f"{inst.getName()} is {orient} {side} of the corridor, expected {expected}")
        check.expect(read_face != side, f"{inst.getName()} has its read port away from the corridor")
        grid = tech.getManufacturingGrid()
        location = inst.getLocation()
        check.expect(location[0] % grid == 0 and location[1] % grid == 0,
                     f"{inst.getName()} is off the manufacturing grid")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} is not fixed")
    check.expect(len(macros) == 8, f"{len(macros)} SRAMs, expected 8")

    # ------------------------------------------------------------ routing layers
    top_layer = limits["routing"]["top_layer"]
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    for key in ("max_routing_layer", "pin_hor_layer", "pin_ver_layer"):
        level = tech.findLayer(settings[key]).getRoutingLevel()
        print(f"layer         {key:18s} {settings[key]}")
        check.expect(0 < level <= top_level, f"{key} {settings[key]} is above {top_layer}")
    if block.getMaxRoutingLayer() > 0:
        check.expect(block.getMaxRoutingLayer() <= top_level, f"database routes above {top_layer}")

    # ------------------------------------------------------------ pins
    sides = dict(zip(*[iter(tcl_words(settings["port_sides"]))] * 2))
    side_patterns = {side: tcl_words(patterns) for side, patterns in sides.items()}
    pin_layers = {settings["pin_hor_layer"], settings["pin_ver_layer"]}
    counts = defaultdict(int)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        wanted = [side for side, patterns in side_patterns.items()
                  if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
        pins = list(bterm.getBPins())
        if not check.expect(len(pins) > 0 and len(wanted) == 1, f"port {name} has no pin or no side rule"):
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2.0 / dbu
        y = (box.yMin() + box.yMax()) / 2.0 / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        found = min(distances, key=distances.get)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        counts[(wanted[0], found)] += 1
        check.expect(found == wanted[0], f"port {name} is on the {found} side, expected {wanted[0]}")
        check.expect(layer in pin_layers, f"port {name} is on {layer}")
    for (wanted, found), count in sorted(counts.items()):
        print(f"pins          {wanted:6s} ports on the {found:6s} side: {count}")

    # ------------------------------------------------------------ scan chains
    chains = trace_chains(block, settings)
    for chain in chains:
        for fault in chain.faults:
            check.expect(False, fault)
        if chain.flops and synchroniser_first_stage(chain.flops[-1]):
            check.expect(False, f"chain {chain.index} ends on {chain.flops[-1].getName()}, "
                                f"the first stage of a synchroniser")
    lengths = [chain.length for chain in chains]
    in_chain = sum(lengths)
    lockups = sum(len(chain.lockups) for chain in chains)
    scan_flops = [inst for inst in insts if inst.findITerm("SCD") is not None]
    plain_flops = [inst for inst in insts if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    balance = balance_pct(lengths)
    print(f"scan          {len(lengths)} chains {lengths}  longest {balance:.2f}% above shortest  "
          f"{in_chain} of {len(scan_flops)} scan flops stitched, {lockups} lockup latches, {len(plain_flops)} plain flops")
    print("scan          chain ends " + "  ".join(f"{chain.index}:{chain.flops[-1].getName()}"
                                               for chain in chains if chain.flops))
    check.expect(len(lengths) == int(settings["scan_chains"]), f"{len(lengths)} chains, expected {settings['scan_chains']}")
    check.expect(balance <= float(settings["scan_balance_pct"]), f"chains unbalanced by {balance:.2f}%")
    check.expect(in_chain == len(scan_flops), f"{len(scan_flops) - in_chain} scan flops outside the chains")
    check.expect(not plain_flops, f"{len(plain_flops)} flops without scan")

    # ------------------------------------------------------------ spare cells
    # Taps, fill and decap are left out of the instance count.
    groups = spare_groups(block, spare_prefix)
    spare_cells = sum(len(members) for members in groups.values())
    cells = len(logic_instances(block))
    share = 100.0 * spare_cells / cells
    print(f"spares        {len(groups)} groups, {spare_cells} cells, {share:.2f}% of {cells} instances "
          f"(taps, fill and decap left out)")
    check.expect(share >= float(settings["spare_min_pct"]), f"spare share {share:.2f}% below {settings['spare_min_pct']}%")

    incomplete = incomplete_groups(groups, settings["spare_group"])
    if incomplete:
        print("spares        incomplete groups " + " ".join(str(number) for number in incomplete[:20]))
    check.expect(not incomplete, f"{len(incomplete)} spare groups differ from the group recipe")

    farthest, sites = farthest_site(block, groups)
    reach = float(settings["spare_reach"])
    print(f"spares        largest site-to-group distance {farthest:.1f} um over {sites} sites (limit {reach:.0f})")
    check.expect(farthest <= reach, f"a site is {farthest:.1f} um from the nearest spare group")

    # ------------------------------------------------------------ verdict
    for failure in check.failures:
        print(f"FAIL  {failure}")
    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'}  {os.path.basename(odb_path)}  "
          f"utilisation {sized_pct:.2f}%  chains {min(lengths, default=0)} to {max(lengths, default=0)} "
          f"({balance:.2f}%)  spares {share:.2f}% in {len(groups)} groups, {len(incomplete)} incomplete, "
          f"reach {farthest:.1f} um  findings {len(check.failures)}")
    sys.exit(1 if check.failures else 0)


main()
