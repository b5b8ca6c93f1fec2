#!/usr/bin/env python3
# ============================================================================
# shadow.py  Mutated stalled marks beside the unmutated ones
# ============================================================================

import argparse
import re
import sys

CONDITION = "!settling && head_end && !adv_valid && aq_station[aq_rptr] == 6'(s)"
MUTATIONS = {
    "109": "settling && head_end && !adv_valid && aq_station[aq_rptr] == 6'(s)",
    "110": "!settling && !head_end && !adv_valid && aq_station[aq_rptr] == 6'(s)",
}


def fail(message):
    print(f"shadow.py: {message}", file=sys.stderr)
    sys.exit(2)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: found {text.count(old)} times instead of once")
    return text.replace(old, new)


def uses(text, name):
    code = re.sub(r"//.*", "", text)
    return len(re.findall(rf"(?<![\w.]){name}(?!\w)", code))


def release_copy(text, mutant, station):
    # The marks must reach nothing but the port, or the comparison in the tracker would miss a use.
    if uses(text, "stalled") != 5:
        fail(f"rsm_release.sv uses stalled {uses(text, 'stalled')} times, expected 5")

    start = text.index("      for (int s = 0; s < STATIONS; s++) begin\n        if (cand_pop")
    end = text.index("      end\n", start) + len("      end\n")
    loop = text[start:end]
    mutated = MUTATIONS[mutant]
    if station != "all":
        mutated = f"((s == {int(station)}) ? ({mutated}) : ({CONDITION}))"
    loop = replace_once(loop, CONDITION, mutated, "stalled-mark condition")
    loop = loop.replace("stalled[s]", "stalled_mutant[s]")

    shadow = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
              "    if (!rst_n) begin\n"
              "      stalled_mutant <= '0;\n"
              "    end else begin\n"
              + loop +
              "    end\n"
              "  end\n\n")
    text = replace_once(text, "module rsm_release #(", "module rsm_release_shadow #(", "module name")
    text = replace_once(text, "  output logic [STATIONS-1:0]    stalled,\n",
                        "  output logic [STATIONS-1:0]    stalled,\n"
                        "  output logic [STATIONS-1:0]    stalled_mutant,\n", "stalled port")
    text = replace_once(text, "  always_ff @(posedge clk) begin\n    if (adv_push) begin\n",
                        shadow + "  always_ff @(posedge clk) begin\n    if (adv_push) begin\n", "advance queue write")
    return text


def tracker_copy(text):
    if uses(text, "stalled") != 2 or uses(text, "p3_stalled") != 3:
        fail("rsm_tracker.sv reads stalled or p3_stalled in more places than the discard decision")

    discard = re.search(r"  assign discards = [^;]*;\n", text)
    if not discard:
        fail("no discard decision in rsm_tracker.sv")
    mutant_discard = discard.group(0).replace("assign discards =", "assign discards_mutant =")
    mutant_discard = replace_once(mutant_discard, "p3_stalled", "p3_stalled_mutant", "discard decision")

    text = replace_once(text, "module rsm_tracker\n", "module rsm_tracker_shadow\n", "module name")
    text = replace_once(text, "  input  logic [STATIONS-1:0]    stalled,\n",
                        "  input  logic [STATIONS-1:0]    stalled,\n"
                        "  input  logic [STATIONS-1:0]    stalled_mutant,\n"
                        "  output logic                   discards_differ,\n", "stalled port")
    text = replace_once(text, "  logic        p3_stalled;\n",
                        "  logic        p3_stalled;\n  logic        p3_stalled_mutant;\n", "p3_stalled")
    text = replace_once(text, "      p3_stalled         <= stalled[p2_station];\n",
                        "      p3_stalled         <= stalled[p2_station];\n"
                        "      p3_stalled_mutant  <= stalled_mutant[p2_station];\n", "p3_stalled load")
    text = replace_once(text, discard.group(0),
                        discard.group(0) + "  logic        discards_mutant;\n" + mutant_discard
                        + "  assign discards_differ = discards != discards_mutant;\n", "discard decision")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("build")
    parser.add_argument("mutant", choices=sorted(MUTATIONS))
    parser.add_argument("station")
    args = parser.parse_args()

    with open(f"{args.rtl}/rsm_release.sv") as source:
        release = release_copy(source.read(), args.mutant, args.station)
    with open(f"{args.build}/rsm_release_shadow.sv", "w") as target:
        target.write(release)

    with open(f"{args.rtl}/rsm_tracker.sv") as source:
        tracker = tracker_copy(source.read())
    with open(f"{args.build}/rsm_tracker_shadow.sv", "w") as target:
        target.write(tracker)


if __name__ == "__main__":
    main()
