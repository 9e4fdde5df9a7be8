`verilator_config
// Scan chains are stitched after placement, and a bank needs only the
// parity of the event whose cuts it loads.
lint_off -rule UNUSEDSIGNAL -file "*trex_bank.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*trex_bank.sv" -match "*evt_gate_num*"
