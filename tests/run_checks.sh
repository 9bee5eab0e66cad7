#!/usr/bin/env bash
# Runs the landing checks and prints a pass and fail count; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/fenite_ric_dual_lane-spares.toml
LOGS=build/checks/logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=()
declare -A pids

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Checks that share no build folder with the flow run beside it, and are collected by finish. Each
# writes its own time, since finish may collect it long after it ended.
background() {
  local name=$1
  shift
  rm -f "$LOGS/$name.seconds"
  (
    start=$SECONDS
    "$@"
    status=$?
    echo $((SECONDS - start)) > "$LOGS/$name.seconds"
    exit $status
  ) > "$LOGS/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name status
  for name in "$@"; do
    wait "${pids[$name]}"
    status=$?
    report "$name" $status "$(cat "$LOGS/$name.seconds" 2>/dev/null || echo '?')"
  done
}

# Release 2.4 (fenite_ric_dual_lane) is the level under work. Its bench, coverage, mutants, fault
# runs and reset check run beside its flow; only make calls that read no stage of the flow run side
# by side, since the stages' stamps are rewritten by whichever call checks them.
background function signoff run "$CONFIG" -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
background models bash -c 'make --no-print-directory model-test && make --no-print-directory dual-model-test test-dual-model-fails'
background faults make --no-print-directory sp-bist-faults
background xcheck make --no-print-directory sp-xcheck

# synthesis through placement, with the placed design's own checks and their bad inputs
step flow make --no-print-directory sp-ci THREADS=4

# constraints on the placed layout in every mode and corner, scan shift through every chain of the
# placed netlist, the spare modules as placed, and the kernel pins against asynchronous clears
background early signoff run "$CONFIG" --early build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/3_place.def --out build/signoff/ci_early
step scan make --no-print-directory sp-scan-sim
step spares make --no-print-directory sp-check-spares sp-test-spares SPARES_LAYOUT=build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/3_place.def
step kernel-reset make --no-print-directory sp-kernel-reset-check test-kernel-reset-check

# the placed netlist against the RTL, beside release 1.2's (fenite_ric) bench, fault runs and
# kernel pin check on its own synthesis
background equivalence make --no-print-directory sp-equiv THREADS=6
background release-1.2 signoff run signoff/fenite_ric.toml -j 2 --only lock,design,bench --out build/signoff/ci_function_1.2
background release-1.2-faults make --no-print-directory bist-faults CHECKS_BUILD=build/checks/release_1.2
step release-1.2-kernel-reset make --no-print-directory kernel-reset-check THREADS=4
finish function models faults xcheck early equivalence release-1.2 release-1.2-faults

echo "checks: $passed passed, $failed failed in $SECONDS s"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
