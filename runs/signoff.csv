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
r2c_1g,bench_window_control_first_okay_ps,3
r2c_1g,bench_window_control_last_error_ps,-3
r2c_1g,bench_window_descriptor_first_okay_ps,11
r2c_1g,bench_window_descriptor_last_error_ps,-3
r2c_1g,bench_window_group_first_okay_ps,3
r2c_1g,bench_window_group_last_error_ps,-3
r2c_1g,bench_window_read_first_okay_ps,3
r2c_1g,bench_window_read_last_error_ps,-3
r2c_1g,cell_area_um2,16473.5
r2c_1g,core_area_um2,54072.4
r2c_1g,die_area_um2,56142.1
r2c_1g,excepted_endpoints,7314
r2c_1g,exceptions,7
r2c_1g,hold_slack_ns,0.013835
r2c_1g,max_delays_ns,1
r2c_1g,period_ns,1
r2c_1g,power_mw,115.884
r2c_1g,setup_slack_ns,0.037495
r2c_1g,synth_cells,87498
r2c_1g,timed_endpoints,92405
r2c_1g,wire_length_um,904808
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
r2c_compact,cell_area_um2,16702.9
r2c_compact,core_area_um2,43972.3
r2c_compact,die_area_um2,45840.5
r2c_compact,excepted_endpoints,8128
r2c_compact,exceptions,7
r2c_compact,hold_slack_ns,0.011756
r2c_compact,max_delays_ns,1.111
r2c_compact,period_ns,1.111
r2c_compact,power_mw,105.311
r2c_compact,setup_slack_ns,0.039955
r2c_compact,synth_cells,88950
r2c_compact,timed_endpoints,92403
r2c_compact,wire_length_um,949828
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
