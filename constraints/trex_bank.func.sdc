# CLOCK
create_clock -name clk -period 1039.58 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off, so the scan multiplexers pass functional data alone.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The hit SRAMs have a typical timing view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 600
set output_max 600

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# hit fill
set_input_delay {*}$outside -max $input_max [get_ports {fill_valid fill_layer fill_x[*] fill_y[*] fill_evt[*] fill_hold}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_layer fill_x[*] fill_y[*] fill_evt[*] fill_hold}]
set_output_delay {*}$outside -max $output_max [get_ports {fill_credit[*] fill_full[*] fill_full_parity[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fill_credit[*] fill_full[*] fill_full_parity[*]}]

# configuration
set_input_delay {*}$outside -max $input_max [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# events
set_input_delay {*}$outside -max $input_max [get_ports {evt_open evt_open_num[*] evt_gate evt_gate_num[*]}]
set_input_delay {*}$outside -min 0 [get_ports {evt_open evt_open_num[*] evt_gate evt_gate_num[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {evt_done evt_done_num[*] evt_drop_late[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_done evt_done_num[*] evt_drop_late[*]}]

# gate requests and responses
set_input_delay {*}$outside -max $input_max [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]
set_output_delay {*}$outside -max $output_max [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
