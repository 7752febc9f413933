name,figure,value
chunker,bench_bist_cycles,2579
chunker,bench_bytes_per_cycle,7.745
chunker,bench_cycles,173922
chunker,bench_lane0_pages,80
chunker,bench_lane1_pages,80
chunker,bench_lane2_pages,80
chunker,bench_lane3_pages,80
chunker,bench_sha_engines,8
chunker,bench_single_bytes_per_cycle,0.932
chunker,cell_area_um2,1439.66
chunker,core_area_um2,2878.21
chunker,die_area_um2,3114.64
chunker,excepted_endpoints,0
chunker,exceptions,4
chunker,hold_slack_ns,0.01148
chunker,period_ns,0.943
chunker,power_mw,14.5916
chunker,setup_slack_ns,0.024692
chunker,synth_cells,12001
chunker,timed_endpoints,6188
chunker,wire_length_um,73866.3
dedup_top,bench_bist_cycles,2579
dedup_top,bench_bytes_per_cycle,7.745
dedup_top,bench_cycles,173922
dedup_top,bench_lane0_pages,80
dedup_top,bench_lane1_pages,80
dedup_top,bench_lane2_pages,80
dedup_top,bench_lane3_pages,80
dedup_top,bench_sha_engines,8
dedup_top,bench_single_bytes_per_cycle,0.932
dedup_top,cell_area_um2,4395.58
dedup_top,core_area_um2,122883
dedup_top,die_area_um2,122895
dedup_top,excepted_endpoints,3206
dedup_top,exceptions,14
dedup_top,hold_slack_ns,0.014113
dedup_top,max_delays_ns,9.943
dedup_top,period_ns,0.943
dedup_top,power_mw,252.419
dedup_top,setup_slack_ns,0.045353
dedup_top,synth_cells,19735
dedup_top,throughput_share,1.01908
dedup_top,timed_endpoints,55041
dedup_top,wire_length_um,799773
hash_lane,bench_bist_cycles,2579
hash_lane,bench_bytes_per_cycle,7.745
hash_lane,bench_cycles,173922
hash_lane,bench_lane0_pages,80
hash_lane,bench_lane1_pages,80
hash_lane,bench_lane2_pages,80
hash_lane,bench_lane3_pages,80
hash_lane,bench_sha_engines,8
hash_lane,bench_single_bytes_per_cycle,0.932
hash_lane,cell_area_um2,5784.24
hash_lane,core_area_um2,19558.8
hash_lane,die_area_um2,20178.4
hash_lane,excepted_endpoints,0
hash_lane,exceptions,4
hash_lane,hold_slack_ns,0.011192
hash_lane,period_ns,0.943
hash_lane,power_mw,50.3037
hash_lane,setup_slack_ns,0.016244
hash_lane,synth_cells,29824
hash_lane,timed_endpoints,57121
hash_lane,wire_length_um,516466
