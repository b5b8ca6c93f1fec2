#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Clock insertion, skew and slew at every corner and mode
# ============================================================================

import argparse
import os
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measure import read_settings, tcl_words  # noqa: E402


def session(args, corner, library, mode, result):
    """One OpenROAD session holds one corner and one mode."""
    env = dict(os.environ, CLOCK_LIBRARY=library, CLOCK_DB=args.database, CLOCK_RESULT=result,
               SIGNOFF_MODE=mode, CLOCK_SPEF="")
    if args.spef_dir:
        names = [os.path.join(args.spef_dir, f"{name}.spef") for name in (library, corner)]
        found = [name for name in names if os.path.exists(name)]
        if not found:
            sys.exit(f"clock_report: FAIL  no SPEF for corner {library} in {args.spef_dir}")
        env["CLOCK_SPEF"] = found[0]
    if os.path.exists(result):
        os.remove(result)
    log = result.replace(".txt", ".log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/clock_report.tcl"],
                              stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if code != 0 or not os.path.exists(result):
        print(open(log).read()[-3000:])
        sys.exit(f"clock_report: FAIL  the {library} {mode} session stopped, see {log}")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database with a clock tree")
    parser.add_argument("--spef-dir", help="folder with a SPEF for each corner, named by its Liberty corner "
                                           "(ss_100C_1v60.spef) or the flow's (slow.spef); default: estimated parasitics")
    parser.add_argument("--settings", default="flow/rsm.cfg.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--insertion", type=float, default=3.5, help="largest insertion delay in ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest skew within a clock in ns")
    parser.add_argument("--build", default="build/checks/clock")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # Every corner the flow writes views for, which includes the typical one
    settings = read_settings(args.settings)
    corners = tcl_words(settings.get("view_corners", settings["corners"]))
    corners = dict(zip(corners[0::2], corners[1::2]))
    libraries = list(corners.values())

    findings = []
    worst_insertion = 0.0
    worst_sram = 0.0
    worst_skew = defaultdict(float)
    worst_slew = 0.0
    limit = None
    sinks = 0
    parasitics = set()
    for corner, library in corners.items():
        for mode in args.modes:
            result = os.path.join(args.build, f"{library}_{mode}.txt")
            session(args, corner, library, mode, result)
            arrivals = defaultdict(list)
            sram = []
            slews = []
            others = []
            values = {}
            for line in open(result):
                words = line.split()
                if words[0] == "sink":
                    clock, macro, arrival, pin = words[1], words[2] == "1", number(words[3]), words[4]
                    if arrival is None:
                        findings.append(f"{library} {mode}: no clock arrival at {pin}")
                        continue
                    arrivals[clock].append((arrival, pin))
                    if macro:
                        sram.append((arrival, pin))
                elif words[0] == "slew":
                    if number(words[1]) is None:
                        findings.append(f"{library} {mode}: no slew at {words[2]}")
                        continue
                    slews.append((number(words[1]), words[2]))
                elif words[0] == "other":
                    others.append(words[1])
                else:
                    values[words[0]] = words[1]
            parasitics.add(values["parasitics"])
            limit = float(values["slew_limit"])
            if limit > 1e6:
                findings.append(f"{library} {mode}: the SDC sets no max transition to measure against")

            # insertion and skew
            texts = []
            for clock, items in sorted(arrivals.items()):
                items.sort()
                skew = items[-1][0] - items[0][0]
                worst_skew[clock] = max(worst_skew[clock], skew)
                worst_insertion = max(worst_insertion, items[-1][0])
                sinks = max(sinks, sum(len(entries) for entries in arrivals.values()))
                texts.append(f"{clock} {len(items)} sinks {items[0][0]:.3f} to {items[-1][0]:.3f} ns, skew {skew:.3f}")
                late = [pin for arrival, pin in items if arrival > args.insertion]
                if late:
                    findings.append(f"{library} {mode}: {len(late)} {clock} sinks over {args.insertion} ns, "
                                    f"latest {items[-1][1]} at {items[-1][0]:.3f} ns")
                if skew > args.skew:
                    findings.append(f"{library} {mode}: {clock} skew {skew:.3f} ns over {args.skew} ns "
                                    f"({items[0][1]} to {items[-1][1]})")
            if sram:
                worst_sram = max(worst_sram, max(arrival for arrival, _ in sram))
            else:
                findings.append(f"{library} {mode}: no SRAM clock pin on the tree")
            for wanted in ("clk_core", "clk_cfg"):
                if wanted not in arrivals:
                    findings.append(f"{library} {mode}: no sink of {wanted} found")

            # slew
            slews.sort()
            over = [pin for slew, pin in slews if slew > limit]
            worst_slew = max(worst_slew, slews[-1][0] if slews else 0.0)
            if over:
                findings.append(f"{library} {mode}: {len(over)} clock tree pins over the {limit} ns slew limit, "
                                f"worst {slews[-1][1]} at {slews[-1][0]:.3f} ns")
            for pin in others:
                print(f"note  {library} {mode}: the clock reaches {pin}, which is not a clock pin")
            print(f"{library} {mode:5s}  {'  '.join(texts)}  SRAM pins {len(sram)} latest "
                  f"{max((arrival for arrival, _ in sram), default=0.0):.3f} ns  "
                  f"{values['tree_cells']} tree cells, {len(slews)} pins, slew {slews[-1][0] if slews else 0:.3f} "
                  f"of {limit} ns  ({values['parasitics']} parasitics)")

    for finding in findings:
        print(f"FAIL  {finding}")
    skews = ", ".join(f"{clock} {value:.3f}" for clock, value in sorted(worst_skew.items()))
    print(f"clock_report: {'FAIL' if findings else 'PASS'}  {os.path.basename(args.database)}  "
          f"{len(libraries)} corners x {len(args.modes)} modes, {'/'.join(sorted(parasitics))} parasitics  "
          f"insertion at most {worst_insertion:.3f} ns (SRAM {worst_sram:.3f}, limit {args.insertion})  "
          f"skew {skews} ns (limit {args.skew})  slew at most {worst_slew:.3f} ns (limit {limit})  "
          f"{sinks} sinks  {time.time() - started:.0f} s")
    sys.exit(1 if findings else 0)


main()
