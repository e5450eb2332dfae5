name,figure,value
cdeq_part,bench_cycles_per_frame,64
cdeq_part,bench_latency_cycles,568
cdeq_part,bench_workload_from_ns,13019
cdeq_part,bench_workload_to_ns,14110
cdeq_part,cell_area_um2,7762.11
cdeq_part,core_area_um2,22536
cdeq_part,die_area_um2,22861.4
cdeq_part,excepted_endpoints,0
cdeq_part,exceptions,3
cdeq_part,hold_slack_ns,0.009816
cdeq_part,period_ns,0.941
cdeq_part,power_mw,80.0829
cdeq_part,setup_slack_ns,0.014089
cdeq_part,synth_cells,49141
cdeq_part,timed_endpoints,39841
cdeq_part,wire_length_um,252059
cdeq_top,bench_cycles_per_frame,64
cdeq_top,bench_latency_cycles,568
cdeq_top,bench_workload_from_ns,13019
cdeq_top,bench_workload_to_ns,14110
cdeq_top,cell_area_um2,2148.49
cdeq_top,core_area_um2,96745.9
cdeq_top,die_area_um2,97418.9
cdeq_top,excepted_endpoints,56
cdeq_top,exceptions,5
cdeq_top,hold_slack_ns,0.008176
cdeq_top,period_ns,0.941
cdeq_top,power_mw,347.231
cdeq_top,setup_slack_ns,0.007611
cdeq_top,synth_cells,9892
cdeq_top,timed_endpoints,13546
cdeq_top,wire_length_um,286494
