name,figure,value
jersey_ocu,bench_cycles,45743
jersey_ocu,bench_cycles_per_command,2.788
jersey_ocu,bench_cycles_per_completion,2.788
jersey_ocu,bench_decision_latency_cycles,12
jersey_ocu,bench_latency_after_removes_cycles,12
jersey_ocu,bench_one_bank_cycles_per_command,3.305
jersey_ocu,bench_one_bank_cycles_per_completion,3.309
jersey_ocu,bench_one_bank_plain_cycles_per_command,3.01
jersey_ocu,bench_one_bank_plain_cycles_per_completion,3.011
jersey_ocu,bench_read_write_cycles_per_command,3.442
jersey_ocu,bench_read_write_cycles_per_completion,3.438
jersey_ocu,bench_window_end_ns,44992.5
jersey_ocu,bench_window_start_ns,11542.5
jersey_ocu,cell_area_um2,3187.41
jersey_ocu,core_area_um2,104845
jersey_ocu,die_area_um2,104845
jersey_ocu,excepted_endpoints,1080
jersey_ocu,exceptions,8
jersey_ocu,hold_slack_ns,0.011441
jersey_ocu,max_delays_ns,1.25
jersey_ocu,period_ns,1.25
jersey_ocu,power_mw,161.855
jersey_ocu,setup_slack_ns,0.065847
jersey_ocu,synth_cells,15583
jersey_ocu,timed_endpoints,19286
jersey_ocu,wire_length_um,231484
jersey_ocu-zero_fill,bench_cycles,45743
jersey_ocu-zero_fill,bench_cycles_per_command,2.791
jersey_ocu-zero_fill,bench_cycles_per_completion,2.792
jersey_ocu-zero_fill,bench_decision_latency_cycles,12
jersey_ocu-zero_fill,bench_latency_after_removes_cycles,12
jersey_ocu-zero_fill,bench_one_bank_cycles_per_command,3.288
jersey_ocu-zero_fill,bench_one_bank_cycles_per_completion,3.289
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_command,3.007
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_completion,3.008
jersey_ocu-zero_fill,bench_read_write_cycles_per_command,3.442
jersey_ocu-zero_fill,bench_read_write_cycles_per_completion,3.438
jersey_ocu-zero_fill,bench_window_end_ns,45006.2
jersey_ocu-zero_fill,bench_window_start_ns,11520
jersey_ocu-zero_fill,cell_area_um2,3187.41
jersey_ocu-zero_fill,core_area_um2,104845
jersey_ocu-zero_fill,die_area_um2,104845
jersey_ocu-zero_fill,excepted_endpoints,1080
jersey_ocu-zero_fill,exceptions,8
jersey_ocu-zero_fill,hold_slack_ns,0.011441
jersey_ocu-zero_fill,max_delays_ns,1.25
jersey_ocu-zero_fill,period_ns,1.25
jersey_ocu-zero_fill,power_mw,161.74
jersey_ocu-zero_fill,setup_slack_ns,0.065847
jersey_ocu-zero_fill,synth_cells,15583
jersey_ocu-zero_fill,timed_endpoints,19286
jersey_ocu-zero_fill,wire_length_um,231484
ocu_hazard,bench_cycles,45743
ocu_hazard,bench_cycles_per_command,2.788
ocu_hazard,bench_cycles_per_completion,2.788
ocu_hazard,bench_decision_latency_cycles,12
ocu_hazard,bench_latency_after_removes_cycles,12
ocu_hazard,bench_one_bank_cycles_per_command,3.305
ocu_hazard,bench_one_bank_cycles_per_completion,3.309
ocu_hazard,bench_one_bank_plain_cycles_per_command,3.01
ocu_hazard,bench_one_bank_plain_cycles_per_completion,3.011
ocu_hazard,bench_read_write_cycles_per_command,3.442
ocu_hazard,bench_read_write_cycles_per_completion,3.438
ocu_hazard,bench_window_end_ns,44992.5
ocu_hazard,bench_window_start_ns,11542.5
ocu_hazard,cell_area_um2,2631.08
ocu_hazard,core_area_um2,12146.9
ocu_hazard,die_area_um2,12146.9
ocu_hazard,excepted_endpoints,8
ocu_hazard,exceptions,4
ocu_hazard,hold_slack_ns,0.007163
ocu_hazard,max_delays_ns,1.25
ocu_hazard,period_ns,1.25
ocu_hazard,power_mw,36.5564
ocu_hazard,setup_slack_ns,0.009817
ocu_hazard,synth_cells,12839
ocu_hazard,timed_endpoints,16386
ocu_hazard,wire_length_um,142275
ocu_index_bank,bench_cycles,45743
ocu_index_bank,bench_cycles_per_command,2.788
ocu_index_bank,bench_cycles_per_completion,2.788
ocu_index_bank,bench_decision_latency_cycles,12
ocu_index_bank,bench_latency_after_removes_cycles,12
ocu_index_bank,bench_one_bank_cycles_per_command,3.305
ocu_index_bank,bench_one_bank_cycles_per_completion,3.309
ocu_index_bank,bench_one_bank_plain_cycles_per_command,3.01
ocu_index_bank,bench_one_bank_plain_cycles_per_completion,3.011
ocu_index_bank,bench_read_write_cycles_per_command,3.442
ocu_index_bank,bench_read_write_cycles_per_completion,3.438
ocu_index_bank,bench_window_end_ns,44992.5
ocu_index_bank,bench_window_start_ns,11542.5
ocu_index_bank,cell_area_um2,3284.29
ocu_index_bank,core_area_um2,18917.1
ocu_index_bank,die_area_um2,18917.1
ocu_index_bank,excepted_endpoints,8
ocu_index_bank,exceptions,4
ocu_index_bank,hold_slack_ns,0.003463
ocu_index_bank,max_delays_ns,1.25
ocu_index_bank,period_ns,1.25
ocu_index_bank,power_mw,29.727
ocu_index_bank,setup_slack_ns,0.000754
ocu_index_bank,synth_cells,13629
ocu_index_bank,timed_endpoints,22200
ocu_index_bank,wire_length_um,221773
ocu_index_bank-zero_fill,bench_cycles,45743
ocu_index_bank-zero_fill,bench_cycles_per_command,2.791
ocu_index_bank-zero_fill,bench_cycles_per_completion,2.792
ocu_index_bank-zero_fill,bench_decision_latency_cycles,12
ocu_index_bank-zero_fill,bench_latency_after_removes_cycles,12
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_command,3.288
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_completion,3.289
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_command,3.007
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_completion,3.008
ocu_index_bank-zero_fill,bench_read_write_cycles_per_command,3.442
ocu_index_bank-zero_fill,bench_read_write_cycles_per_completion,3.438
ocu_index_bank-zero_fill,bench_window_end_ns,45006.2
ocu_index_bank-zero_fill,bench_window_start_ns,11520
ocu_index_bank-zero_fill,cell_area_um2,3295.52
ocu_index_bank-zero_fill,core_area_um2,18917.1
ocu_index_bank-zero_fill,die_area_um2,18917.1
ocu_index_bank-zero_fill,excepted_endpoints,8
ocu_index_bank-zero_fill,exceptions,4
ocu_index_bank-zero_fill,hold_slack_ns,0.003364
ocu_index_bank-zero_fill,max_delays_ns,1.25
ocu_index_bank-zero_fill,period_ns,1.25
ocu_index_bank-zero_fill,power_mw,29.6998
ocu_index_bank-zero_fill,setup_slack_ns,0.003158
ocu_index_bank-zero_fill,synth_cells,13627
ocu_index_bank-zero_fill,timed_endpoints,22200
ocu_index_bank-zero_fill,wire_length_um,223901
