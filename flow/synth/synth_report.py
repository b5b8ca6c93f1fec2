#!/usr/bin/env python3
# ============================================================================
# synth_report.py  Cells, area and clock gating by unit
# ============================================================================

import json
import re
import sys
from collections import defaultdict

KIT = "sky130_fd_sc_hd__"
FLOP = re.compile(KIT + r"(s?e?df|sedf)")
GATE = KIT + "sdlclkp"
INFERRED = "clock_gate_"
TIE = KIT + "conb"
BUFFER = re.compile(KIT + r"(buf|clkbuf)_")


def cell_areas(liberty):
    areas = {}
    name = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


def unit_name(module):
    return module.split("$")[0]


class Netlist:
    def __init__(self, data, top):
        self.modules = data["modules"]
        self.parent = {}
        self.instances = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}
        self.constants = {}
        self.walk(top, "", None)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, path, bit):
        if isinstance(bit, str):
            key = ("const", bit)
            self.constants[key] = bit
            return key
        return (path, bit)

    def walk(self, module, path, binding):
        body = self.modules[module]
        if binding:
            for port, description in body["ports"].items():
                for index, bit in enumerate(description["bits"]):
                    outer = binding.get(port)
                    if outer is not None and index < len(outer):
                        self.join(self.net(path, bit), outer[index])
        for name, cell in body["cells"].items():
            kind = cell["type"]
            where = path + name
            if kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                inner = {port: [self.net(path, bit) for bit in bits]
                         for port, bits in cell["connections"].items()}
                self.walk(kind, where + "/", inner)
                continue
            self.instances.append((where, kind, path))
            self.pins[where] = {port: [self.net(path, bit) for bit in bits]
                                for port, bits in cell["connections"].items()}
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "input")
                for bit in bits:
                    key = self.net(path, bit)
                    if direction == "output":
                        self.drivers[key].append((where, kind, port))
                    else:
                        self.loads[key].append((where, kind, port))

    def resolve(self):
        drivers = defaultdict(list)
        for key, found in self.drivers.items():
            drivers[self.find(key)].extend(found)
        for key in self.constants:
            drivers[self.find(key)].append(("constant", key[1], ""))
        return drivers


def constant_value(netlist, drivers, net):
    source = drivers.get(net, [])
    if not source:
        return "undriven"
    if len(source) != 1:
        return None
    where, kind, pin = source[0]
    if where == "constant":
        return kind
    if kind.startswith(TIE):
        return "1" if pin == "HI" else "0"
    if BUFFER.match(kind):
        return constant_value(netlist, drivers, netlist.find(netlist.pins[where]["A"][0]))
    return None


def main():
    netlist_file, liberty, top = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(netlist_file) as handle:
        data = json.load(handle)
    areas = cell_areas(liberty)
    netlist = Netlist(data, top)
    drivers = netlist.resolve()

    rows = defaultdict(lambda: defaultdict(float))
    units = {}
    macros = []
    top_cells = data["modules"][top]["cells"]
    for name, cell in top_cells.items():
        units[name] = unit_name(cell["type"])

    flop_clock = {}
    for key, found in netlist.loads.items():
        for where, kind, port in found:
            if FLOP.match(kind) and port == "CLK":
                flop_clock[where] = netlist.find(key)

    for where, kind, path in netlist.instances:
        head = where.split("/")[0] if "/" in where else "(top)"
        if not kind.startswith(KIT):
            macros.append((where, kind))
            continue
        row = rows[head]
        row["cells"] += 1
        row["area"] += areas.get(kind, 0.0)
        if not (BUFFER.match(kind) or kind.startswith(TIE)):
            row["logic"] += 1
        if kind.startswith(TIE):
            row["ties"] += 1
        if BUFFER.match(kind):
            row["buffers"] += 1
        if kind.startswith(GATE) and INFERRED in where:
            row["gates"] += 1
        if FLOP.match(kind):
            row["flops"] += 1
            source = drivers.get(flop_clock.get(where), [])
            if any(gate.startswith(GATE) and INFERRED in driver for driver, gate, _ in source):
                row["gated"] += 1

    columns = ["cells", "logic", "buffers", "ties", "flops", "gated", "gates", "area"]
    header = f"{'instance':<26}{'unit':<18}" + "".join(f"{c:>10}" for c in columns)
    print("Cells by instance (area in um2, standard cells only)")
    print(header)
    print("-" * len(header))
    order = sorted(rows, key=lambda head: (units.get(head, "~"), head))
    for head in order:
        row = rows[head]
        print(f"{head:<26}{units.get(head, top):<18}"
              + "".join(f"{row[c]:>10.0f}" for c in columns))

    grouped = defaultdict(lambda: defaultdict(float))
    for head, row in rows.items():
        unit = units.get(head, top)
        if unit.startswith("rsm_sram_"):
            unit = "wrappers"
        grouped[unit]["instances"] += 1
        for column in columns:
            grouped[unit][column] += row[column]

    print()
    print("Cells by unit")
    header = f"{'unit':<18}{'count':>6}" + "".join(f"{c:>10}" for c in columns)
    print(header)
    print("-" * len(header))
    total = defaultdict(float)
    for unit in sorted(grouped):
        row = grouped[unit]
        print(f"{unit:<18}{row['instances']:>6.0f}" + "".join(f"{row[c]:>10.0f}" for c in columns))
        for column in columns:
            total[column] += row[column]
    print("-" * len(header))
    print(f"{'total':<18}{'':>6}" + "".join(f"{total[c]:>10.0f}" for c in columns))

    print()
    share = 100.0 * total["gated"] / total["flops"] if total["flops"] else 0.0
    print(f"Flip-flops behind an inferred clock gate: {total['gated']:.0f} of {total['flops']:.0f} ({share:.1f}%)")
    print(f"Inferred clock gates: {total['gates']:.0f}")

    print()
    print("SRAM macros")
    for where, kind in sorted(macros):
        print(f"  {where:<24}{kind}")

    print()
    print("Top-level outputs held constant")
    ports = data["modules"][top]["ports"]
    for port, body in ports.items():
        if body["direction"] != "output":
            continue
        held = []
        for index, bit in enumerate(body["bits"]):
            value = constant_value(netlist, drivers, netlist.find(netlist.net("", bit)))
            if value is not None:
                held.append((index, value))
        if held:
            width = len(body["bits"])
            if len(held) == width:
                print(f"  {port:<16}all {width} bits: " + "".join(v for _, v in reversed(held)))
            else:
                print(f"  {port:<16}bits " + ", ".join(f"{i}={v}" for i, v in held))


if __name__ == "__main__":
    main()
