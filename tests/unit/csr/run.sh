#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the register unit testbenches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/csr}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"

# register unit with its clocking
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --assert \
  --top-module rsm_csr_tb --Mdir "$build/obj_csr" -o rsm_csr_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/rsm_pkg.sv" \
  "$root/rtl/rsm_clock_gate.sv" "$root/rtl/rsm_reset_sync.sv" "$root/rtl/rsm_clocking.sv" \
  "$root/rtl/rsm_csr_channel.sv" "$root/rtl/rsm_csr_registers.sv" "$root/rtl/rsm_csr_counters.sv" \
  "$root/rtl/rsm_csr.sv" \
  "$root/tests/unit/csr/rsm_csr_tb.sv" > "$build/build_csr.log" 2>&1 \
  || { tail -40 "$build/build_csr.log"; exit 1; }

# SRAM wrappers around the kit models
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module rsm_sram_tb --Mdir "$build/obj_sram" -o rsm_sram_tb \
  "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/rtl/rsm_sram_512x32.sv" "$root/rtl/rsm_sram_256x32.sv" \
  "$root/tests/unit/csr/rsm_sram_tb.sv" > "$build/build_sram.log" 2>&1 \
  || { tail -40 "$build/build_sram.log"; exit 1; }

status=0
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  (cd "$root" && "$@") > "$log" 2>&1 || true
  # the simulator appends its own report after the bench's last line
  if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|BENCH ERROR\|Assertion failed\|%Error" "$log"; then
    echo "PASS  $name  $(grep '^checks' "$log" || true)"
  else
    echo "FAIL  $name  (see $log)"
    status=1
  fi
}

run csr_phase0_seed1 "$build/obj_csr/rsm_csr_tb" +phase=0 +seed=1
run csr_phase1_seed2 "$build/obj_csr/rsm_csr_tb" +phase=1 +seed=2
run csr_phase0_seed3 "$build/obj_csr/rsm_csr_tb" +phase=0 +seed=3
run csr_phase1_seed4 "$build/obj_csr/rsm_csr_tb" +phase=1 +seed=4
run sram             "$build/obj_sram/rsm_sram_tb" +seed=1

exit $status
