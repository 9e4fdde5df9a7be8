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
# The SRAMs have a typical timing view only, so they take twice the derate of the cells. They
# are seen only where the partitions are read as netlists, not as their own timing views.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 540 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# hit links
set_input_delay {*}$outside -max 540 [get_ports hit*]
set_input_delay {*}$outside -min 0 [get_ports hit*]

# track input
set_input_delay {*}$outside -max 400 [get_ports {trk_in_valid trk_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {trk_in_valid trk_in_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports trk_in_ready]
set_output_delay {*}$outside -min 0 [get_ports trk_in_ready]

# result
set_output_delay {*}$outside -max 470 [get_ports {res_out_valid res_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_valid res_out_data[*]}]
set_input_delay {*}$outside -max 540 [get_ports res_out_ready]
set_input_delay {*}$outside -min 0 [get_ports res_out_ready]

# scan
set_input_delay {*}$outside -max 540 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
