#!/bin/sh
# ============================================================================
# run.sh  Drain accounting of the stations run
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/drain
cd "$root"
sh tests/build_bench.sh "$build" tests/drain/drain_monitor.sv

"$build/obj/Vrsm_tb" +test=stations +seed=${SEED:-1} +period_ns=13.333 +drain_trace="$build/trace.txt" \
  > "$build/stations.log" 2>&1 || true
grep -E '^(FIGURE|stations:)' "$build/stations.log"
python3 tests/drain/drain_account.py "$build/trace.txt" "$build/stations.log"
grep -q '^BENCH PASS' "$build/stations.log" || { echo "drain: bench failed"; exit 1; }
