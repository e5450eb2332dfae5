name,figure,value
cdeq_part,bench_cycles_per_frame,64
cdeq_part,bench_latency_cycles,568
cdeq_part,bench_workload_from_ns,13019
cdeq_part,bench_workload_to_ns,14110
cdeq_part,cell_area_um2,7761.97
cdeq_part,core_area_um2,22536
cdeq_part,die_area_um2,22861.4
cdeq_part,excepted_endpoints,0
cdeq_part,exceptions,4
cdeq_part,hold_slack_ns,0.010001
cdeq_part,period_ns,0.941
cdeq_part,power_mw,80.0821
cdeq_part,setup_slack_ns,0.012141
cdeq_part,synth_cells,49141
cdeq_part,timed_endpoints,32220
cdeq_part,wire_length_um,252093
cdeq_top,bench_cycles_per_frame,64
cdeq_top,bench_latency_cycles,568
cdeq_top,bench_workload_from_ns,13019
cdeq_top,bench_workload_to_ns,14110
cdeq_top,cell_area_um2,2151.77
cdeq_top,core_area_um2,96745.9
cdeq_top,die_area_um2,97418.9
cdeq_top,excepted_endpoints,56
cdeq_top,exceptions,6
cdeq_top,hold_slack_ns,0.01013
cdeq_top,period_ns,0.941
cdeq_top,power_mw,347.186
cdeq_top,setup_slack_ns,0.0075
cdeq_top,synth_cells,9845
cdeq_top,timed_endpoints,11086
cdeq_top,wire_length_um,283940
