First synthesis and the engine count
====================================

The first synthesis of every level at 943 ps, slow corner, RVT and LVT, was
run with three SHA-256 engines per lane, as planned. The lane came out about
twice the planned size, so the engine count was chosen on these figures, as
the design review asks (DR-8).

.. list-table:: Synthesis at three engines per lane
   :header-rows: 1

   * - level
     - cells
     - flops
     - worst slack, synthesis estimate
   * - chunker
     - 12,051
     - 827
     - +4 ps
   * - hash_lane (one engine alone: 10,444 cells)
     - 40,941
     - 9,387
     - +4 ps
   * - dedup_top, own logic
     - 16,426
     - 4,038
     - +55 ps

Four lanes of three engines, the chunker and the top make about 192,000
cells before placement. Two engines make about 150,000. Placement adds cells
to both (the first placed lane grew by 13.6%, from 34,065 to 38,709), so two
engines stay nearest the planned 118,000 whatever the growth, and
``SHA_ENGINES`` is 2.

The cost is throughput. Eight engines hash about 7.6 bytes per cycle, below
the ingest limit of 8, so the lanes set the rate. The workload run reads
7.749 bytes per cycle over its last 80 pages, 102% of the limit of
min(8, 0.95 x 8) = 7.6, against the 95% required. The first version of the
run measured over pages 16 to 80 and read 7.969 with either engine count,
because the 16 staging buffers absorb the deficit for about 200 pages. The
run now sends 320 pages.

.. list-table:: Placement at two engines per lane (slow corner, estimated wires)
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - SLVT
     - utilization
     - WNS
   * - chunker
     - 12,039
     - 12,257
     - 5.6%
     - 54.8%
     - +43.7 ps
   * - hash_lane
     - 34,065
     - 38,709
     - 6.0%
     - 56.5%
     - +33.2 ps
   * - dedup_top, own logic
     - 16,825
     - 25,173
     - 5.3%
     - 35.3% beside the partitions
     - +39.7 ps

The placed total is 12,257 + 4 x 38,709 + 25,173 = 192,266 cells, against
about 118,000 planned. The engine is the cause: the plan assumed about 5,000
cells for one engine, and ours is about 10,400 (6,548 in the round and
message schedule, the rest in the block aligner and the next-block buffer).
The lanes are 193 um wide instead of 168, and the die is 499 x 230 um instead
of 460 x 230.

Not checked here: routing, hold, the fast corner and every sign-off check
beyond the early one.
