#!/usr/bin/env python3
# ============================================================================
# reset_sim.py  Four-state reset simulation of a gate netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_sim import unclash  # noqa: E402

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")

# Icarus cannot compile the OpenRAM models, so the SRAMs are simulated with
# the project's own four-state models of the same ports.
SRAM_MODELS = [
    "tests/models/sram_1rw1r_model.v",
    "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/rsm.v")
    parser.add_argument("--build", default="build/checks/reset")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    netlist = os.path.join(args.build, "rsm_legal.v")
    renamed = unclash(args.netlist, netlist)

    # Each flop gets 1 ns from clock to output, so that flops behind a clock
    # gate sample the data of before the edge.
    binary = os.path.join(args.build, "reset_sim.vvp")
    log = os.path.join(args.build, "iverilog.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary, "-s", "reset_tb",
               "tests/reset/reset_tb.sv", netlist, *SRAM_MODELS,
               os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"reset_sim: FAIL  iverilog stopped, see {log}")
    compiled = time.time()

    log = os.path.join(args.build, "sim.log")
    with open(log, "w") as handle:
        subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT)
    finished = time.time()

    text = open(log).read()
    for line in re.findall(r"^unknown .*$|^lanes not ready.*$|^no output unknown.*$", text, re.MULTILINE):
        print(f"FAIL  {line}")
    summary = re.search(r"^outputs (\d+) before (\d+) checked (\d+) cycles unknown (\d+) lanes_ready (-?\d+) cfg_ready (-?\d+)$",
                        text, re.MULTILINE)
    passed = "RESET PASS" in text and summary is not None
    if summary is None:
        print(f"FAIL  the simulation gave no verdict, see {log}")
        summary = ["", "0", "-", "0", "-", "-", "-"]
    else:
        summary = [""] + list(summary.groups())
    print(f"reset_sim: {'PASS' if passed else 'FAIL'}  {os.path.basename(args.netlist)}  "
          f"{summary[1]} control outputs ({summary[2]} unknown before reset) over {summary[3]} cycles, "
          f"{summary[4]} ever unknown after  lanes ready {summary[5]} and AXI4-Lite ready {summary[6]} cycles "
          f"after rst_core_n  "
          f"own four-state SRAM models  compile {compiled - started:.0f} s, run {finished - compiled:.0f} s"
          + (f"  ({renamed} instances renamed off net names)" if renamed else ""))
    sys.exit(0 if passed else 1)


main()
