Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first_synthesis
     - chunker
     - placement
     - +43.7
     - 0
     - not run
     - not run
     - not run
     - 12,257
     - 1,576
   * - first_synthesis
     - hash_lane
     - placement
     - +33.2
     - 0
     - not run
     - not run
     - not run
     - 38,709
     - 11,539
   * - first_synthesis
     - dedup_top
     - placement
     - +39.7
     - 0
     - not run
     - not run
     - not run
     - 25,173
     - 9,649
   * - partition_closure
     - chunker
     - final
     - +34.4
     - 0
     - +6.3
     - 0
     - 0
     - 12,686
     - 1,616
   * - partition_closure
     - hash_lane
     - final
     - +23.6
     - 0
     - +7.0
     - 0
     - 0
     - 41,723
     - 11,860
   * - top_congestion
     - dedup_top
     - final
     - +5.8
     - 0
     - +10.3
     - 0
     - 0
     - 52,991
     - 12,632
   * - full_signoff
     - chunker
     - sign-off PASS
     - +35.0
     - 0
     - +11.9
     - 0
     - 0
     - 12,586
     - 1,613
   * - full_signoff
     - hash_lane
     - sign-off PASS
     - +3.1
     - 0
     - +13.3
     - 0
     - 0
     - 42,706
     - 11,913
   * - full_signoff
     - dedup_top
     - sign-off FAIL
     - -45.3 (scan), +12.6 (func)
     - -762 (scan)
     - +10.9
     - 0
     - 10 (M9 width)
     - 48,854
     - 12,247
   * - signoff_pass
     - chunker
     - sign-off PASS
     - +32.8
     - 0
     - +6.3
     - 0
     - 0
     - 12,652
     - 1,618
   * - signoff_pass
     - hash_lane
     - sign-off PASS
     - +1.8
     - 0
     - +11.7
     - 0
     - 0
     - 43,841
     - 12,026
   * - signoff_pass
     - dedup_top
     - sign-off PASS
     - +19.9
     - 0
     - +12.3
     - 0
     - 0
     - 56,885
     - 13,019
   * - flat_timing_close
     - dedup_top
     - sign-off PASS, flat timing met
     - +11.4
     - 0
     - +12.2
     - 0
     - 0
     - 55,059
     - 6,471
   * - top_buffers
     - dedup_top
     - final layout, flow only (tree stage pads the partitions; not kept)
     - -7.3
     - -43.1
     - +12.5
     - 0
     - 0
     - 53,138
     - 6,323
   * - wire_estimates
     - chunker
     - final layout, flow only (estimates follow extraction)
     - +15.7
     - 0
     - +9.2
     - 0
     - 0
     - 12,554
     - 1,436
   * - wire_estimates
     - hash_lane
     - final layout, flow only (estimates follow extraction)
     - +15.6
     - 0
     - +10.8
     - 0
     - 0
     - 43,254
     - 6,306
   * - wire_estimates
     - dedup_top
     - final layout, flow only (on the partitions above)
     - +30.5
     - 0
     - +6.8
     - 0
     - 0
     - 54,474
     - 6,476
   * - wire_estimates
     - dedup_top
     - final layout, flow only (tree stage pads the partitions; flat hold -8.0 ps; not kept)
     - +17.2
     - 0
     - +14.0
     - 0
     - 0
     - 46,550
     - 5,811
   * - hold_recovery
     - dedup_top
     - sign-off PASS, flat timing met (ECO takes out surplus hold buffers)
     - +47.4
     - 0
     - +9.1
     - 0
     - 0
     - 46,425
     - 5,844
   * - size_reduction
     - chunker
     - sign-off PASS (new strap cut)
     - +28.8
     - 0
     - +9.0
     - 0
     - 0
     - 12,631
     - 1,439
   * - size_reduction
     - hash_lane
     - sign-off PASS (clock gates, leaner chaining sum, outline 171.0 x 118.0)
     - +16.4
     - 0
     - +9.0
     - 0
     - 0
     - 39,623
     - 5,932
   * - size_reduction
     - dedup_top
     - sign-off PASS, flat timing met (padding by measured latency)
     - +42.1
     - 0
     - +12.4
     - 0
     - 0
     - 40,783
     - 5,345
   * - crosstalk_cures A
     - dedup_top
     - routed, not kept (cures off from placement, flat hold -4.4)
     - +18.4
     - 0
     - +7.0
     - 0
     - not run
     - 29,313
     - 4,339
   * - crosstalk_cures B
     - dedup_top
     - routed, not kept (cures off from the tree stage, flat hold -6.7)
     - +13.3
     - 0
     - +4.9
     - 0
     - not run
     - 30,556
     - 4,487
   * - crosstalk_cures C
     - dedup_top
     - routed, not kept (B with ingest hold 40 ps early, flat setup -3.9, hold -6.7)
     - +3.5
     - 0
     - +4.9
     - 0
     - not run
     - 30,561
     - 4,488
   * - second_size_reduction
     - chunker
     - sign-off PASS (chains ordered along the tree)
     - +24.7
     - 0
     - +11.5
     - 0
     - 0
     - 12,679
     - 1,440
   * - second_size_reduction
     - hash_lane
     - sign-off PASS (chains ordered along the tree)
     - +16.2
     - 0
     - +11.2
     - 0
     - 0
     - 37,670
     - 5,784
   * - second_size_reduction A
     - dedup_top
     - routed, flow figures only (chains ordered, crosstalk cures on)
     - +14.4
     - 0
     - +15.2
     - 0
     - not run
     - 40,408
     - 5,351
   * - second_size_reduction B
     - dedup_top
     - routed, trial (cures off, ingest padded against the flat reference, guards 5 ps; flat hold +5.9)
     - +54.7
     - 0
     - +11.0
     - 0
     - not run
     - 28,968
     - 4,395
   * - second_size_reduction
     - dedup_top
     - sign-off PASS, flat timing met (hold guard 10 ps)
     - +45.4
     - 0
     - +14.1
     - 0
     - 0
     - 28,968
     - 4,396
   * - second_size_reduction C
     - dedup_top
     - routed, not kept (registers holding their complement; lost port buffer at desc_ready)
     - +51.3 (flow)
     - 0
     - +10.3 (flow)
     - 0
     - not run
     - 27,236
     - 4,289
   * - second_size_reduction D
     - dedup_top
     - routed, not kept (C with the port buffer put back in the ECO)
     - -16.8 (flow)
     - -556.6 (flow)
     - +10.5 (flow)
     - 0
     - not run
     - 31,027
     - 4,660
   * - third_size_reduction A
     - hash_lane
     - routed, trial (medium-effort synthesis, inputs padded from 25 ps)
     - +17.8 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - not run
     - 37,026
     - 5,720
   * - third_size_reduction B
     - chunker
     - routed, trial (medium-effort synthesis, inputs padded from 45 ps)
     - +17.8
     - 0
     - +10.3
     - 0
     - not run
     - 12,489
     - 1,422
   * - third_size_reduction B
     - hash_lane
     - routed, trial (medium-effort synthesis, inputs padded from 45 ps)
     - +20.3
     - 0
     - +11.7
     - 0
     - not run
     - 36,643
     - 5,683
   * - third_size_reduction B
     - dedup_top
     - routed, not kept (flat setup -13.5 ps on the ingest inputs)
     - +16.1
     - 0
     - +14.1
     - 0
     - not run
     - 29,040
     - 4,387
   * - third_size_reduction
     - chunker
     - sign-off PASS (high-effort synthesis, inputs padded from 45 ps)
     - +37.1
     - 0
     - +9.3
     - 0
     - 0
     - 11,641
     - 1,378
   * - third_size_reduction
     - hash_lane
     - sign-off PASS (high-effort synthesis, inputs padded from 45 ps)
     - +35.4
     - 0
     - +9.3
     - 0
     - 0
     - 35,169
     - 5,620
   * - third_size_reduction
     - dedup_top
     - sign-off PASS, flat timing met (hold +7.2 ps at FF)
     - +43.3
     - 0
     - +10.6
     - 0
     - 0
     - 28,249
     - 4,294
   * - third_size_reduction C
     - dedup_top
     - routed, not kept (spine widened for an outline of exactly 2)
     - -2.2 (flow)
     - -11.7 (flow)
     - +10.1 (flow)
     - 0
     - not run
     - 30,923
     - 4,590
   * - placement_buffers
     - chunker
     - sign-off PASS, trial not kept
     - +22.9
     - 0
     - +13.2
     - 0
     - 0
     - 11,444
     - 1,358
   * - placement_buffers
     - hash_lane
     - sign-off PASS, trial not kept
     - +20.0
     - 0
     - +12.3
     - 0
     - 0
     - 34,406
     - 5,596
   * - placement_buffers
     - dedup_top
     - sign-off PASS, not kept (flat setup -1.8 ps on ``s_axis_tid[0]``)
     - +14.4
     - 0
     - +3.9
     - 0
     - 0
     - 28,661
     - 4,362
   * - reset_alignment
     - dedup_top
     - final, slack only, not kept (stages written out twice)
     - +10.2
     - 0
     - +12.7
     - 0
     - 0
     - 29,573
     - 4,443
   * - reset_alignment
     - dedup_top
     - sign-off PASS
     - +49.4
     - 0
     - +5.5
     - 0
     - 0
     - 29,447
     - 4,382
