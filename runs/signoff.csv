name,figure,value
lcu_slice,bench_feed_latency_cycles,8
lcu_slice,bench_gather_bytes_per_cycle,65.02
lcu_slice,bench_stream_bytes_per_cycle,127.34
lcu_slice,cell_area_um2,8883.04
lcu_slice,core_area_um2,25365
lcu_slice,die_area_um2,25771.1
lcu_slice,excepted_endpoints,0
lcu_slice,exceptions,4
lcu_slice,hold_slack_ns,0.003833
lcu_slice,period_ns,0.833
lcu_slice,power_mw,95.2565
lcu_slice,setup_slack_ns,0.002298
lcu_slice,synth_cells,39509
lcu_slice,timed_endpoints,49868
lcu_slice,wire_length_um,725564
