`verilator_config

// Reserved fields of the track word and the top's own scan chain, which is stitched
// after synthesis, have no logic behind them in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/trex_track_input.sv" -match "*trk_in_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/trex.sv" -match "*scan_in*"

// The partitions and the macro models are linted by their owners.
lint_off -file "*rtl/engine/*"
lint_off -file "*rtl/bank/*"
lint_off -file "*rtl/common/*"
lint_off -file "*tb/models/*"
