#!/bin/sh
# ============================================================================
# run.sh  Build and run the rsm_release unit testbench
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/release/unit
sram=$root/rtl
models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_release -Mdir "$build/obj" \
  "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/rtl/rsm_pkg.sv" "$sram/rsm_sram_256x32.sv" "$sram/rsm_sram_512x32.sv" \
  "$root/rtl/rsm_release_sched.sv" "$root/rtl/rsm_release_fetch.sv" \
  "$root/rtl/rsm_release_parse.sv" "$root/rtl/rsm_realign.sv" \
  "$root/rtl/rsm_icv_crc.sv" "$root/rtl/rsm_release_out.sv" \
  "$root/rtl/rsm_release.sv" "$here/tb_release.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"; exit 1; }

status=0
for test in ${TESTS:-1 4 13 2 3 5 6 7 8 9 10 11 12}; do
  "$build/obj/Vtb_release" +test=$test +verilator+seed+${SEED:-1} | tee "$build/test$test.log"
  grep -q "^PASS" "$build/test$test.log" || status=1
done
exit $status
