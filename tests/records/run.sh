#!/usr/bin/env bash
# Builds the directed runs on the whole design and runs every case.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${RECORDS_TEST_DIR:-$root/build/records}
threads=${THREADS:-2}
cases=${CASES:-"records_stall records_early records_hold config_bypass reset_entry gate_field config_full records_close records_double step_origin records_train first_issue admit_ended records_sweep"}

cd "$root"
mkdir -p "$out"

# BUILD
if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module tb_records --Mdir "$out/obj" \
    "$here/tb_records.sv" rtl/common/*.sv rtl/engine/*.sv rtl/bank/*.sv rtl/top/*.sv tb/models/*.sv \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL build (see $out/build.log)"
  exit 1
fi

# CASES
passed=0
failed=0
for name in $cases; do
  "$out/obj/Vtb_records" +case="$name" > "$out/$name.log" 2>&1
  if grep -q "^PASS $name\$" "$out/$name.log" && ! grep -q '^FAIL' "$out/$name.log"; then
    grep "^$name:" "$out/$name.log"
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep '^FAIL edge' "$out/$name.log" | head -n 8
    grep "^$name:" "$out/$name.log" || echo "$name: no result"
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
