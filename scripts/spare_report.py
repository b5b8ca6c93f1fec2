# ============================================================================
# spare_report.py  Spare cells used and left on a database
# ============================================================================

import argparse
import csv
import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measure import family, farthest_site, read_settings, spare_groups  # noqa: E402

# A spare flop is clocked and stitched into its chain from the start, so
# these pins say nothing about its use.
WIRED_FROM_START = {"CLK", "SCD", "SCE"}


def short_type(master):
    return family(master.getName()).replace("sky130_fd_sc_hd__", "")


def tie_nets(members):
    nets = set()
    for inst in members:
        if inst.getMaster().getName().endswith("__conb_1"):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    nets.add(iterm.getNet().getName())
    return nets


def cell_used(inst, ties, spare_names):
    """A logic spare is used once an input leaves the tie nets, a tie cell
    once its nets reach a cell outside the spares or a port."""
    if inst.getMaster().getName().endswith("__conb_1"):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            if net.getBTerms() or any(load.getInst().getName() not in spare_names for load in net.getITerms()):
                return True
        return False
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() in WIRED_FROM_START:
            continue
        net = iterm.getNet()
        if net is None or net.getName() not in ties:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/rsm.cfg.tcl")
    parser.add_argument("--csv", help="write every spare cell with its place and state")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    groups = spare_groups(block, settings["spare_prefix"])
    if not groups:
        print(f"spare_report: FAIL  no spare groups in {args.database}")
        sys.exit(1)

    # ------------------------------------------------------------ state of every cell
    ties = set()
    for members in groups.values():
        ties |= tie_nets(members)
    spare_names = {inst.getName() for members in groups.values() for inst in members}
    rows = []
    for number, members in sorted(groups.items()):
        for inst in members:
            box = inst.getBBox()
            rows.append({
                "group": number,
                "cell": inst.getName(),
                "type": short_type(inst.getMaster()),
                "master": inst.getMaster().getName(),
                "x_um": round((box.xMin() + box.xMax()) / 2.0 / dbu, 2),
                "y_um": round((box.yMin() + box.yMax()) / 2.0 / dbu, 2),
                "used": cell_used(inst, ties, spare_names),
            })

    # ------------------------------------------------------------ by type
    print(f"spares   {args.database}: {len(groups)} groups, {len(rows)} cells")
    print(f"{'type':10s} {'cells':>7s} {'used':>6s} {'free':>7s}")
    by_type = defaultdict(lambda: [0, 0])
    for row in rows:
        by_type[row["type"]][0] += 1
        by_type[row["type"]][1] += row["used"]
    for kind, (count, used) in sorted(by_type.items()):
        print(f"{kind:10s} {count:7d} {used:6d} {count - used:7d}")
    used_rows = [row for row in rows if row["used"]]
    print(f"{'all':10s} {len(rows):7d} {len(used_rows):6d} {len(rows) - len(used_rows):7d}")

    # ------------------------------------------------------------ groups and where they stand
    # The die is cut in thirds each way: the SRAM rows lie in the north and
    # south thirds, the corridor in the middle one.
    touched = {row["group"] for row in used_rows}
    print(f"groups   {len(groups) - len(touched)} complete, {len(touched)} with cells used")
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    regions = defaultdict(lambda: [0, 0])
    for number, members in groups.items():
        x = sum((m.getBBox().xMin() + m.getBBox().xMax()) / 2.0 / dbu for m in members) / len(members)
        y = sum((m.getBBox().yMin() + m.getBBox().yMax()) / 2.0 / dbu for m in members) / len(members)
        column = ("west", "centre", "east")[min(2, int(3 * (x - die.xMin() / dbu) / width))]
        row = ("south", "middle", "north")[min(2, int(3 * (y - die.yMin() / dbu) / height))]
        regions[(row, column)][0] += 1
        regions[(row, column)][1] += number not in touched
    print(f"{'region':16s} {'groups':>7s} {'complete':>9s}")
    for row in ("north", "middle", "south"):
        for column in ("west", "centre", "east"):
            count, complete = regions[(row, column)]
            print(f"{row + ' ' + column:16s} {count:7d} {complete:9d}")

    # ------------------------------------------------------------ used cells
    for row in used_rows:
        print(f"used     {row['cell']:32s} {row['master']:28s} at ({row['x_um']:8.2f}, {row['y_um']:8.2f}) um")

    # ------------------------------------------------------------ reach
    # Farthest row site from a complete group, and from a free cell of each
    # type, by the measure of the floorplan check.
    complete = {number: members for number, members in groups.items() if number not in touched}
    farthest, sites = farthest_site(block, complete)
    print(f"reach    complete groups {farthest:.1f} um over {sites} sites (limit {float(settings['spare_reach']):.0f})")
    by_name = {inst.getName(): inst for members in groups.values() for inst in members}
    for kind in sorted(by_type):
        free = defaultdict(list)
        for row in rows:
            if row["type"] == kind and not row["used"]:
                free[row["group"]].append(by_name[row["cell"]])
        distance, _ = farthest_site(block, free)
        print(f"reach    free {kind:10s} {distance:.1f} um")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        print(f"cells    written to {args.csv}")

    print(f"spare_report: {len(groups)} groups ({len(groups) - len(touched)} complete), {len(rows)} cells, "
          f"{len(used_rows)} used, reach {farthest:.1f} um")


main()
