Placement buffers and the scan enable tree (not kept)
=====================================================

A trial of two flow changes for the size miss: global placement keeps none
of the buffers that its timing passes put in, and ``scan_en`` gets a
shallower tree. The top then missed flat setup by 1.8 ps, and the trial was
not kept.

The layouts of ``13edff5`` passed sign-off at every level and were placed as
11,641 + 4 x 35,169 + 28,249 = 180,566 cells against the specification's
118,000 or so (``signoff/pending``, ``placed-cells``). Two changes of the
flow, with no change of the RTL, the constraints or synthesis, took the
total to 11,444 + 4 x 34,406 + 28,661 = 177,729 cells (-2,837, 1.6%). Every
figure below was made with ``make`` in a second checkout of ``496b9e2`` with
the two changes and a build folder of its own; the flow gave the same
layouts there at 4 and at 8 threads. Neither change is in the flow.

Buffers kept from timing-driven placement
-----------------------------------------

Global placement weights nets by slack, and in doing so buffers and sizes
the netlist twice on its way (its timing passes). By default it keeps those
changes. In the lane they added about 5.7% to the cell area, and the
repair after legalization then took 1,290 buffers out again and put in
1,140 of its own. With ``-keep_resize_below_overflow 0`` the passes still
weight the nets, and the netlist is left as synthesis gave it: the repair
of slew and load after placement then buffers 1,381 nets (2,393 buffers,
against 162 nets and 189 buffers before), and setup repair takes out 1,055
and puts in 2,158.

.. list-table::
   :header-rows: 1

   * - lane, scan_en tree as before
     - placed cells after placement
     - setup after placement (ps)
     - final cells
     - flow's final setup, SS (ps)
   * - passes' buffers kept (``13edff5``)
     - 33,471
     - +34.1
     - 35,169
     - +13.5
   * - passes' buffers not kept
     - 32,921
     - +40.8
     - 34,817
     - +16.9

The scan enable tree
--------------------

``scan_en`` has no timing in the func constraints, so the flow builds a
balanced tree for it after global placement (``flow/fanout_tree.tcl``).
With 16 flops on each leaf buffer and 4 buffers on each buffer above, it
took 682 buffers in five stages in the lane (7,763 loads) and at the top
(6,494 loads), and 84 in the chunker. Shift had over a nanosecond of setup
slack at every level (scan mode: +1,541 ps chunker, +1,134 ps lane,
+1,205 ps top at sign-off on ``13edff5``). The trial tree had 64 flops on each
leaf and 8 buffers on each buffer above, all BUFx16f: 146 buffers in three
stages in the lane and at the top, 18 in the chunker; sign-off's electrical
check passed on every level, and shift setup rose to +1,614.8 ps, +1,196.9 ps
and +1,277.0 ps.

Both changes together
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - placed cells after placement, before (``13edff5``)
     - 11,418
     - 33,471
     - 26,855
   * - placed cells after placement, in the trial
     - 11,235
     - 32,492
     - 26,220
   * - final cells, before
     - 11,641
     - 35,169
     - 28,249
   * - final cells, in the trial
     - 11,444
     - 34,406
     - 28,661
   * - setup buffers, before and in the trial
     - 264, 76
     - 4,404, 3,104
     - 5,400, 1,651
   * - slew and load buffers, before and in the trial
     - 0, 11
     - 231, 1,252
     - 819, 4,284
   * - hold buffers, before and in the trial
     - 104, 156
     - 718, 639
     - 809, 1,913
   * - flow's final setup and hold at SS in the trial (ps)
     - +14.2, +20.8
     - +7.4, +18.6
     - +15.3, +41.3

The top came out 412 cells larger: its own layout changed with the
partitions' views, and it holds 1,104 more hold buffers, most of them on the lanes' inputs
(``u_lane1`` 321, ``u_lane3`` 248, ``u_lane2`` 181, against 68, 110 and 9).
Its tree came out 21 ps shorter at SS than before (446.1 against 467.0 ps),
so the ECO found each lane clocked 40 to 47 ps early, against 20 to 33 ps,
and padded every lane's clock pin with two delay cells instead of one; the
lanes' pin flops are then clocked later against the top's registers that
drive them, and hold repair pads those inputs.

Also tried
----------

- Setup repair that spends the slack beyond its target for area, a setting of
  the layout tool: the lane came
  out with 34,506 cells without the new ``scan_en`` tree and 34,300 with it,
  against 34,406 without the setting, for sign-off setup of +18.8 ps against
  +20.0 ps (``signoff run --only slack,electrical``); the top, on those
  partitions, 28,286 cells against 28,414 without it, at +27.8 ps of flow
  setup against +54.0. It saves about 100 cells in a lane and is not kept.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in the second
checkout: SIGNOFF PASS at all three levels (26, 26 and 28 checks; ``lock``
was not applicable there, since that checkout has no locked limits beside
it), and then flat timing failed:

.. code-block:: text

   SIGNOFF PASS chunker: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hash_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dedup_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing final with extracted parasitics: FAIL setup WNS -1.8 ps (func slow), hold WNS 3.9 ps (scan fast), 6 sessions

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - chunker
     - hash_lane
     - dedup_top
   * - setup, func and mbist (ps), before and in the trial
     - +37.1, +22.9
     - +35.4, +20.0
     - +43.3, +14.4
   * - hold at FF (ps), before and in the trial
     - +9.3, +13.2
     - +9.3, +12.3
     - +10.6, +3.9
   * - static IR drop in the trial
     - 0.61% VDD
     - 0.64% VDD
     - 1.75% VDD, 1.61% VSS

Flat timing missed setup by 1.8 ps from ``s_axis_tid[0]`` to
``u_ingest.pin_tid[0]``, through seven hold buffers that the top's ECO had
put behind that input. The register that flat timing took as the budgets'
reference was ``u_lane0/u_desc_queue.entry[1294]``, behind a clock gate
eleven stages down the lane's tree, whose late clock arrival at SS was
496.8 ps; the ECO pads the ingest inputs against its own estimate of the
flat mean (8.2 ps after its reference at SS, with a guard of 5 ps), which did
not foresee that register's late arrival. This is the same cause as the
13.5 ps miss of the third size reduction's trial layout, and it remains a
weakness of the top's ECO: its estimate of the flat reference is taken from
the partitions' mean latencies, not from the register that flat timing
chooses. The top's own sign-off also came out with less margin (+14.4 ps
of setup on the same input, +3.9 ps of hold at FF). For 1.6% fewer cells
the trial was not kept, and the layouts stay those of ``13edff5``.
