#!/usr/bin/env bash
# Replays a workload trace on the gated SRAM wrapper, or on a faulty copy of it with SRAM_GATE_FAULT.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
trace=${SRAM_GATE_TRACE:-build/trace/trace.hex}
wrapper=${SRAM_GATE_WRAPPER:-rtl/common/trex_sram_256x128.sv}
fault=${SRAM_GATE_FAULT:-}
out=build/unit/sram_gate${fault:+/$fault}
mkdir -p "$out"

if [[ ! -f $trace ]]; then
  echo "FAIL tb_sram_gate: no trace at $trace (make trace writes it)"
  exit 1
fi

# FAULTY COPIES
# hold_enable keeps the gate open in every cycle, drop_reset leaves reset out of its enable,
# and write_only opens it for writes alone.
case $fault in
  "") ;;
  hold_enable) pattern="s/\.enable *(reset | enable)/.enable      (1'b1)/" ;;
  drop_reset) pattern="s/\.enable *(reset | enable)/.enable      (enable)/" ;;
  write_only) pattern="s/\.enable *(reset | enable)/.enable      (reset | enable \& write)/" ;;
  *)
    echo "FAIL tb_sram_gate: unknown SRAM_GATE_FAULT $fault (hold_enable, drop_reset or write_only)"
    exit 1
    ;;
esac
if [[ -n $fault ]]; then
  sed "$pattern" "$wrapper" > "$out/trex_sram_256x128.sv"
  if cmp -s "$wrapper" "$out/trex_sram_256x128.sv"; then
    echo "FAIL tb_sram_gate: fault $fault changes nothing in $wrapper"
    exit 1
  fi
  echo "fault $fault: $(diff "$wrapper" "$out/trex_sram_256x128.sv" | grep '^>')"
  wrapper=$out/trex_sram_256x128.sv
fi

# SIMULATION
log=$out/run.log
${FOUR_STATE_SIM:?is set by make from the tool include} --top tb_sram_gate "$here/tb_sram_gate.sv" "$wrapper" \
  rtl/common/trex_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
  +trace="$trace" > "$log" 2>&1
status=$?
grep -E '^(trace|replay|write then read|scan_en high|MISMATCH|PASS|FAIL)' "$log"

if [[ $status -eq 0 ]] && grep -q '^PASS tb_sram_gate$' "$log" && ! grep -q '^FAIL' "$log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
grep -q '^FAIL' "$log" || tail -n 10 "$log"
echo "0 passed, 1 failed"
exit 1
