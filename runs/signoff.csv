name,figure,value
gazipur_osd,bench_cycles,5329
gazipur_osd,bench_idle_end_ns,11323.8
gazipur_osd,bench_idle_start_ns,7771.8
gazipur_osd,bench_line_bound_pct,100
gazipur_osd,bench_workload_ns,17323.7
gazipur_osd,bench_workload_start_ns,12591
gazipur_osd,cell_area_um2,11238.8
gazipur_osd,core_area_um2,222233
gazipur_osd,die_area_um2,224277
gazipur_osd,excepted_endpoints,215
gazipur_osd,exceptions,11
gazipur_osd,hold_slack_ns,0.01024
gazipur_osd,max_delays_ns,10.8888
gazipur_osd,period_ns,0.8888
gazipur_osd,power_mw,330.757
gazipur_osd,setup_slack_ns,0.017898
gazipur_osd,synth_cells,50834
gazipur_osd,timed_endpoints,66312
gazipur_osd,wire_length_um,773369
osd_slice,bench_cycles,5329
osd_slice,bench_idle_end_ns,11323.8
osd_slice,bench_idle_start_ns,7771.8
osd_slice,bench_line_bound_pct,100
osd_slice,bench_workload_ns,17323.7
osd_slice,bench_workload_start_ns,12591
osd_slice,cell_area_um2,5330.17
osd_slice,core_area_um2,21117.4
osd_slice,die_area_um2,21767.8
osd_slice,excepted_endpoints,0
osd_slice,exceptions,2
osd_slice,hold_slack_ns,0.010771
osd_slice,period_ns,0.8888
osd_slice,power_mw,39.1645
osd_slice,setup_slack_ns,0.036481
osd_slice,synth_cells,28183
osd_slice,timed_endpoints,30708
osd_slice,wire_length_um,296158
