name,figure,value
l2_slice,bench_hit_latency_cycles,7
l2_slice,bench_locked_evictions,0
l2_slice,bench_throughput_gbps,28.803
l2_slice,cell_area_um2,9065.49
l2_slice,core_area_um2,65699.7
l2_slice,die_area_um2,68574
l2_slice,excepted_endpoints,52884
l2_slice,exceptions,12
l2_slice,hold_slack_ns,0.004542
l2_slice,max_delays_ns,6.03578
l2_slice,multicycles,3
l2_slice,period_ns,1.111
l2_slice,power_mw,117.643
l2_slice,setup_slack_ns,0.075237
l2_slice,synth_cells,42091
l2_slice,timed_endpoints,60692
l2_slice,wire_length_um,1.02713e+06
