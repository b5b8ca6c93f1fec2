#!/bin/sh
# ============================================================================
# run.sh  Prove a stalled-mark mutant of rsm_release equivalent
# ============================================================================
#
# Usage: run.sh [109|110] [all|STATION]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mutant=${1:-109}
station=${2:-all}
build=${BUILD:-$root/build/equiv/mutant$mutant-$station}
rm -rf "$build"
mkdir -p "$build"

# ---------------------------------------------------------------- mutation
python3 "$here/shadow.py" "$root/rtl" "$build" "$mutant" "$station"
diff "$root/rtl/rsm_release.sv" "$build/rsm_release_shadow.sv" > "$build/release.diff" || true
diff "$root/rtl/rsm_tracker.sv" "$build/rsm_tracker_shadow.sv" > "$build/tracker.diff" || true
grep '^>' "$build/release.diff" | grep 'else if'

# ---------------------------------------------------------------- search and proof
# The bounded search finds a difference within its depth much sooner than the proof engine, but
# only the proof decides.
sed -e "s|@RTL@|$root/rtl|" -e "s|@BUILD@|$build|" -e "s|@HERE@|$here|" \
    "$here/mutant109.sby" > "$build/mutant109.sby"
status=0
sby -f -d "$build/bounded" "$build/mutant109.sby" bounded > "$build/bounded.log" 2>&1 || status=$?
tail -4 "$build/bounded.log"
if [ "$status" != 0 ]; then
  echo "mutant $mutant ($station): not equivalent or not checked, bounded search exit $status"
  exit 1
fi

sby -f -d "$build/proof" "$build/mutant109.sby" prove > "$build/proof.log" 2>&1 || status=$?
tail -8 "$build/proof.log"
if [ "$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' "$build/proof.log"; then
  echo "mutant $mutant ($station): proof PASS"
  exit 0
fi
echo "mutant $mutant ($station): proof did not end in PASS (sby exit $status)"
exit 1
