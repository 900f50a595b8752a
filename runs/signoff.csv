name,figure,value
r2c,bench_cycles_per_row,4
r2c,bench_reads_per_row,8
r2c,cell_area_um2,16443.1
r2c,core_area_um2,54072.4
r2c,die_area_um2,56142.1
r2c,excepted_endpoints,8340
r2c,exceptions,7
r2c,hold_slack_ns,0.014024
r2c,max_delays_ns,1.111
r2c,period_ns,1.111
r2c,power_mw,104.69
r2c,setup_slack_ns,0.063894
r2c,synth_cells,86927
r2c,timed_endpoints,92380
r2c,wire_length_um,955524
