#!/bin/sh
# ============================================================================
# build_bench.sh  Verilator build of the block testbench
# ============================================================================
# Usage: build_bench.sh BUILD_DIR [extra source files]
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=$1
shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"
cd "$root"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --assert --top-module rsm_tb -Mdir "$build/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $rtl $bench "$@" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
