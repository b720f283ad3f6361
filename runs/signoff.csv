name,figure,value
lcu_slice,bench_feed_latency_cycles,8
lcu_slice,bench_gather_bytes_per_cycle,3.41
lcu_slice,bench_stream_bytes_per_cycle,127.34
lcu_slice,cell_area_um2,8383.14
lcu_slice,core_area_um2,24690.7
lcu_slice,die_area_um2,25088.6
lcu_slice,excepted_endpoints,0
lcu_slice,exceptions,4
lcu_slice,hold_slack_ns,0.007772
lcu_slice,period_ns,0.833
lcu_slice,power_mw,83.5053
lcu_slice,setup_slack_ns,0.007508
lcu_slice,synth_cells,36443
lcu_slice,timed_endpoints,49350
lcu_slice,wire_length_um,589474
