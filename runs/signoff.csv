name,figure,value
trex,bench_cycles_per_step,2
trex,bench_step_gap_max,24
trex,bench_tracks_per_event,24
trex,cell_area_um2,2426.49
trex,core_area_um2,78983.9
trex,die_area_um2,79544
trex,excepted_endpoints,0
trex,exceptions,2
trex,hold_slack_ns,0.011922
trex,period_ns,1.03958
trex,power_mw,108.878
trex,setup_slack_ns,0.09319
trex,synth_cells,11408
trex,timed_endpoints,14490
trex,wire_length_um,172895
trex_bank,bench_cycles_per_step,2
trex_bank,bench_step_gap_max,24
trex_bank,bench_tracks_per_event,24
trex_bank,cell_area_um2,3446.03
trex_bank,core_area_um2,12580.3
trex_bank,die_area_um2,12798.7
trex_bank,excepted_endpoints,0
trex_bank,exceptions,2
trex_bank,hold_slack_ns,0.009412
trex_bank,period_ns,1.03958
trex_bank,power_mw,21.9668
trex_bank,setup_slack_ns,0.027023
trex_bank,synth_cells,18506
trex_bank,timed_endpoints,18308
trex_bank,wire_length_um,138591
trex_engine,bench_cycles_per_step,2
trex_engine,bench_step_gap_max,24
trex_engine,bench_tracks_per_event,24
trex_engine,cell_area_um2,5542.24
trex_engine,core_area_um2,11478.8
trex_engine,die_area_um2,11692
trex_engine,excepted_endpoints,0
trex_engine,exceptions,2
trex_engine,hold_slack_ns,0.009038
trex_engine,period_ns,1.03958
trex_engine,power_mw,13.9835
trex_engine,setup_slack_ns,0.034628
trex_engine,synth_cells,28288
trex_engine,timed_endpoints,32670
trex_engine,wire_length_um,150897
