# ============================================================================
# scan_sim_chains.py  Chain order from a database, and its netlist
# ============================================================================

import os
import sys

from openroad import Design, Tech

from layout_measure import physical_only, read_settings, trace_chains

if len(sys.argv) not in (4, 5):
    sys.exit("usage: scan_sim_chains.py DATABASE SETTINGS.tcl OUT_DIR [NETLIST_OUT]")
database, settings_path, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)

# The technology object must outlive the design, or the read crashes.
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
chains = trace_chains(block, read_settings(settings_path))

# ---------------------------------------------------------------- chain list
# One line a chain with its flops in shift order, from scan_in to scan_out.
with open(os.path.join(out, "chains.txt"), "w") as listing:
    for chain in chains:
        for fault in chain.faults:
            listing.write(f"fault\t{fault}\n")
        names = " ".join(inst.getName() for inst in chain.flops)
        listing.write(f"chain\t{chain.index}\t{chain.length}\t{len(chain.lockups)}\t{names}\n")
        print(f"chain {chain.index}: {chain.length} flops, {len(chain.lockups)} lockup latches")

# ---------------------------------------------------------------- netlist
if len(sys.argv) == 5:
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts() if physical_only(inst.getMaster())})
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {sys.argv[4]}")
    print(f"netlist {sys.argv[4]} written without {len(physical)} physical-only masters")
