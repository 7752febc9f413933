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
chunker,cell_area_um2,1436.03
chunker,core_area_um2,2878.21
chunker,die_area_um2,3114.64
chunker,excepted_endpoints,0
chunker,exceptions,4
chunker,hold_slack_ns,0.009651
chunker,period_ns,0.943
chunker,power_mw,14.592
chunker,setup_slack_ns,0.020233
chunker,synth_cells,12001
chunker,timed_endpoints,6188
chunker,wire_length_um,72890.3
dedup_top,bench_bist_cycles,2579
dedup_top,bench_bytes_per_cycle,7.745
dedup_top,bench_cycles,173922
dedup_top,bench_lane0_pages,80
dedup_top,bench_lane1_pages,80
dedup_top,bench_lane2_pages,80
dedup_top,bench_lane3_pages,80
dedup_top,bench_sha_engines,8
dedup_top,bench_single_bytes_per_cycle,0.932
dedup_top,cell_area_um2,5844.33
dedup_top,core_area_um2,127148
dedup_top,die_area_um2,127161
dedup_top,excepted_endpoints,3206
dedup_top,exceptions,14
dedup_top,hold_slack_ns,0.009071
dedup_top,max_delays_ns,9.943
dedup_top,period_ns,0.943
dedup_top,power_mw,271.447
dedup_top,setup_slack_ns,0.04738
dedup_top,synth_cells,24280
dedup_top,throughput_share,1.01908
dedup_top,timed_endpoints,55021
dedup_top,wire_length_um,846417
hash_lane,bench_bist_cycles,2579
hash_lane,bench_bytes_per_cycle,7.745
hash_lane,bench_cycles,173922
hash_lane,bench_lane0_pages,80
hash_lane,bench_lane1_pages,80
hash_lane,bench_lane2_pages,80
hash_lane,bench_lane3_pages,80
hash_lane,bench_sha_engines,8
hash_lane,bench_single_bytes_per_cycle,0.932
hash_lane,cell_area_um2,6305.92
hash_lane,core_area_um2,20437.4
hash_lane,die_area_um2,21071.3
hash_lane,excepted_endpoints,0
hash_lane,exceptions,4
hash_lane,hold_slack_ns,0.009307
hash_lane,period_ns,0.943
hash_lane,power_mw,54.6961
hash_lane,setup_slack_ns,0.022289
hash_lane,synth_cells,34292
hash_lane,timed_endpoints,57579
hash_lane,wire_length_um,544366
