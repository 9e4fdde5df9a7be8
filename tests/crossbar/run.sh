#!/bin/bash
# Builds the directed runs on the RTL under RTL_ROOT (this checkout by default) and runs each.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_root=${RTL_ROOT:-$root}
out=${CROSSBAR_BUILD:-$root/build/crossbar}
jobs=${JOBS:-2}
tests=${TESTS:-"close order rate_1 rate_2 rate_3 rate_4 full"}
mkdir -p "$out"

if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal --top-module tb_crossbar -Mdir "$out/obj" \
     "$here/tb_crossbar.sv" "$rtl_root"/rtl/common/*.sv "$rtl_root"/rtl/engine/*.sv "$rtl_root"/rtl/bank/*.sv \
     "$rtl_root"/rtl/top/*.sv "$root"/tb/models/*.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  "$out/obj/Vtb_crossbar" +test="$test" > "$out/$test.log" 2>&1
  grep -E '^(FAIL|PASS)' "$out/$test.log"
  if grep -q "^PASS $test " "$out/$test.log" && ! grep -q '^FAIL' "$out/$test.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
