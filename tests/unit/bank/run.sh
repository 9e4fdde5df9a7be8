#!/usr/bin/env bash
# Lints the bank, writes the cases and runs each on every comparator count.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BANK_TEST_DIR:-$root/build/bank/unit}
threads=${THREADS:-2}
counts=${COMPARATORS:-"2 3 4"}

rtl=("$root"/rtl/bank/*.sv "$root/rtl/common/trex_clock_gate.sv" "$root/rtl/common/trex_sram_256x128.sv")
models=("$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv")

passed=0
failed=0

# LINT
for count in $counts; do
  if verilator --lint-only -Wall -GCOMPARATORS="$count" --top-module trex_bank \
      "$here/lint.vlt" "${rtl[@]}" "${models[@]}"; then
    echo "LINT COMPARATORS=$count PASS"
    passed=$((passed + 1))
  else
    echo "LINT COMPARATORS=$count FAIL"
    failed=$((failed + 1))
  fi
done

# CASES
mkdir -p "$out"
if ! (cd "$here" && python3 generate.py "$out/cases"); then
  echo "generator failed"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# SIMULATION
for count in $counts; do
  build="$out/obj_$count"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -GCOMPARATORS="$count" --top-module tb_bank --Mdir "$build" \
      "$here/tb_bank.sv" "${rtl[@]}" "${models[@]}" > "$out/build_$count.log" 2>&1; then
    echo "BUILD COMPARATORS=$count FAIL (see $out/build_$count.log)"
    failed=$((failed + 1))
    continue
  fi
  for folder in "$out"/cases/*/; do
    name=$(basename "$folder")
    result=$("$build/Vtb_bank" +case="$folder" 2>&1 | grep '^CASE' || true)
    if [[ $result == *" PASS "* ]]; then
      echo "COMPARATORS=$count $name PASS${result#*PASS}"
      passed=$((passed + 1))
    else
      echo "COMPARATORS=$count $name FAIL ${result:-no result}"
      "$build/Vtb_bank" +case="$folder" 2>&1 | grep '^ *cycle\|^ *rsp' | head -20
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
