# ============================================================================
# damage.py  Placed database and settings broken for check_floorplan
# ============================================================================

import os
import re
import sys

import odb

placed, settings, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def macro(unit):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.match(unit + r"[./]", inst.getName()):
            return inst
    sys.exit(f"no SRAM under {unit}")


# floorplan core grown by a tenth in each direction
floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, os.path.join(os.path.dirname(placed), "1_floorplan.odb"))
floorplan = floorplan_db.getChip().getBlock()
grow_x = (core.xMax() - core.xMin()) // 20
grow_y = (core.yMax() - core.yMin()) // 20
floorplan.setCoreArea(odb.Rect(core.xMin() - grow_x, core.yMin() - grow_y, core.xMax() + grow_x, core.yMax() + grow_y))
odb.write_db(floorplan_db, os.path.join(out, "1_floorplan.odb"))

# u_stg0 20 um from the west core edge
stg0 = macro("u_stg0")
stg0.setPlacementStatus("PLACED")
stg0.setLocation(core.xMin() + 20 * dbu, stg0.getLocation()[1])
stg0.setPlacementStatus("FIRM")

# u_desc1 mirrored south of the corridor
desc1 = macro("u_desc1")
location = desc1.getLocation()
desc1.setPlacementStatus("PLACED")
desc1.setOrient("MX")
desc1.setLocation(*location)
desc1.setPlacementStatus("FIRM")

# rx0_tvalid moved to the east edge
bterm = block.findBTerm("rx0_tvalid")
pin = bterm.getBPins()[0]
box = pin.getBBox()
height = box.yMax() - box.yMin()
width = box.xMax() - box.xMin()
die = block.getDieArea()
layer = pin.getBoxes()[0].getTechLayer()
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
pin.setPlacementStatus("FIRM")

# chain 3 cut after its 1000th flop
for name in ("scan_in[3]", "scan_in\\[3\\]"):
    start = block.findBTerm(name)
    if start is not None:
        break


def next_flop(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SCD":
            return iterm.getInst()
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$", iterm.getInst().getMaster().getName()):
            found = next_flop(iterm.getInst().findITerm("X").getNet())
            if found is not None:
                return found
        # a lockup latch where the chain changes clock tree
        if iterm.getMTerm().getName() == "D" and "__dlxtn_" in iterm.getInst().getMaster().getName():
            found = next_flop(iterm.getInst().findITerm("Q").getNet())
            if found is not None:
                return found
    return None


net = start.getNet()
for step in range(1000):
    net = next_flop(net).findITerm("Q").getNet()
next_flop(net).findITerm("SCD").disconnect()

# nine spare groups in ten removed, and every one in the west third; a
# removed spare flop is taken out of its chain, which stays whole
third = die.xMin() + (die.xMax() - die.xMin()) // 3
for inst in list(block.getInsts()):
    match = re.match(r"spare_g(\d+)_", inst.getName())
    if match and (int(match.group(1)) % 10 != 0 or inst.getBBox().xMin() < third):
        if inst.findITerm("SCD") is not None:
            before = inst.findITerm("SCD").getNet()
            after = inst.findITerm("Q").getNet()
            for load in [i for i in after.getITerms() if i.isInputSignal()]:
                load.disconnect()
                if before is not None:
                    load.connect(before)
            for port in list(after.getBTerms()):
                port.disconnect()
                if before is not None:
                    port.connect(before)
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst_destroy(inst)

odb.write_db(db, os.path.join(out, "2_place.odb"))

# signal routing allowed up to met5
text = open(settings).read()
text = re.sub(r"^set max_routing_layer .*$", "set max_routing_layer met5", text, flags=re.MULTILINE)
with open(os.path.join(out, "rsm.cfg.tcl"), "w") as copy:
    copy.write(text)
