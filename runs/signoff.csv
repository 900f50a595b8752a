name,figure,value
r2c,bench_cycles_per_row,4
r2c,bench_reads_per_row,8
r2c,cell_area_um2,16873.8
r2c,core_area_um2,54072.4
r2c,die_area_um2,56142.1
r2c,excepted_endpoints,8342
r2c,exceptions,7
r2c,hold_slack_ns,0.014947
r2c,max_delays_ns,1.111
r2c,period_ns,1.111
r2c,power_mw,135.374
r2c,setup_slack_ns,0.044265
r2c,synth_cells,94402
r2c,timed_endpoints,92215
r2c,wire_length_um,973785
