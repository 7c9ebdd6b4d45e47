name,figure,value
hekate_iecc,bench_cycles,8188
hekate_iecc,bench_pc_beats_per_kcycle,1000
hekate_iecc,bench_stream_ecc_off_latency36_per_kcycle,1000
hekate_iecc,bench_stream_hit_in_flight,38
hekate_iecc,bench_stream_miss_latency30_per_kcycle,1000
hekate_iecc,bench_stream_miss_latency32_per_kcycle,1000
hekate_iecc,bench_stream_miss_latency34_per_kcycle,1000
hekate_iecc,bench_stream_miss_latency36_per_kcycle,982
hekate_iecc,bench_stream_miss_latency38_per_kcycle,946
hekate_iecc,bench_stream_mix_beats_per_kcycle,800
hekate_iecc,bench_stream_read_beats_per_kcycle,888
hekate_iecc,bench_stream_write_beats_per_kcycle,800
hekate_iecc,cell_area_um2,31148.6
hekate_iecc,core_area_um2,83579.6
hekate_iecc,die_area_um2,86164.3
hekate_iecc,excepted_endpoints,0
hekate_iecc,exceptions,2
hekate_iecc,hold_slack_ns,0.009834
hekate_iecc,period_ns,0.943
hekate_iecc,power_mw,155.105
hekate_iecc,setup_slack_ns,0.027384
hekate_iecc,synth_cells,137362
hekate_iecc,timed_endpoints,204798
hekate_iecc,wire_length_um,2.04768e+06
hekate_iecc_eco,base_cells_changed,145
hekate_iecc_eco,bench_cycles,8188
hekate_iecc_eco,bench_pc_beats_per_kcycle,1000
hekate_iecc_eco,bench_stream_ecc_off_latency36_per_kcycle,1000
hekate_iecc_eco,bench_stream_hit_in_flight,38
hekate_iecc_eco,bench_stream_miss_latency30_per_kcycle,1000
hekate_iecc_eco,bench_stream_miss_latency32_per_kcycle,1000
hekate_iecc_eco,bench_stream_miss_latency34_per_kcycle,1000
hekate_iecc_eco,bench_stream_miss_latency36_per_kcycle,982
hekate_iecc_eco,bench_stream_miss_latency38_per_kcycle,946
hekate_iecc_eco,bench_stream_mix_beats_per_kcycle,800
hekate_iecc_eco,bench_stream_read_beats_per_kcycle,888
hekate_iecc_eco,bench_stream_write_beats_per_kcycle,800
hekate_iecc_eco,cell_area_um2,31172.8
hekate_iecc_eco,core_area_um2,83579.6
hekate_iecc_eco,die_area_um2,86164.3
hekate_iecc_eco,excepted_endpoints,0
hekate_iecc_eco,exceptions,2
hekate_iecc_eco,hold_slack_ns,0.009834
hekate_iecc_eco,period_ns,0.943
hekate_iecc_eco,power_mw,155.209
hekate_iecc_eco,setup_slack_ns,0.02666
hekate_iecc_eco,synth_cells,137654
hekate_iecc_eco,timed_endpoints,204870
hekate_iecc_eco,wire_length_um,2.05278e+06
