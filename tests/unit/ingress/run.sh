#!/usr/bin/env bash
# ============================================================================
# run.sh  Builds and runs the ingress unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_ingress}
wrapper=${SRAM_WRAPPER:-$root/rtl/rsm_sram_512x32.sv}
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
seed=${SEED:-1}
tests=${TESTS:-"basic errors stream exhaust short random"}

mkdir -p "$build"
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ingress -Mdir "$build/obj" -o tb_ingress \
  "$root/rtl/rsm_pkg.sv" "$root/rtl/rsm_crc32_word.sv" "$root/rtl/rsm_ingress.sv" \
  "$wrapper" "$macro" "$root/tests/unit/ingress/tb_ingress.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

failed=0
for test in $tests; do
  log=$build/$test.log
  "$build/obj/tb_ingress" +test="$test" +verilator+seed+"$seed" > "$log" 2>&1 || true
  grep -E "^test " "$log" || true
  if grep -q -x "BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS $test"
  else
    grep -m 10 -E "%Error|Assertion|BENCH FAIL" "$log" || tail -5 "$log"
    echo "FAIL $test"
    failed=1
  fi
done
exit $failed
