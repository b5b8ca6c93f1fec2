# ============================================================================
# damage.py  Clock tree with a slow SRAM branch and a weak leaf
# ============================================================================

import sys

import odb

database, out = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


# Twelve delay cells in front of u_stg0's read clock, placed on the pin, so
# that it arrives late and the skew grows.
sink = block.findInst("u_stg0/u_macro").findITerm("clk1")
x, y = sink.getAvgXY()[1:]
delay = db.findMaster("sky130_fd_sc_hd__clkdlybuf4s50_1")
net = sink.getNet()
sink.disconnect()
for index in range(12):
    cell = odb.dbInst_create(block, delay, f"damage_delay_{index}")
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"damage_delay_{index}")
    cell.findITerm("X").connect(net)
sink.connect(net)

# The clock buffer with the most loads shrinks to the weakest one, which
# cannot hold its loads within the slew limit.
def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


leaves = {}
for inst in block.getInsts():
    clock = inst.findITerm("CLK")
    if clock is not None and inst.findITerm("SCD") is not None and clock.getNet() is not None:
        leaves[clock.getNet().getName()] = clock.getNet()
leaves = [net for net in leaves.values()
          if any(iterm.isOutputSignal() and "__clkbuf_" in iterm.getInst().getMaster().getName()
                 for iterm in net.getITerms())]
widest = max(leaves, key=loads)
leaf = [iterm.getInst() for iterm in widest.getITerms() if iterm.isOutputSignal()][0]
leaf.swapMaster(db.findMaster("sky130_fd_sc_hd__clkbuf_1"))
print(f"12 delay cells before u_stg0/u_macro/clk1, {leaf.getName()} with {loads(widest)} loads now clkbuf_1")

odb.write_db(db, out)
