#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/top/unit}
jobs=${JOBS:-2}
mkdir -p "$out"
cd "$root"

units=$(ls rtl/top/trex_*.sv)
passed=0
failed=0

# LINT
if verilator --lint-only -Wall --top-module trex "$here/lint.vlt" rtl/common/*.sv tb/models/*.sv \
     rtl/engine/*.sv rtl/bank/*.sv rtl/top/*.sv > "$out/lint.log" 2>&1; then
  echo "PASS lint"
  passed=$((passed + 1))
else
  grep -E '^%(Warning|Error)' "$out/lint.log" | head -n 20
  echo "FAIL lint"
  failed=$((failed + 1))
fi

# UNIT TESTS
for bench in "$here"/tb_*.sv; do
  name=$(basename "$bench" .sv)
  log="$out/$name.log"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module "$name" -Mdir "$out/$name" \
       "$bench" $units > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $name (build)"
    failed=$((failed + 1))
    continue
  fi
  "$out/$name/V$name" > "$out/$name.run" 2>&1
  grep -E '^(FAIL|PASS)' "$out/$name.run"
  if grep -q "^PASS $name\$" "$out/$name.run" && ! grep -q '^FAIL' "$out/$name.run"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
