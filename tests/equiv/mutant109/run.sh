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

# ---------------------------------------------------------------- proof
# The release proof shows, with every input of the unit free, that the two marks of a station
# differ only in a cycle in which release reports that station busy. The tracker proof assumes
# exactly that of its inputs and shows that the two discard decisions then agree. The marks reach
# nothing but that decision, so the mutated design takes every step of this one from a start of
# zeros, and the mutant is equivalent. Anything but PASS from either proof fails the run.
sed -e "s|@RTL@|$root/rtl|" -e "s|@BUILD@|$build|" -e "s|@HERE@|$here|" \
    "$here/mutant109.sby" > "$build/mutant109.sby"
proved=yes
for task in release tracker; do
  status=0
  sby -f -d "$build/$task" "$build/mutant109.sby" $task > "$build/$task.log" 2>&1 || status=$?
  grep -E 'Assert failed|induction:.*(successful|failed)|DONE' "$build/$task.log" | tail -3
  if [ "$status" != 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$build/$task.log"; then
    proved=no
    echo "mutant $mutant ($station): $task proof did not end in PASS (sby exit $status)"
    break
  fi
done
if [ "$proved" = yes ]; then
  echo "mutant $mutant ($station): proof PASS"
  exit 0
fi

# ---------------------------------------------------------------- bounded search
# Only to show a difference when the proof fails. A clean search is not a proof.
status=0
sby -f -d "$build/bounded" "$build/mutant109.sby" bounded > "$build/bounded.log" 2>&1 || status=$?
grep -E 'Assert failed|counterexample|DONE' "$build/bounded.log" | tail -3
echo "mutant $mutant ($station): not proved equivalent, bounded search exit $status"
exit 1
