Wire estimates against extraction
=================================

The top's final layout carried 11,039 hold buffers (run record *Buffers at
the top*), and sampled paths through them had far more hold slack than the
8 ps of uncertainty asks for. On the layout of ``965e55d``, built at
``53532fe``, ``u_desc_merge.u_beat_capture.pin_data[152]`` met hold at the
fast corner by 168.2 ps on extracted wires, through 12 hold buffers. Without
them the path would miss by about 7 ps, so one or two would have done.

Where the estimate went wrong
-----------------------------

We measured the clock arrival at each of the top's 6,414 registers under
each estimate that the flow uses, on the same layouts:

.. list-table::
   :header-rows: 1

   * - estimate
     - layout
     - mean at SS (ps)
     - mean at FF (ps)
     - range at FF (ps)
   * - placement, layer values, clock on M5
     - tree stage
     - 504.5
     - 304.2
     - 293.5 to 313.3
   * - global routes, layer values
     - final
     - 580.8
     - 367.6
     - 327.6 to 398.2
   * - global routes, kit extraction rules
     - final
     - 499.7
     - 305.7
     - 286.0 to 325.1
   * - extraction (the final SPEF)
     - final
     - 502.9
     - 307.6
     - 287.8 to 324.5

The tree stage and the routing stage repair on global routes, and with the
platform's layer values those put the top's tree 60 ps late at the fast
corner, while the partitions' pins moved by 10 to 15 ps only. Every path
out of a partition into the top then looked 45 ps shorter on hold than it
was. On the 349 clock nets the global routes ran 18,048 um against 13,047 um
of routed wire, most of the difference on M2 to M5. One example is
``clknet_5_1_0_clk``, which the global routes put 116 of its 170 um on M4,
and the router 161 um mostly on M6 and M7. The stage that drives it took
85.2 ps at the fast corner on the estimate and 56.5 ps extracted.

The layout tool can estimate from the kit's extraction rules instead (a hook
in ``tools/``). On the same global routes the clock then came within 3 ps of
extraction, as the table shows.

Trials
------

Each trial rebuilt the levels it changed with ``make`` at 8 threads, except
trial B (6 threads). Trials B to D share the top's placement of trial A.
Setup and hold are the flow's own final figures at SS and FF. Flat timing
ran ``scripts/checks/flat_timing.py`` on the flow's SPEF files, which read
setup about 7 ps worse than sign-off's (+4.9 ps against +11.9 ps on the
committed layouts).

.. list-table::
   :header-rows: 1

   * - trial
     - chunker cells, setup, hold
     - hash_lane cells, setup, hold
     - top cells, setup, hold
     - top's hold buffers from the tree stage
     - flat setup, hold (ps)
   * - committed layouts
     - 12,652, +32.8, +5.5
     - 43,841, +0.7, +11.8
     - 55,059, +3.2, +12.4
     - 9,840
     - +4.9, +11.8
   * - A: rules at every level
     - 12,554, +15.7, +9.2
     - 43,254, +15.6, +10.8
     - 52,893, +8.5, +12.5
     - 9,749
     - -4.7, +6.1
   * - B: A, and the tree stage pads the partitions on global routes
     - as A
     - as A
     - 45,679, +16.3, +13.8
     - 2,046
     - -27.1, +11.4
   * - C: B with one delay cell fewer
     - as A
     - as A
     - 46,615, +14.5, +13.0
     - 3,414
     - -9.0, +11.4
   * - D: C, padding rounded down, 29 ps a cell
     - as A
     - as A
     - 46,550, +17.2, +14.0
     - not counted
     - +7.4, -8.0
   * - E: rules in the partitions only (kept)
     - as A
     - as A
     - 54,474, +30.5, +6.8
     - 9,724
     - +15.7, +6.8

Padding the partitions in the tree stage, on estimates that now held, took
the top down by up to 9,400 cells, and every such trial failed flat timing
on the ingest inputs. Their budgets count from a lane register, the one
nearest the mean over all levels. The top's tree is mostly wire and slows
less than the lanes' trees from FF to SS. With the lanes padded to the top's
mean at SS, they stand 50 to 70 ps ahead of the ingest registers at FF, and
the inputs need hold buffers, which cost setup at SS. In trial C the ingest
register of ``s_axis_tdata[59]`` was clocked 90 ps before the reference at
SS and missed setup by 9.0 ps through five hold buffers. In trial D, with one
cell a lane, ``s_axis_tdata[41]`` missed hold at FF by 8.0 ps, its register
clocked 71 ps after the reference. The cells of the delay chain also add 26
to 32 ps each on extracted wires, not the 23 ps that the flow assumes.

We kept trial E. The partitions' repair now works on estimates that follow
extraction, and the lane gains 15 ps of setup in the flow's reading. The
top keeps the layer values, on which its padding and the ingest window are
balanced, and its hold buffers stay.

The whole sign-off runs of the kept layouts passed at every level: setup
+20.2, +22.3 and +43.0 ps, hold +9.7, +9.3 and +9.1 ps for the chunker, the
lane and the top, and flat timing +20.0 ps of setup and +9.2 ps of hold
(``runs/signoff_pass.rst``).

Still open
----------

- The top's hold buffers. Moving the padding into the tree stage needs the
  ingest inputs repaired against the flat reference in the ECO stage, for
  setup at SS and hold at FF together. That was not tried.
- The top's hold at FF is 5.6 ps lower than before in the flow's reading,
  and 3.1 ps lower at sign-off.
