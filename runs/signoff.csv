name,figure,value
cdeq_part,bench_cycles_per_frame,64.0
cdeq_part,bench_latency_cycles,568.0
cdeq_part,bench_workload_from_ns,13019.0
cdeq_part,bench_workload_to_ns,14110.0
cdeq_part,synth_cells,49141
cdeq_part,placed_cells,53586
cdeq_part,cell_area_um2,7762.11498
cdeq_part,core_area_um2,22536.0144
cdeq_part,die_area_um2,22861.44
cdeq_part,wire_length_um,252058.911
cdeq_part,period_ns,0.941
cdeq_part,setup_slack_ns,0.014089
cdeq_part,hold_slack_ns,0.009816
cdeq_part,timed_endpoints,32220
cdeq_part,exceptions,4
cdeq_part,excepted_endpoints,0
cdeq_part,clock_slew_ps,34.379
cdeq_part,port_skew_ns,0.014052
cdeq_part,ir_drop_pct,0.376349
cdeq_part,power_mw,80.082932
cdeq_top,bench_cycles_per_frame,64.0
cdeq_top,bench_latency_cycles,568.0
cdeq_top,bench_workload_from_ns,13019.0
cdeq_top,bench_workload_to_ns,14110.0
cdeq_top,synth_cells,9845
cdeq_top,placed_cells,15122
cdeq_top,cell_area_um2,2156.36742
cdeq_top,core_area_um2,96745.8816
cdeq_top,die_area_um2,97418.8944
cdeq_top,wire_length_um,283994.586
cdeq_top,period_ns,0.941
cdeq_top,setup_slack_ns,0.006892
cdeq_top,hold_slack_ns,0.010165
cdeq_top,timed_endpoints,11086
cdeq_top,exceptions,6
cdeq_top,excepted_endpoints,56
cdeq_top,clock_slew_ps,48.511
cdeq_top,port_skew_ns,0.069094
cdeq_top,ir_drop_pct,1.125873
cdeq_top,power_mw,347.179891
