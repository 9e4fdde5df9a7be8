name,figure,value
trex,bench_cycles_per_step,2
trex,bench_step_gap_max,24
trex,bench_tracks_per_event,24
trex,cell_area_um2,2421.84
trex,core_area_um2,73543.9
trex,die_area_um2,74084.4
trex,excepted_endpoints,0
trex,exceptions,2
trex,hold_slack_ns,0.0121
trex,period_ns,1.03958
trex,power_mw,109.699
trex,setup_slack_ns,0.079336
trex,synth_cells,11405
trex,timed_endpoints,14490
trex,wire_length_um,170625
trex_bank,bench_cycles_per_step,2
trex_bank,bench_step_gap_max,24
trex_bank,bench_tracks_per_event,24
trex_bank,cell_area_um2,3492.2
trex_bank,core_area_um2,11773.6
trex_bank,die_area_um2,11985
trex_bank,excepted_endpoints,0
trex_bank,exceptions,2
trex_bank,hold_slack_ns,0.008579
trex_bank,period_ns,1.03958
trex_bank,power_mw,22.0952
trex_bank,setup_slack_ns,0.035909
trex_bank,synth_cells,18506
trex_bank,timed_endpoints,18308
trex_bank,wire_length_um,145944
trex_engine,bench_cycles_per_step,2
trex_engine,bench_step_gap_max,24
trex_engine,bench_tracks_per_event,24
trex_engine,cell_area_um2,5701.83
trex_engine,core_area_um2,11470.4
trex_engine,die_area_um2,11687.3
trex_engine,excepted_endpoints,0
trex_engine,exceptions,2
trex_engine,hold_slack_ns,0.008951
trex_engine,period_ns,1.03958
trex_engine,power_mw,14.3218
trex_engine,setup_slack_ns,0.044596
trex_engine,synth_cells,29420
trex_engine,timed_endpoints,33358
trex_engine,wire_length_um,161774
