name,figure,value
l2_slice,bench_hit_latency_cycles,7
l2_slice,bench_locked_evictions,0
l2_slice,bench_throughput_gbps,28.803
l2_slice,cell_area_um2,8795.75
l2_slice,core_area_um2,65699.7
l2_slice,die_area_um2,68574
l2_slice,excepted_endpoints,56969
l2_slice,exceptions,12
l2_slice,hold_slack_ns,0.005112
l2_slice,max_delays_ns,5.93464
l2_slice,multicycles,3
l2_slice,period_ns,1.111
l2_slice,power_mw,119.247
l2_slice,setup_slack_ns,0.06877
l2_slice,synth_cells,42091
l2_slice,timed_endpoints,63143
l2_slice,wire_length_um,1.03854e+06
