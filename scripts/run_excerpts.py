#!/usr/bin/env python3
# ============================================================================
# run_excerpts.py  Short excerpts of a whole run's reports for runs/RUN/
# ============================================================================
#
# usage: run_excerpts.py BUILD RUN OUT LOG [LOG ...]
#
# BUILD is the run's build folder (the one with pnr/ and signoff/), RUN the
# run's name, OUT the folder to write and LOG the logs that hold the own
# checks' output (make signoff's, and any check run after it). Writes the worst path of
# each mode, corner and check, the whole worst setup path, the static IR
# drop summary and the project's own checks' result lines. Every file names
# its source; a report that is missing or unparsed stops the script.

import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def paths_of(report):
    """Each path of an OpenSTA report as (slack, start, end, text)."""
    text = report.read_text()
    chunks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for chunk in chunks:
        if not chunk.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", chunk, re.M)
        end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", chunk, re.M)
        if not (start and end and slack):
            sys.exit(f"run_excerpts: unparsed path in {report}")
        found.append((float(slack.group(1)), start.group(1), end.group(1), chunk.rstrip()))
    if not found:
        sys.exit(f"run_excerpts: no path in {report}")
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: run_excerpts.py BUILD RUN OUT LOG [LOG ...]")
    build, run, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    logs = [Path(name) for name in sys.argv[4:]]
    out.mkdir(parents=True, exist_ok=True)
    timing = build / "signoff" / "rsm" / "timing"

    lines = [f"Worst path of each mode, corner and check in run {run} (sign-off timing reports,",
             "build/signoff/rsm/timing/MODE/CORNER/setup.rpt and hold.rpt), SRAM paths estimates.", ""]
    worst_setup = None
    for mode in MODES:
        for corner in CORNERS:
            for check in ["setup", "hold"]:
                slack, start, end, text = min(paths_of(timing / mode / corner / f"{check}.rpt"))
                lines.append(f"{mode:6} {corner:14} {check:6} {slack:9.3f} ns  {start} -> {end}")
                if check == "setup" and mode == "func" and corner == CORNERS[0]:
                    worst_setup = text
    (out / "worst_paths.txt").write_text("\n".join(lines) + "\n")
    (out / "setup_func_ss.txt").write_text(
        f"Worst setup path, mode func, ss_100C_1v60, run {run} (sign-off timing report)\n\n"
        + worst_setup + "\n")

    ir = [f"Static IR drop on the workload's power, run {run} (sign-off ir, build/signoff/rsm/ir/NET.log);",
          "the grid is fed at the met5 strap ends on the west and east edges. SRAM power is the 6 mW",
          "each that the limits state, so the figures are estimates.", ""]
    for net in ["VPWR", "VGND"]:
        log = (build / "signoff" / "rsm" / "ir" / f"{net}.log").read_text()
        keep = [line for line in log.splitlines()
                if re.match(r"(Net|Total power|Supply voltage|Worstcase voltage|Average IR drop|"
                            r"Worstcase IR drop|Percentage drop|Maximum current)\s*:", line)]
        if not any(line.startswith("Percentage drop") for line in keep):
            sys.exit(f"run_excerpts: no drop in {net}.log")
        ir += [f"== {net}"] + keep + [""]
    (out / "ir.txt").write_text("\n".join(ir))

    text = []
    for log in logs:
        text += log.read_text(errors="replace").splitlines()
    own = [f"The project's own checks on the final layout of run {run} (flow/checks.mk; the clock",
           "report on sign-off's parasitics): the result lines from the run's log", ""]
    verdicts = {
        "scan-sim": r"scan_sim: (PASS|FAIL)\s",
        "reset-sim": r"reset_sim: (PASS|FAIL)\s+rsm\.v",
        "reset-sim-final": r"reset_sim: (PASS|FAIL)\s+6_final\.v",
        "layout-check": r"check_floorplan: (PASS|FAIL)\s+6_final\.odb",
        "clock-report": r"clock_report: (PASS|FAIL)\s",
    }
    details = {
        "scan-sim": r"chain \d+: \d+ flops in the database",
        "layout-check": r"(spares|scan)\s{2,}",
        "clock-report": r"(PASS|FAIL)  \S+ (func|shift): ",
    }
    for name, pattern in verdicts.items():
        found = [line for line in text if re.match(pattern, line)]
        if not found:
            sys.exit(f"run_excerpts: no verdict of {name} in the logs")
        extra = [line for line in text if name in details and re.match(details[name], line)]
        own += [f"== {name}"] + extra + [found[-1]] + [""]
    (out / "own_checks.txt").write_text("\n".join(own) + "\n")


if __name__ == "__main__":
    main()
