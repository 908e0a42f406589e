name,figure,value
osd_slice,bench_cycles,5329
osd_slice,bench_idle_end_ns,11323.8
osd_slice,bench_idle_start_ns,7771.8
osd_slice,bench_line_bound_pct,100
osd_slice,bench_workload_ns,17323.7
osd_slice,bench_workload_start_ns,12591
osd_slice,cell_area_um2,5469.73
osd_slice,core_area_um2,21117.4
osd_slice,die_area_um2,21767.8
osd_slice,excepted_endpoints,0
osd_slice,exceptions,2
osd_slice,hold_slack_ns,0.008202
osd_slice,period_ns,0.8888
osd_slice,power_mw,39.2302
osd_slice,setup_slack_ns,0.015394
osd_slice,synth_cells,28183
osd_slice,timed_endpoints,30708
osd_slice,wire_length_um,295361
