#!/bin/bash
# Runs every CI step, even after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "bench-check"
  "test"
  "unit-sram-gate-fault"
  "synth"
  "pnr-place-bank"
  "placement-check-bank"
  "equivalence-trex_bank"
  "early-trex_bank"
  "early-trex_engine"
  "early-trex"
  "check-floorplan"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$SECONDS
  echo "=== $step"
  if timeout 900 make --no-print-directory "$step"; then
    echo "PASS $step ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $step ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
