#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../../.."
out=${ENGINE_TEST_DIR:-build/engine/unit}
mkdir -p "$out"

rtl=(rtl/engine/*.sv rtl/common/trex_clock_gate.sv rtl/common/trex_sram_64x256.sv)
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv)
status=0

build() {
  local top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/$top" "$@" "${rtl[@]}" "${models[@]}" > "$out/$top.build.log" 2>&1 \
    || { tail -n 20 "$out/$top.build.log"; return 1; }
}

# DATAPATH
python3 tests/unit/engine/plane_vectors.py --count 200000 --seed 1 "$out/datapath.hex"
build tb_datapath tests/unit/engine/tb_datapath.sv
"$out/tb_datapath/Vtb_datapath" +vectors="$out/datapath.hex" +count=200000 | tee "$out/datapath.log" | grep -E "passed|wrong|%" || status=1
grep -q " 0 failed" "$out/datapath.log" || status=1

# ENGINE
build tb_engine tests/unit/engine/tb_engine.sv
for run in traffic:1 traffic:2 traffic:3 reset:1 reset:2; do
  scenario=${run%:*}
  seed=${run#*:}
  case="$out/$scenario$seed"
  python3 tests/unit/engine/engine_case.py --scenario "$scenario" --seed "$seed" "$case"
  "$out/tb_engine/Vtb_engine" +case="$case" | tee "$case.log" | grep -E "passed|records|cycle|%" || status=1
  grep -q " 0 failed" "$case.log" || status=1
done

# FOUR-STATE
# The same bench in the four-state simulator: an unknown control output after
# reset fails its checks there.
for case in "$out/traffic1" "$out/reset1"; do
  ${FOUR_STATE_SIM:?is set by make from the tool include} --top tb_engine tests/unit/engine/tb_engine.sv "${rtl[@]}" "${models[@]}" \
    +case="$case" > "$case.four_state.log" 2>&1 || status=1
  grep -E "passed" "$case.four_state.log" || status=1
  grep -q " 0 failed" "$case.four_state.log" || status=1
done

exit $status
