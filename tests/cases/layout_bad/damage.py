# ============================================================================
# damage.py  Final layout broken for the spare and chain measures
# ============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from layout_measure import read_settings, spare_groups, synchroniser_first_stage, trace_chains  # noqa: E402

database, settings_path, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)
settings = read_settings(settings_path)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
chains = trace_chains(block, settings)


def scan_net(inst):
    return inst.findITerm("SCD").getNet()


def move_scan_input(inst, net):
    pin = inst.findITerm("SCD")
    pin.disconnect()
    pin.connect(net)


# ---------------------------------------------------------------- chain end on a synchroniser
# The core reset synchroniser's first stage leaves its chain and becomes the
# last flop of another chain, whose scan_out it then drives.
first = [inst for chain in chains for inst in chain.flops if synchroniser_first_stage(inst)
         and "core" in inst.getName()][0]
home = [chain for chain in chains if first in chain.flops][0]
position = home.flops.index(first)
if position + 1 < home.length:
    move_scan_input(home.flops[position + 1], scan_net(first))
target = chains[(home.index + 4) % len(chains)]
port = block.findBTerm(f"{settings['scan_out_port']}[{target.index}]")
move_scan_input(first, port.getNet())
port.disconnect()
port.connect(first.findITerm("Q").getNet())
print(f"{first.getName()} moved from chain {home.index} to the end of chain {target.index}")

# ---------------------------------------------------------------- unbalanced chains
# 150 flops from the middle of one chain are spliced into another.
donor = chains[(home.index + 1) % len(chains)]
taker = chains[(home.index + 2) % len(chains)]
start = donor.length // 3
segment = donor.flops[start:start + 150]
after_segment = donor.flops[start + 150]
splice = taker.length // 2
after_splice = taker.flops[splice + 1]
segment_input = scan_net(segment[0])
splice_input = scan_net(after_splice)
move_scan_input(after_segment, segment_input)
move_scan_input(segment[0], splice_input)
move_scan_input(after_splice, segment[-1].findITerm("Q").getNet())
print(f"150 flops moved from chain {donor.index} to chain {taker.index}")

# ---------------------------------------------------------------- incomplete spare groups
groups = spare_groups(block, settings["spare_prefix"])
for number, kind in ((3, "mux2"), (11, "inv")):
    inst = [member for member in groups[number] if f"__{kind}_" in member.getMaster().getName()][0]
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    print(f"spare group {number} lost its {kind}")

odb.write_db(db, os.path.join(out, os.path.basename(database)))
floorplan = os.path.join(out, "1_floorplan.odb")
if not os.path.exists(floorplan):
    os.symlink(os.path.abspath(os.path.join(os.path.dirname(database), "1_floorplan.odb")), floorplan)
