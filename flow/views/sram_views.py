#!/usr/bin/env python3
# ============================================================================
# sram_views.py  Run-time Liberty and LEF copies of the SRAMs
# ============================================================================

import os
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

# The macros' address and mask pins ask for 0.04 ns, which no cell meets at the
# slow corner. The copy drops that limit, and the SDC sets its own on these pins.
PIN_SLEW = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)

# The LEFs carry no antenna values, so nets into the macros could break the
# antenna rule unseen. Each input pin gets a gate area for the router to repair.
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty(text):
    copy, count = PIN_SLEW.subn("", text)
    if count == 0:
        sys.exit("no 0.04 ns pin limit found: the kit's view has changed")
    return copy


def lef(text):
    lines = []
    count = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            lines.append(GATE_AREA)
            count += 1
    if count == 0:
        sys.exit("no input pin found in the LEF")
    return "".join(lines)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/views"
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(out, exist_ok=True)

    for name in MACROS:
        with open(os.path.join(kit, "lib", name + "_TT_1p8V_25C.lib")) as source:
            text = liberty(source.read())
        with open(os.path.join(out, name + "_TT_1p8V_25C.lib"), "w") as target:
            target.write(text)

        with open(os.path.join(kit, "lef", name + ".lef")) as source:
            text = lef(source.read())
        with open(os.path.join(out, name + ".lef"), "w") as target:
            target.write(text)

        print(f"{name}: Liberty and LEF written to {out}")


if __name__ == "__main__":
    main()
