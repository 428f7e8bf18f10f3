name,figure,value
l2_slice,bench_hit_latency_cycles,7
l2_slice,bench_locked_evictions,0
l2_slice,bench_throughput_gbps,28.803
l2_slice,cell_area_um2,8653.62
l2_slice,core_area_um2,65734.7
l2_slice,die_area_um2,68609.6
l2_slice,excepted_endpoints,51524
l2_slice,exceptions,12
l2_slice,hold_slack_ns,-0.013592
l2_slice,max_delays_ns,6.15724
l2_slice,multicycles,3
l2_slice,period_ns,1.111
l2_slice,power_mw,120.502
l2_slice,setup_slack_ns,-0.142811
l2_slice,synth_cells,43170
l2_slice,timed_endpoints,59338
l2_slice,wire_length_um,1.10479e+06
