name,figure,value
jersey_ocu,bench_cycles,47199
jersey_ocu,bench_cycles_per_command,2.877
jersey_ocu,bench_cycles_per_completion,2.878
jersey_ocu,bench_decision_latency_cycles,12
jersey_ocu,bench_latency_after_removes_cycles,12
jersey_ocu,bench_one_bank_cycles_per_command,3.301
jersey_ocu,bench_one_bank_cycles_per_completion,3.3
jersey_ocu,bench_one_bank_plain_cycles_per_command,3.012
jersey_ocu,bench_one_bank_plain_cycles_per_completion,3.013
jersey_ocu,bench_read_write_cycles_per_command,3.739
jersey_ocu,bench_read_write_cycles_per_completion,3.738
jersey_ocu,bench_window_end_ns,46482.5
jersey_ocu,bench_window_start_ns,11953.8
jersey_ocu,cell_area_um2,2890.63
jersey_ocu,core_area_um2,104845
jersey_ocu,die_area_um2,104845
jersey_ocu,excepted_endpoints,1072
jersey_ocu,exceptions,8
jersey_ocu,hold_slack_ns,0.010803
jersey_ocu,max_delays_ns,1.25
jersey_ocu,period_ns,1.25
jersey_ocu,power_mw,160.651
jersey_ocu,setup_slack_ns,0.064229
jersey_ocu,synth_cells,12829
jersey_ocu,timed_endpoints,15472
jersey_ocu,wire_length_um,219466
jersey_ocu-zero_fill,bench_cycles,46999
jersey_ocu-zero_fill,bench_cycles_per_command,2.863
jersey_ocu-zero_fill,bench_cycles_per_completion,2.863
jersey_ocu-zero_fill,bench_decision_latency_cycles,12
jersey_ocu-zero_fill,bench_latency_after_removes_cycles,12
jersey_ocu-zero_fill,bench_one_bank_cycles_per_command,3.288
jersey_ocu-zero_fill,bench_one_bank_cycles_per_completion,3.288
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_command,3.014
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_completion,3.015
jersey_ocu-zero_fill,bench_read_write_cycles_per_command,3.739
jersey_ocu-zero_fill,bench_read_write_cycles_per_completion,3.738
jersey_ocu-zero_fill,bench_window_end_ns,46298.8
jersey_ocu-zero_fill,bench_window_start_ns,11938.8
jersey_ocu-zero_fill,cell_area_um2,2890.63
jersey_ocu-zero_fill,core_area_um2,104845
jersey_ocu-zero_fill,die_area_um2,104845
jersey_ocu-zero_fill,excepted_endpoints,1072
jersey_ocu-zero_fill,exceptions,8
jersey_ocu-zero_fill,hold_slack_ns,0.010803
jersey_ocu-zero_fill,max_delays_ns,1.25
jersey_ocu-zero_fill,period_ns,1.25
jersey_ocu-zero_fill,power_mw,160.868
jersey_ocu-zero_fill,setup_slack_ns,0.064229
jersey_ocu-zero_fill,synth_cells,12829
jersey_ocu-zero_fill,timed_endpoints,15472
jersey_ocu-zero_fill,wire_length_um,219466
ocu_hazard,bench_cycles,47199
ocu_hazard,bench_cycles_per_command,2.877
ocu_hazard,bench_cycles_per_completion,2.878
ocu_hazard,bench_decision_latency_cycles,12
ocu_hazard,bench_latency_after_removes_cycles,12
ocu_hazard,bench_one_bank_cycles_per_command,3.301
ocu_hazard,bench_one_bank_cycles_per_completion,3.3
ocu_hazard,bench_one_bank_plain_cycles_per_command,3.012
ocu_hazard,bench_one_bank_plain_cycles_per_completion,3.013
ocu_hazard,bench_read_write_cycles_per_command,3.739
ocu_hazard,bench_read_write_cycles_per_completion,3.738
ocu_hazard,bench_window_end_ns,46482.5
ocu_hazard,bench_window_start_ns,11953.8
ocu_hazard,cell_area_um2,2597.81
ocu_hazard,core_area_um2,12146.9
ocu_hazard,die_area_um2,12146.9
ocu_hazard,excepted_endpoints,8
ocu_hazard,exceptions,4
ocu_hazard,hold_slack_ns,0.009709
ocu_hazard,max_delays_ns,1.25
ocu_hazard,period_ns,1.25
ocu_hazard,power_mw,36.3462
ocu_hazard,setup_slack_ns,0.009256
ocu_hazard,synth_cells,12719
ocu_hazard,timed_endpoints,16262
ocu_hazard,wire_length_um,143667
ocu_index_bank,bench_cycles,47199
ocu_index_bank,bench_cycles_per_command,2.877
ocu_index_bank,bench_cycles_per_completion,2.878
ocu_index_bank,bench_decision_latency_cycles,12
ocu_index_bank,bench_latency_after_removes_cycles,12
ocu_index_bank,bench_one_bank_cycles_per_command,3.301
ocu_index_bank,bench_one_bank_cycles_per_completion,3.3
ocu_index_bank,bench_one_bank_plain_cycles_per_command,3.012
ocu_index_bank,bench_one_bank_plain_cycles_per_completion,3.013
ocu_index_bank,bench_read_write_cycles_per_command,3.739
ocu_index_bank,bench_read_write_cycles_per_completion,3.738
ocu_index_bank,bench_window_end_ns,46482.5
ocu_index_bank,bench_window_start_ns,11953.8
ocu_index_bank,cell_area_um2,3284.29
ocu_index_bank,core_area_um2,18917.1
ocu_index_bank,die_area_um2,18917.1
ocu_index_bank,excepted_endpoints,8
ocu_index_bank,exceptions,4
ocu_index_bank,hold_slack_ns,0.003463
ocu_index_bank,max_delays_ns,1.25
ocu_index_bank,period_ns,1.25
ocu_index_bank,power_mw,29.6371
ocu_index_bank,setup_slack_ns,0.000754
ocu_index_bank,synth_cells,13629
ocu_index_bank,timed_endpoints,22200
ocu_index_bank,wire_length_um,221773
ocu_index_bank-zero_fill,bench_cycles,46999
ocu_index_bank-zero_fill,bench_cycles_per_command,2.863
ocu_index_bank-zero_fill,bench_cycles_per_completion,2.863
ocu_index_bank-zero_fill,bench_decision_latency_cycles,12
ocu_index_bank-zero_fill,bench_latency_after_removes_cycles,12
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_command,3.288
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_completion,3.288
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_command,3.014
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_completion,3.015
ocu_index_bank-zero_fill,bench_read_write_cycles_per_command,3.739
ocu_index_bank-zero_fill,bench_read_write_cycles_per_completion,3.738
ocu_index_bank-zero_fill,bench_window_end_ns,46298.8
ocu_index_bank-zero_fill,bench_window_start_ns,11938.8
ocu_index_bank-zero_fill,cell_area_um2,3295.52
ocu_index_bank-zero_fill,core_area_um2,18917.1
ocu_index_bank-zero_fill,die_area_um2,18917.1
ocu_index_bank-zero_fill,excepted_endpoints,8
ocu_index_bank-zero_fill,exceptions,4
ocu_index_bank-zero_fill,hold_slack_ns,0.003364
ocu_index_bank-zero_fill,max_delays_ns,1.25
ocu_index_bank-zero_fill,period_ns,1.25
ocu_index_bank-zero_fill,power_mw,29.6906
ocu_index_bank-zero_fill,setup_slack_ns,0.003158
ocu_index_bank-zero_fill,synth_cells,13627
ocu_index_bank-zero_fill,timed_endpoints,22200
ocu_index_bank-zero_fill,wire_length_um,223901
