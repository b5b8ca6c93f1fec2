#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CI=build/ci
mkdir -p $CI
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@" > $CI/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name (last lines of $CI/$name.log)"
    tail -20 $CI/$name.log
  fi
}

# ---------------------------------------------------------------- reference model
step model python3 -m pytest -q tests/test_model.py

# ---------------------------------------------------------------- function
# The goals include the die area, which only a layout gives, so they are
# judged by make signoff.
step function signoff run signoff/rsm.toml --only lock,design,bench,coverage,mutants,faults --out $CI/function

# ---------------------------------------------------------------- flow through placement
step synth make synth
step place make place
step early signoff run signoff/rsm.toml --early build/pnr/2_place.odb
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad

# ---------------------------------------------------------------- summary
if [ $failed -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
