name,figure,value
trex,bench_cycles_per_step,2
trex,bench_step_gap_max,24
trex,bench_tracks_per_event,24
trex,cell_area_um2,2411.55
trex,core_area_um2,73543.9
trex,die_area_um2,74084.4
trex,excepted_endpoints,0
trex,exceptions,2
trex,hold_slack_ns,0.004176
trex,period_ns,1.03958
trex,power_mw,109.424
trex,setup_slack_ns,0.118756
trex,synth_cells,11405
trex,timed_endpoints,14490
trex,wire_length_um,169456
trex_bank,bench_cycles_per_step,2
trex_bank,bench_step_gap_max,24
trex_bank,bench_tracks_per_event,24
trex_bank,cell_area_um2,3399.63
trex_bank,core_area_um2,11773.6
trex_bank,die_area_um2,11985
trex_bank,excepted_endpoints,0
trex_bank,exceptions,2
trex_bank,hold_slack_ns,0.002378
trex_bank,period_ns,1.03958
trex_bank,power_mw,22.0134
trex_bank,setup_slack_ns,0.034193
trex_bank,synth_cells,18506
trex_bank,timed_endpoints,18308
trex_bank,wire_length_um,146946
trex_bank_eco,bench_cycles_per_step,2
trex_bank_eco,bench_step_gap_max,24
trex_bank_eco,bench_tracks_per_event,24
trex_bank_eco,cell_area_um2,3377.49
trex_bank_eco,core_area_um2,11773.6
trex_bank_eco,die_area_um2,11985
trex_bank_eco,excepted_endpoints,0
trex_bank_eco,exceptions,2
trex_bank_eco,hold_slack_ns,0.003491
trex_bank_eco,period_ns,1.03958
trex_bank_eco,power_mw,22.0026
trex_bank_eco,setup_slack_ns,0.033175
trex_bank_eco,synth_cells,18506
trex_bank_eco,timed_endpoints,18308
trex_bank_eco,wire_length_um,147022
trex_bank_r13,bench_cycles_per_step,2
trex_bank_r13,bench_step_gap_max,24
trex_bank_r13,bench_tracks_per_event,24
trex_bank_r13,cell_area_um2,3383.65
trex_bank_r13,core_area_um2,11773.6
trex_bank_r13,die_area_um2,11985
trex_bank_r13,excepted_endpoints,0
trex_bank_r13,exceptions,2
trex_bank_r13,hold_slack_ns,0.003592
trex_bank_r13,period_ns,1.03958
trex_bank_r13,power_mw,22.0019
trex_bank_r13,setup_slack_ns,0.033175
trex_bank_r13,synth_cells,18506
trex_bank_r13,timed_endpoints,18308
trex_bank_r13,wire_length_um,147126
trex_bank_r15,bench_cycles_per_step,2
trex_bank_r15,bench_step_gap_max,24
trex_bank_r15,bench_tracks_per_event,24
trex_bank_r15,cell_area_um2,3384.5
trex_bank_r15,core_area_um2,11773.6
trex_bank_r15,die_area_um2,11985
trex_bank_r15,excepted_endpoints,0
trex_bank_r15,exceptions,2
trex_bank_r15,hold_slack_ns,0.004516
trex_bank_r15,period_ns,1.03958
trex_bank_r15,power_mw,12.5938
trex_bank_r15,setup_slack_ns,0.033162
trex_bank_r15,synth_cells,18382
trex_bank_r15,timed_endpoints,18316
trex_bank_r15,wire_length_um,147943
trex_bank_r16,bench_cycles_per_step,2
trex_bank_r16,bench_step_gap_max,24
trex_bank_r16,bench_tracks_per_event,24
trex_bank_r16,cell_area_um2,3369.22
trex_bank_r16,core_area_um2,11773.6
trex_bank_r16,die_area_um2,11985
trex_bank_r16,excepted_endpoints,0
trex_bank_r16,exceptions,2
trex_bank_r16,hold_slack_ns,0.005642
trex_bank_r16,period_ns,1.03958
trex_bank_r16,power_mw,12.2587
trex_bank_r16,setup_slack_ns,0.02694
trex_bank_r16,synth_cells,18724
trex_bank_r16,timed_endpoints,18160
trex_bank_r16,wire_length_um,143054
trex_bank_r17,bench_cycles_per_step,2
trex_bank_r17,bench_step_gap_max,24
trex_bank_r17,bench_tracks_per_event,24
trex_bank_r17,cell_area_um2,3369.22
trex_bank_r17,core_area_um2,11773.6
trex_bank_r17,die_area_um2,11985
trex_bank_r17,excepted_endpoints,0
trex_bank_r17,exceptions,2
trex_bank_r17,hold_slack_ns,0.005642
trex_bank_r17,period_ns,1.03958
trex_bank_r17,power_mw,12.2587
trex_bank_r17,setup_slack_ns,0.02694
trex_bank_r17,synth_cells,18724
trex_bank_r17,timed_endpoints,18160
trex_bank_r17,wire_length_um,143054
trex_eco,bench_cycles_per_step,2
trex_eco,bench_step_gap_max,24
trex_eco,bench_tracks_per_event,24
trex_eco,cell_area_um2,2411.55
trex_eco,core_area_um2,73543.9
trex_eco,die_area_um2,74084.4
trex_eco,excepted_endpoints,0
trex_eco,exceptions,2
trex_eco,hold_slack_ns,0.004176
trex_eco,period_ns,1.03958
trex_eco,power_mw,109.381
trex_eco,setup_slack_ns,0.118756
trex_eco,synth_cells,11405
trex_eco,timed_endpoints,14490
trex_eco,wire_length_um,169456
trex_engine,bench_cycles_per_step,2
trex_engine,bench_step_gap_max,24
trex_engine,bench_tracks_per_event,24
trex_engine,cell_area_um2,5416.6
trex_engine,core_area_um2,11470.4
trex_engine,die_area_um2,11687.3
trex_engine,excepted_endpoints,0
trex_engine,exceptions,2
trex_engine,hold_slack_ns,0.001559
trex_engine,period_ns,1.03958
trex_engine,power_mw,14.2395
trex_engine,setup_slack_ns,0.020091
trex_engine,synth_cells,29106
trex_engine,timed_endpoints,32678
trex_engine,wire_length_um,157320
trex_engine_eco,bench_cycles_per_step,2
trex_engine_eco,bench_step_gap_max,24
trex_engine_eco,bench_tracks_per_event,24
trex_engine_eco,cell_area_um2,5416.6
trex_engine_eco,core_area_um2,11470.4
trex_engine_eco,die_area_um2,11687.3
trex_engine_eco,excepted_endpoints,0
trex_engine_eco,exceptions,2
trex_engine_eco,hold_slack_ns,0.002755
trex_engine_eco,period_ns,1.03958
trex_engine_eco,power_mw,14.2393
trex_engine_eco,setup_slack_ns,0.020086
trex_engine_eco,synth_cells,29106
trex_engine_eco,timed_endpoints,32678
trex_engine_eco,wire_length_um,157325
trex_engine_r13,bench_cycles_per_step,2
trex_engine_r13,bench_step_gap_max,24
trex_engine_r13,bench_tracks_per_event,24
trex_engine_r13,cell_area_um2,5411.12
trex_engine_r13,core_area_um2,11470.4
trex_engine_r13,die_area_um2,11687.3
trex_engine_r13,excepted_endpoints,0
trex_engine_r13,exceptions,2
trex_engine_r13,hold_slack_ns,0.003068
trex_engine_r13,period_ns,1.03958
trex_engine_r13,power_mw,14.2171
trex_engine_r13,setup_slack_ns,0.020508
trex_engine_r13,synth_cells,29106
trex_engine_r13,timed_endpoints,32678
trex_engine_r13,wire_length_um,157443
trex_engine_r16,bench_cycles_per_step,2
trex_engine_r16,bench_step_gap_max,24
trex_engine_r16,bench_tracks_per_event,24
trex_engine_r16,cell_area_um2,5411.12
trex_engine_r16,core_area_um2,11470.4
trex_engine_r16,die_area_um2,11687.3
trex_engine_r16,excepted_endpoints,0
trex_engine_r16,exceptions,2
trex_engine_r16,hold_slack_ns,0.003447
trex_engine_r16,period_ns,1.03958
trex_engine_r16,power_mw,14.3362
trex_engine_r16,setup_slack_ns,0.028005
trex_engine_r16,synth_cells,28861
trex_engine_r16,timed_endpoints,32934
trex_engine_r16,wire_length_um,161725
trex_engine_r17,bench_cycles_per_step,2
trex_engine_r17,bench_step_gap_max,24
trex_engine_r17,bench_tracks_per_event,24
trex_engine_r17,cell_area_um2,5411.1
trex_engine_r17,core_area_um2,11470.4
trex_engine_r17,die_area_um2,11687.3
trex_engine_r17,excepted_endpoints,0
trex_engine_r17,exceptions,2
trex_engine_r17,hold_slack_ns,0.003886
trex_engine_r17,period_ns,1.03958
trex_engine_r17,power_mw,14.3483
trex_engine_r17,setup_slack_ns,0.020412
trex_engine_r17,synth_cells,28930
trex_engine_r17,timed_endpoints,32974
trex_engine_r17,wire_length_um,160647
trex_r13,bench_cycles_per_step,2
trex_r13,bench_step_gap_max,24
trex_r13,bench_tracks_per_event,24
trex_r13,cell_area_um2,2437.32
trex_r13,core_area_um2,73543.9
trex_r13,die_area_um2,74084.4
trex_r13,excepted_endpoints,0
trex_r13,exceptions,2
trex_r13,hold_slack_ns,0.00613
trex_r13,period_ns,1.03958
trex_r13,power_mw,109.356
trex_r13,setup_slack_ns,0.118755
trex_r13,synth_cells,11405
trex_r13,timed_endpoints,14490
trex_r13,wire_length_um,169585
trex_r14,bench_cycles_per_step,2
trex_r14,bench_step_gap_max,24
trex_r14,bench_tracks_per_event,24
trex_r14,cell_area_um2,2437.32
trex_r14,core_area_um2,73543.9
trex_r14,die_area_um2,74084.4
trex_r14,excepted_endpoints,0
trex_r14,exceptions,2
trex_r14,hold_slack_ns,0.006176
trex_r14,period_ns,1.03958
trex_r14,power_mw,109.36
trex_r14,setup_slack_ns,0.118755
trex_r14,synth_cells,11407
trex_r14,timed_endpoints,14490
trex_r14,wire_length_um,169818
trex_r15,bench_cycles_per_step,2
trex_r15,bench_step_gap_max,24
trex_r15,bench_tracks_per_event,24
trex_r15,cell_area_um2,2437.32
trex_r15,core_area_um2,73543.9
trex_r15,die_area_um2,74084.4
trex_r15,excepted_endpoints,0
trex_r15,exceptions,2
trex_r15,hold_slack_ns,0.006176
trex_r15,period_ns,1.03958
trex_r15,power_mw,71.7276
trex_r15,setup_slack_ns,0.118755
trex_r15,synth_cells,11407
trex_r15,timed_endpoints,14490
trex_r15,wire_length_um,169818
trex_r16,bench_cycles_per_step,2
trex_r16,bench_step_gap_max,24
trex_r16,bench_tracks_per_event,24
trex_r16,cell_area_um2,4012.49
trex_r16,core_area_um2,73543.9
trex_r16,die_area_um2,74084.4
trex_r16,excepted_endpoints,0
trex_r16,exceptions,2
trex_r16,hold_slack_ns,0.000826
trex_r16,period_ns,1.03958
trex_r16,power_mw,76.6182
trex_r16,setup_slack_ns,0.013006
trex_r16,synth_cells,20545
trex_r16,timed_endpoints,17466
trex_r16,wire_length_um,361198
trex_r17,bench_cycles_per_step,2
trex_r17,bench_step_gap_max,24
trex_r17,bench_tracks_per_event,24
trex_r17,cell_area_um2,4015.36
trex_r17,core_area_um2,73543.9
trex_r17,die_area_um2,74084.4
trex_r17,excepted_endpoints,0
trex_r17,exceptions,2
trex_r17,hold_slack_ns,0.004504
trex_r17,period_ns,1.03958
trex_r17,power_mw,76.677
trex_r17,setup_slack_ns,0.035491
trex_r17,synth_cells,20461
trex_r17,timed_endpoints,17466
trex_r17,wire_length_um,366875
