name,figure,value
jersey_ocu,bench_cycles,56895
jersey_ocu,bench_cycles_per_command,3.494
jersey_ocu,bench_cycles_per_completion,3.494
jersey_ocu,bench_decision_latency_cycles,12
jersey_ocu,bench_latency_after_removes_cycles,23
jersey_ocu,bench_one_bank_cycles_per_command,4.028
jersey_ocu,bench_one_bank_cycles_per_completion,4.027
jersey_ocu,bench_one_bank_plain_cycles_per_command,4.001
jersey_ocu,bench_one_bank_plain_cycles_per_completion,4
jersey_ocu,bench_read_write_cycles_per_command,3.899
jersey_ocu,bench_read_write_cycles_per_completion,3.903
jersey_ocu,bench_window_end_ns,56220
jersey_ocu,bench_window_start_ns,14288.8
jersey_ocu,cell_area_um2,2700.71
jersey_ocu,core_area_um2,94247.5
jersey_ocu,die_area_um2,94247.5
jersey_ocu,excepted_endpoints,1072
jersey_ocu,exceptions,8
jersey_ocu,hold_slack_ns,0.007873
jersey_ocu,max_delays_ns,1.25
jersey_ocu,period_ns,1.25
jersey_ocu,power_mw,155.023
jersey_ocu,setup_slack_ns,0.040008
jersey_ocu,synth_cells,12662
jersey_ocu,timed_endpoints,15372
jersey_ocu,wire_length_um,189064
jersey_ocu-zero_fill,bench_cycles,56743
jersey_ocu-zero_fill,bench_cycles_per_command,3.47
jersey_ocu-zero_fill,bench_cycles_per_completion,3.471
jersey_ocu-zero_fill,bench_decision_latency_cycles,12
jersey_ocu-zero_fill,bench_latency_after_removes_cycles,23
jersey_ocu-zero_fill,bench_one_bank_cycles_per_command,4.024
jersey_ocu-zero_fill,bench_one_bank_cycles_per_completion,4.024
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_command,3.999
jersey_ocu-zero_fill,bench_one_bank_plain_cycles_per_completion,4
jersey_ocu-zero_fill,bench_read_write_cycles_per_command,3.899
jersey_ocu-zero_fill,bench_read_write_cycles_per_completion,3.903
jersey_ocu-zero_fill,bench_window_end_ns,55883.8
jersey_ocu-zero_fill,bench_window_start_ns,14245
jersey_ocu-zero_fill,cell_area_um2,2700.71
jersey_ocu-zero_fill,core_area_um2,94247.5
jersey_ocu-zero_fill,die_area_um2,94247.5
jersey_ocu-zero_fill,excepted_endpoints,1072
jersey_ocu-zero_fill,exceptions,8
jersey_ocu-zero_fill,hold_slack_ns,0.007873
jersey_ocu-zero_fill,max_delays_ns,1.25
jersey_ocu-zero_fill,period_ns,1.25
jersey_ocu-zero_fill,power_mw,155.147
jersey_ocu-zero_fill,setup_slack_ns,0.040008
jersey_ocu-zero_fill,synth_cells,12662
jersey_ocu-zero_fill,timed_endpoints,15372
jersey_ocu-zero_fill,wire_length_um,189064
ocu_hazard,bench_cycles,56895
ocu_hazard,bench_cycles_per_command,3.494
ocu_hazard,bench_cycles_per_completion,3.494
ocu_hazard,bench_decision_latency_cycles,12
ocu_hazard,bench_latency_after_removes_cycles,23
ocu_hazard,bench_one_bank_cycles_per_command,4.028
ocu_hazard,bench_one_bank_cycles_per_completion,4.027
ocu_hazard,bench_one_bank_plain_cycles_per_command,4.001
ocu_hazard,bench_one_bank_plain_cycles_per_completion,4
ocu_hazard,bench_read_write_cycles_per_command,3.899
ocu_hazard,bench_read_write_cycles_per_completion,3.903
ocu_hazard,bench_window_end_ns,56220
ocu_hazard,bench_window_start_ns,14288.8
ocu_hazard,cell_area_um2,2595.08
ocu_hazard,core_area_um2,12156.2
ocu_hazard,die_area_um2,12156.2
ocu_hazard,excepted_endpoints,8
ocu_hazard,exceptions,4
ocu_hazard,hold_slack_ns,0.003328
ocu_hazard,max_delays_ns,1.25
ocu_hazard,period_ns,1.25
ocu_hazard,power_mw,36.0013
ocu_hazard,setup_slack_ns,0.00364
ocu_hazard,synth_cells,12719
ocu_hazard,timed_endpoints,16262
ocu_hazard,wire_length_um,138370
ocu_index_bank,bench_cycles,56895
ocu_index_bank,bench_cycles_per_command,3.494
ocu_index_bank,bench_cycles_per_completion,3.494
ocu_index_bank,bench_decision_latency_cycles,12
ocu_index_bank,bench_latency_after_removes_cycles,23
ocu_index_bank,bench_one_bank_cycles_per_command,4.028
ocu_index_bank,bench_one_bank_cycles_per_completion,4.027
ocu_index_bank,bench_one_bank_plain_cycles_per_command,4.001
ocu_index_bank,bench_one_bank_plain_cycles_per_completion,4
ocu_index_bank,bench_read_write_cycles_per_command,3.899
ocu_index_bank,bench_read_write_cycles_per_completion,3.903
ocu_index_bank,bench_window_end_ns,56220
ocu_index_bank,bench_window_start_ns,14288.8
ocu_index_bank,cell_area_um2,1803.88
ocu_index_bank,core_area_um2,16473.3
ocu_index_bank,die_area_um2,16473.3
ocu_index_bank,excepted_endpoints,8
ocu_index_bank,exceptions,4
ocu_index_bank,hold_slack_ns,0.00561
ocu_index_bank,max_delays_ns,1.25
ocu_index_bank,period_ns,1.25
ocu_index_bank,power_mw,28.3951
ocu_index_bank,setup_slack_ns,0.031924
ocu_index_bank,synth_cells,9079
ocu_index_bank,timed_endpoints,10900
ocu_index_bank,wire_length_um,181289
ocu_index_bank-zero_fill,bench_cycles,56743
ocu_index_bank-zero_fill,bench_cycles_per_command,3.47
ocu_index_bank-zero_fill,bench_cycles_per_completion,3.471
ocu_index_bank-zero_fill,bench_decision_latency_cycles,12
ocu_index_bank-zero_fill,bench_latency_after_removes_cycles,23
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_command,4.024
ocu_index_bank-zero_fill,bench_one_bank_cycles_per_completion,4.024
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_command,3.999
ocu_index_bank-zero_fill,bench_one_bank_plain_cycles_per_completion,4
ocu_index_bank-zero_fill,bench_read_write_cycles_per_command,3.899
ocu_index_bank-zero_fill,bench_read_write_cycles_per_completion,3.903
ocu_index_bank-zero_fill,bench_window_end_ns,55883.8
ocu_index_bank-zero_fill,bench_window_start_ns,14245
ocu_index_bank-zero_fill,cell_area_um2,1838.13
ocu_index_bank-zero_fill,core_area_um2,16473.3
ocu_index_bank-zero_fill,die_area_um2,16473.3
ocu_index_bank-zero_fill,excepted_endpoints,8
ocu_index_bank-zero_fill,exceptions,4
ocu_index_bank-zero_fill,hold_slack_ns,0.005115
ocu_index_bank-zero_fill,max_delays_ns,1.25
ocu_index_bank-zero_fill,period_ns,1.25
ocu_index_bank-zero_fill,power_mw,28.4269
ocu_index_bank-zero_fill,setup_slack_ns,0.033149
ocu_index_bank-zero_fill,synth_cells,9172
ocu_index_bank-zero_fill,timed_endpoints,10900
ocu_index_bank-zero_fill,wire_length_um,183339
