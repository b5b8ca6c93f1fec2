#!/bin/sh
# ============================================================================
# run.sh  Release backlog at four full lanes over 48 stations
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/backlog
cd "$root"
sh tests/build_bench.sh "$build"

# 400 PBs a station take about 630,000 cycles. A release 3% slower than the
# input (READY=97 holds the MSDU stream's ready at 97%) grows the backlog by
# about 5 PBs every 10,000 cycles, so a slope above 1 fails.
ready=${READY:+"+backlog_ready=$READY"}
"$build/obj/Vrsm_tb" +test=backlog +backlog_pbs=${PBS:-400} +seed=${SEED:-1} +period_ns=13.333 $ready \
  > "$build/backlog.log" 2>&1 || true
grep -E '^(backlog|FIGURE)' "$build/backlog.log"
grep -q '^BENCH PASS' "$build/backlog.log" || { echo "backlog: bench failed"; exit 1; }
slope=$(sed -n 's/^FIGURE backlog_growth_pbs_per_10k_cycles //p' "$build/backlog.log")
test -n "$slope" || { echo "backlog: no growth figure"; exit 1; }
awk -v slope="$slope" 'BEGIN { exit !(slope <= 1.0) }' || { echo "backlog: grows by $slope PBs per 10,000 cycles"; exit 1; }
echo "backlog: bounded, $slope PBs per 10,000 cycles"
