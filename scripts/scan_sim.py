#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

from layout_measure import balance_pct, read_settings

SRAM_MODELS = [
    "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"scan_sim: FAIL  {command[0]} stopped, see {log}")


def unclash(netlist, out):
    """Renames instances that share a net's name within a module, which
    Verilog forbids and the placement flow's buffer trees produce."""
    renamed = 0

    def module(match):
        nonlocal renamed
        text = match.group(0)
        wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, flags=re.MULTILINE))

        def rename(cell):
            nonlocal renamed
            if cell.group(2) in wires:
                renamed += 1
                return f"{cell.group(1)} {cell.group(2)}_cell ("
            return cell.group(0)

        return re.sub(r"^(\s*[A-Za-z_]\w*)\s+(\S+)\s+\(", rename, text, flags=re.MULTILINE)

    text = re.sub(r"^module\b.*?^endmodule\b", module, open(netlist).read(), flags=re.MULTILINE | re.DOTALL)
    with open(out, "w") as handle:
        handle.write(text)
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database with scan chains; the chain order is read from it")
    parser.add_argument("--netlist", help="netlist to simulate; default: written from the database")
    parser.add_argument("--settings", default="flow/rsm.cfg.tcl")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # ------------------------------------------------------------ chains from the database
    written = os.path.join(args.build, "rsm_scan.v")
    command = ["openroad", "-python", "-exit", "scripts/scan_sim_chains.py", args.database, args.settings, args.build]
    if not args.netlist:
        command.append(written)
    run(command, os.path.join(args.build, "chains.log"))
    lengths = {}
    faults = []
    for line in open(os.path.join(args.build, "chains.txt")):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[2])
        else:
            faults.append(fields[1])
    settings = read_settings(args.settings)
    chains = int(settings["scan_chains"])
    balance_limit = float(settings["scan_balance_pct"])

    # ------------------------------------------------------------ netlist with cell functions
    netlist = args.netlist or written
    legal = os.path.join(args.build, "rsm_legal.v")
    renamed = unclash(netlist, legal)
    flat = os.path.join(args.build, "rsm_flat.v")
    structure = os.path.join(args.build, "check.txt")
    env = dict(os.environ, SCAN_NETLIST=legal, SCAN_OUT=flat, SCAN_CHECK=structure,
               SCAN_SRAM_MODELS=" ".join(SRAM_MODELS))
    run(["yosys", "-q", "-c", "tests/scan/scan_netlist.tcl"], os.path.join(args.build, "yosys.log"), env)
    prepared = time.time()

    # ------------------------------------------------------------ Verilator
    objects = os.path.join(args.build, "obj")
    # The clock gates' latches form loops with the clock, which Verilator
    # reports as unoptimisable and handles.
    run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--top-module", "scan_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique",
         "-Mdir", objects, "-o", "scan_sim", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         "tests/scan/scan_tb.sv", flat, "tests/scan/sky130_clock_gates.v", "tests/models/sram_1rw1r_model.v",
         *SRAM_MODELS],
        os.path.join(args.build, "verilator.log"))
    built = time.time()

    # Flops start from random values, so the flush must overwrite every one.
    plusargs = [f"+length{k}={lengths.get(k, 0)}" for k in range(chains)]
    plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log = os.path.join(args.build, "sim.log")
    with open(log, "w") as handle:
        subprocess.run([os.path.join(objects, "scan_sim"), *plusargs], stdout=handle, stderr=subprocess.STDOUT)
    finished = time.time()

    # ------------------------------------------------------------ verdict
    findings = list(faults)

    # A second driver on a net, such as a leftover cell written onto a port,
    # makes the simulation depend on how the conflict is resolved.
    conflicts = []
    for block in re.split(r"^(?=Warning:)", open(structure).read(), flags=re.MULTILINE):
        if re.match(r"Warning: .*conflicting", block, re.IGNORECASE):
            conflicts += re.findall(r"^\s+port \S+ of cell (\S+)", block, re.MULTILINE)
    if conflicts:
        cell = re.sub(r"^\$flatten\\?|\.\$auto.*$", "", conflicts[0])
        findings.append(f"{len(conflicts)} cell outputs share a net with another driver in the netlist, "
                        f"for example {cell} (see {structure})")
    measured = {}
    wrong = 0
    text = open(log).read()
    for match in re.finditer(r"^chain (\d+) database (\d+) measured (-?\d+) wrong (\d+) of (\d+)$", text, re.MULTILINE):
        index, database, found, bad, compared = (int(value) for value in match.groups())
        measured[index] = found
        wrong += bad
        print(f"chain {index}: {database} flops in the database, {found} measured, {bad} wrong bits of {compared}")
        if found != database:
            findings.append(f"chain {index} shifts through {found} flops, the database has {database}"
                            if found >= 0 else f"chain {index} reproduces the pattern at no length")
        if bad:
            findings.append(f"chain {index} has {bad} wrong bits at its database length")
    match = re.search(r"^shifted (\d+) cycles$", text, re.MULTILINE)
    cycles = int(match.group(1)) if match else 0
    if len(measured) != chains:
        findings.append(f"{len(measured)} chains simulated, expected {chains}")
    if "SCAN PASS" not in text and not findings:
        findings.append(f"simulation gave no verdict, see {log}")
    values = list(lengths.values())
    balance = balance_pct(values)
    if balance > balance_limit:
        findings.append(f"longest chain {balance:.2f}% above the shortest, limit {balance_limit:.1f}%")

    for finding in findings:
        print(f"FAIL  {finding}")
    print(f"scan_sim: {'FAIL' if findings else 'PASS'}  {os.path.basename(netlist)}  {chains} chains "
          f"{min(values, default=0)} to {max(values, default=0)} flops, longest {balance:.2f}% above shortest  "
          f"{sum(values)} flops  {wrong} wrong bits  {cycles} shift cycles  "
          f"prepare {prepared - started:.0f} s, build {built - prepared:.0f} s, run {finished - built:.0f} s"
          + (f"  ({renamed} instances renamed off net names)" if renamed else ""))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
