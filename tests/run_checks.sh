#!/usr/bin/env bash
# Runs the landing checks in order and prints a pass and fail count; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/fenite_ric.toml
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

# model self-test in the simulator
step model make --no-print-directory model-test

# lock, design, bench, coverage and mutants on the RTL
step function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# release 1.1: the patched copy's bench, coverage and mutants, and its SRAM fault runs
step eco-source make --no-print-directory eco-src
step eco-function signoff run signoff/fenite_ric_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function
step eco-faults make --no-print-directory eco-bist-faults

# synthesis through global and detailed placement, with the placed design's own checks
step flow make --no-print-directory ci

# scan shift through every chain of the placed netlist, and no unknown control output after reset
step scan make --no-print-directory scan-sim
step xcheck make --no-print-directory xcheck

# the placed netlist against the RTL
step equivalence make --no-print-directory equiv

# constraints on the placed layout in every mode and corner
step early signoff run "$CONFIG" --early build/flow/results/ihp-sg13g2/fenite_ric/base/3_place.def --out build/signoff/ci_early

echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
