name,figure,value
trex_bank_r18,bench_cycles_per_step,2
trex_bank_r18,bench_step_gap_max,24
trex_bank_r18,bench_tracks_per_event,24
trex_bank_r18,cell_area_um2,3369.22
trex_bank_r18,core_area_um2,11773.6
trex_bank_r18,die_area_um2,11985
trex_bank_r18,excepted_endpoints,0
trex_bank_r18,exceptions,2
trex_bank_r18,hold_slack_ns,0.005642
trex_bank_r18,period_ns,1.03958
trex_bank_r18,power_mw,12.2587
trex_bank_r18,setup_slack_ns,0.02694
trex_bank_r18,synth_cells,18724
trex_bank_r18,timed_endpoints,18160
trex_bank_r18,wire_length_um,143054
trex_engine_r18,bench_cycles_per_step,2
trex_engine_r18,bench_step_gap_max,24
trex_engine_r18,bench_tracks_per_event,24
trex_engine_r18,cell_area_um2,5411.12
trex_engine_r18,core_area_um2,11470.4
trex_engine_r18,die_area_um2,11687.3
trex_engine_r18,excepted_endpoints,0
trex_engine_r18,exceptions,2
trex_engine_r18,hold_slack_ns,0.002909
trex_engine_r18,period_ns,1.03958
trex_engine_r18,power_mw,14.5422
trex_engine_r18,setup_slack_ns,0.024329
trex_engine_r18,synth_cells,29160
trex_engine_r18,timed_endpoints,33274
trex_engine_r18,wire_length_um,166100
trex_r18,bench_cycles_per_step,2
trex_r18,bench_step_gap_max,24
trex_r18,bench_tracks_per_event,24
trex_r18,cell_area_um2,4031.98
trex_r18,core_area_um2,73543.9
trex_r18,die_area_um2,74084.4
trex_r18,excepted_endpoints,0
trex_r18,exceptions,2
trex_r18,hold_slack_ns,0.008509
trex_r18,period_ns,1.03958
trex_r18,power_mw,76.9575
trex_r18,setup_slack_ns,0.019053
trex_r18,synth_cells,20461
trex_r18,timed_endpoints,17466
trex_r18,wire_length_um,369263
