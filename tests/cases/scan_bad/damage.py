# ============================================================================
# damage.py  Netlist with a bypassed scan flop and a dead scan enable
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from layout_measure import physical_only, read_settings, trace_chains  # noqa: E402

if len(sys.argv) not in (4, 5):
    sys.exit("usage: damage.py DATABASE SETTINGS.tcl OUT_NETLIST [NETLIST]")
database, settings_path, out = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
chains = trace_chains(block, read_settings(settings_path))

if len(sys.argv) == 5:
    source = sys.argv[4]
else:
    source = out + ".written.v"
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts() if physical_only(inst.getMaster())})
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {source}")
text = open(source).read()


def verilog_name(inst):
    name = inst.getName().replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def cell_text(inst):
    """The instance's text in the netlist, from its name to the closing ');'."""
    match = re.search(r"\s" + re.escape(verilog_name(inst)) + r"\s*\(.*?\);", text, re.DOTALL)
    if match is None:
        sys.exit(f"{inst.getName()} not found in {source}")
    return match


def pin_net(inst, pin):
    return re.search(r"\." + pin + r"\(([^()]*)\)", cell_text(inst).group(0)).group(1)


def set_pin(inst, pin, net):
    global text
    match = cell_text(inst)
    changed = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", match.group(0))
    text = text[:match.start()] + changed + text[match.end():]


# Chain 1 skips its 500th flop: the next flop takes the same scan input.
skipped = chains[1].flops[499]
set_pin(chains[1].flops[500], "SCD", pin_net(skipped, "SCD"))

# The 800th flop of chain 5 never shifts, since its scan enable is tied low.
stuck = chains[5].flops[799]
set_pin(stuck, "SCE", "1'b0")

with open(out, "w") as handle:
    handle.write(text)
print(f"chain 1 bypasses {skipped.getName()}, chain 5 holds {stuck.getName()} out of shift")
