name,figure,value
r2c,bench_cycles_per_row,4
r2c,bench_reads_per_row,8
r2c,bench_window_control_first_okay_ps,3
r2c,bench_window_control_last_error_ps,-3
r2c,bench_window_descriptor_first_okay_ps,3
r2c,bench_window_descriptor_last_error_ps,-3
r2c,bench_window_group_first_okay_ps,3
r2c,bench_window_group_last_error_ps,-3
r2c,bench_window_read_first_okay_ps,3
r2c,bench_window_read_last_error_ps,-3
r2c,cell_area_um2,16584.6
r2c,core_area_um2,54072.4
r2c,die_area_um2,56142.1
r2c,excepted_endpoints,7488
r2c,exceptions,7
r2c,hold_slack_ns,0.012454
r2c,max_delays_ns,1.111
r2c,period_ns,1.111
r2c,power_mw,105.082
r2c,setup_slack_ns,0.062289
r2c,synth_cells,87370
r2c,timed_endpoints,92409
r2c,wire_length_um,949653
r2c_1g,bench_cycles_per_row,4
r2c_1g,bench_reads_per_row,8
r2c_1g,bench_window_control_first_okay_ps,11
r2c_1g,bench_window_control_last_error_ps,-3
r2c_1g,bench_window_descriptor_first_okay_ps,3
r2c_1g,bench_window_descriptor_last_error_ps,-3
r2c_1g,bench_window_group_first_okay_ps,3
r2c_1g,bench_window_group_last_error_ps,-3
r2c_1g,bench_window_read_first_okay_ps,3
r2c_1g,bench_window_read_last_error_ps,-3
r2c_1g,cell_area_um2,16564.9
r2c_1g,core_area_um2,54072.4
r2c_1g,die_area_um2,56142.1
r2c_1g,excepted_endpoints,8132
r2c_1g,exceptions,7
r2c_1g,hold_slack_ns,0.013088
r2c_1g,max_delays_ns,1
r2c_1g,period_ns,1
r2c_1g,power_mw,115.707
r2c_1g,setup_slack_ns,0.028766
r2c_1g,synth_cells,88037
r2c_1g,timed_endpoints,92408
r2c_1g,wire_length_um,904252
r2c_compact,bench_cycles_per_row,4
r2c_compact,bench_reads_per_row,8
r2c_compact,bench_window_control_first_okay_ps,3
r2c_compact,bench_window_control_last_error_ps,-3
r2c_compact,bench_window_descriptor_first_okay_ps,3
r2c_compact,bench_window_descriptor_last_error_ps,-3
r2c_compact,bench_window_group_first_okay_ps,3
r2c_compact,bench_window_group_last_error_ps,-3
r2c_compact,bench_window_read_first_okay_ps,3
r2c_compact,bench_window_read_last_error_ps,-3
r2c_compact,cell_area_um2,16531.1
r2c_compact,core_area_um2,43972.3
r2c_compact,die_area_um2,45840.5
r2c_compact,excepted_endpoints,7488
r2c_compact,exceptions,7
r2c_compact,hold_slack_ns,0.012678
r2c_compact,max_delays_ns,1.111
r2c_compact,period_ns,1.111
r2c_compact,power_mw,104.395
r2c_compact,setup_slack_ns,0.066671
r2c_compact,synth_cells,87370
r2c_compact,timed_endpoints,92409
r2c_compact,wire_length_um,909947
r2c_eco,bench_cycles_per_row,4
r2c_eco,bench_reads_per_row,8
r2c_eco,bench_window_control_first_okay_ps,3
r2c_eco,bench_window_control_last_error_ps,-3
r2c_eco,bench_window_descriptor_first_okay_ps,3
r2c_eco,bench_window_descriptor_last_error_ps,-3
r2c_eco,bench_window_group_first_okay_ps,3
r2c_eco,bench_window_group_last_error_ps,-3
r2c_eco,bench_window_read_first_okay_ps,3
r2c_eco,bench_window_read_last_error_ps,-3
r2c_eco,cell_area_um2,16581.2
r2c_eco,core_area_um2,54072.4
r2c_eco,die_area_um2,56142.1
r2c_eco,excepted_endpoints,8344
r2c_eco,exceptions,7
r2c_eco,hold_slack_ns,0.011348
r2c_eco,max_delays_ns,1.111
r2c_eco,period_ns,1.111
r2c_eco,power_mw,105.442
r2c_eco,setup_slack_ns,0.04948
r2c_eco,synth_cells,87428
r2c_eco,timed_endpoints,92401
r2c_eco,wire_length_um,965343
