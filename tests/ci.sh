#!/usr/bin/env bash
# every check of a landing, in order; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAIL"
  fi
}

# sign-off of function: lock, design, bench, coverage and mutants
step signoff-function signoff run signoff/vam.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci

# own tests of the RTL
step macro-models tests/macro_models/run.sh
step bank-latency tests/bank/run.sh
step count-order make --no-print-directory count-order
step count-order-fault make --no-print-directory count-order-fault
step fourstate make --no-print-directory fourstate
step checks-selftest make --no-print-directory checks-selftest

# flow through placement, then the checks on its results
step flow make --no-print-directory flow-ci THREADS="$threads"
step north-paths make --no-print-directory north-paths
step vt-share make --no-print-directory vt-share
step floorplan-check-fault make --no-print-directory check-floorplan-fault THREADS="$threads"
step views-check-selftest make --no-print-directory check-views-selftest
step fanout-check-fault make --no-print-directory check-fanout-fault THREADS="$threads"
step clock-gate-view-fault make --no-print-directory check-clock-gate-fault THREADS="$threads"
step supply-check-fault make --no-print-directory check-supply-fault THREADS="$threads"
step spares-check-fault make --no-print-directory check-spares-fault THREADS="$threads"
step eco-markers-fault make --no-print-directory check-eco-markers-fault
step scan-shift make --no-print-directory scan-shift-fault
step signoff-early signoff run signoff/vam.toml --early build/flow/place.odb -j "$threads" --out build/signoff/early

for name in "${failed_steps[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
