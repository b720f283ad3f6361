name,figure,value
lcu,bench_feed_latency_cycles,8
lcu,bench_gather_bytes_per_cycle,15.17
lcu,bench_stream_bytes_per_cycle,127.34
lcu,bench_write_cycles_per_beat_paired_banks,4.47
lcu,bench_write_cycles_per_beat_split_pairs,5
lcu,bench_write_passes_per_beat_paired_banks,4
lcu,bench_write_passes_per_beat_split_pairs,4
lcu,cell_area_um2,17054.9
lcu,core_area_um2,169101
lcu,die_area_um2,172688
lcu,excepted_endpoints,13811
lcu,exceptions,9
lcu,hold_slack_ns,0.007543
lcu,max_delays_ns,4.867
lcu,period_ns,0.833
lcu,power_mw,463.474
lcu,setup_slack_ns,-0.186082
lcu,synth_cells,92238
lcu,timed_endpoints,89944
lcu,wire_length_um,1.90189e+06
lcu_eco,bench_feed_latency_cycles,8
lcu_eco,bench_gather_bytes_per_cycle,15.17
lcu_eco,bench_stream_bytes_per_cycle,127.34
lcu_eco,bench_write_cycles_per_beat_paired_banks,4.47
lcu_eco,bench_write_cycles_per_beat_split_pairs,5
lcu_eco,bench_write_passes_per_beat_paired_banks,4
lcu_eco,bench_write_passes_per_beat_split_pairs,4
lcu_eco,cell_area_um2,17056.3
lcu_eco,core_area_um2,169101
lcu_eco,die_area_um2,172688
lcu_eco,excepted_endpoints,13811
lcu_eco,exceptions,9
lcu_eco,hold_slack_ns,0.007738
lcu_eco,max_delays_ns,4.867
lcu_eco,period_ns,0.833
lcu_eco,power_mw,464.067
lcu_eco,setup_slack_ns,-0.186082
lcu_eco,synth_cells,92238
lcu_eco,timed_endpoints,89944
lcu_eco,wire_length_um,1.93551e+06
lcu_slice,bench_feed_latency_cycles,8
lcu_slice,bench_gather_bytes_per_cycle,15.17
lcu_slice,bench_stream_bytes_per_cycle,127.34
lcu_slice,bench_write_cycles_per_beat_paired_banks,4.47
lcu_slice,bench_write_cycles_per_beat_split_pairs,5
lcu_slice,bench_write_passes_per_beat_paired_banks,4
lcu_slice,bench_write_passes_per_beat_split_pairs,4
lcu_slice,cell_area_um2,9081.01
lcu_slice,core_area_um2,25623.2
lcu_slice,die_area_um2,26032.5
lcu_slice,excepted_endpoints,0
lcu_slice,exceptions,4
lcu_slice,hold_slack_ns,0.003024
lcu_slice,period_ns,0.833
lcu_slice,power_mw,91.68
lcu_slice,setup_slack_ns,0.007569
lcu_slice,synth_cells,39952
lcu_slice,timed_endpoints,50276
lcu_slice,wire_length_um,769981
