#!/usr/bin/env bash
# Runs the landing checks in order and prints a pass and fail count; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/fenite_ric_dual_lane.toml
LOGS=build/checks/logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# The two-lane derivative is the main level

# model self-tests, release 1.0's model and the lane model with its bad inputs
step model make --no-print-directory model-test
step lane-model make --no-print-directory dual-model-test test-dual-model-fails

# lock, design, bench, coverage and mutants on the derivative's RTL, and its SRAM fault runs
step function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step faults make --no-print-directory dual-bist-faults

# synthesis through placement, with the placed design's own checks and their bad inputs
step flow make --no-print-directory dual-ci

# scan shift through every chain of the placed netlist, and no unknown control output after reset
step scan make --no-print-directory dual-scan-sim
step xcheck make --no-print-directory dual-xcheck

# the placed netlist against the RTL
step equivalence make --no-print-directory dual-equiv THREADS=8

# constraints on the placed layout in every mode and corner
step early signoff run "$CONFIG" --early build/dual_lane/results/ihp-sg13g2/fenite_ric_dual_lane/base/3_place.def --out build/signoff/ci_early

# releases 1.0 and 1.1 keep their benches, coverage and mutants, and 1.1 its SRAM fault runs
step release-1.0 signoff run signoff/fenite_ric.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_1.0
step release-1.1-source make --no-print-directory eco-src
step release-1.1 signoff run signoff/fenite_ric_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_1.1
step release-1.1-faults make --no-print-directory eco-bist-faults

echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
