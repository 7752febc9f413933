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
chunker,cell_area_um2,1378.33
chunker,core_area_um2,2766.34
chunker,die_area_um2,2998.22
chunker,excepted_endpoints,0
chunker,exceptions,4
chunker,hold_slack_ns,0.009261
chunker,period_ns,0.943
chunker,power_mw,14.4641
chunker,setup_slack_ns,0.03708
chunker,synth_cells,11130
chunker,timed_endpoints,6188
chunker,wire_length_um,72783.4
dedup_top,bench_bist_cycles,2579
dedup_top,bench_bytes_per_cycle,7.745
dedup_top,bench_cycles,173922
dedup_top,bench_lane0_pages,80
dedup_top,bench_lane1_pages,80
dedup_top,bench_lane2_pages,80
dedup_top,bench_lane3_pages,80
dedup_top,bench_sha_engines,8
dedup_top,bench_single_bytes_per_cycle,0.932
dedup_top,cell_area_um2,4382.41
dedup_top,core_area_um2,122454
dedup_top,die_area_um2,122467
dedup_top,excepted_endpoints,3230
dedup_top,exceptions,14
dedup_top,hold_slack_ns,0.005487
dedup_top,max_delays_ns,9.943
dedup_top,period_ns,0.943
dedup_top,power_mw,250.168
dedup_top,setup_slack_ns,0.049402
dedup_top,synth_cells,19622
dedup_top,throughput_share,1.01908
dedup_top,timed_endpoints,55066
dedup_top,wire_length_um,783491
hash_lane,bench_bist_cycles,2579
hash_lane,bench_bytes_per_cycle,7.745
hash_lane,bench_cycles,173922
hash_lane,bench_lane0_pages,80
hash_lane,bench_lane1_pages,80
hash_lane,bench_lane2_pages,80
hash_lane,bench_lane3_pages,80
hash_lane,bench_sha_engines,8
hash_lane,bench_single_bytes_per_cycle,0.932
hash_lane,cell_area_um2,5619.89
hash_lane,core_area_um2,19458.7
hash_lane,die_area_um2,20076.5
hash_lane,excepted_endpoints,0
hash_lane,exceptions,4
hash_lane,hold_slack_ns,0.009276
hash_lane,period_ns,0.943
hash_lane,power_mw,49.8199
hash_lane,setup_slack_ns,0.035436
hash_lane,synth_cells,28733
hash_lane,timed_endpoints,57121
hash_lane,wire_length_um,507796
