Buffers at the top
==================

The top's own logic synthesizes to 24,280 cells and is placed and routed as
55,059 (commit ``53532fe``, the layout of ``965e55d``). We counted the
buffers that repair adds in the final netlist by what made them, and tried
one change to the tree stage that should have saved hold buffers. It was
not kept.

Where the buffers are
---------------------

.. list-table::
   :header-rows: 1

   * - kind
     - buffers
   * - slew and load repair
     - 11,437
   * - hold repair
     - 11,039
   * - setup rebuffering
     - 5,507
   * - wire length repair
     - 1,131
   * - ``scan_en`` tree
     - 682
   * - port buffers
     - 623
   * - clock tree and delay cells
     - 365

Most slew, load and length buffers sit in the context store, on the store
buses from the four lanes in the corners, on the words to and from its
SRAMs in the spine, and on the descriptor buses into the merge. Of the hold
buffers, 7,257 stand in front of the store capture registers, which take the
lanes' store buses, and 1,571 in front of the merge's capture registers.
Because the repair puts them at the register's D pin, behind the enable mux,
they delay the register's own hold path as well. Of the hold repair, 9,921
buffers come from the tree stage, 1,042 from the routing stage and 118 from
the ECO's two passes, before later repair took some out again.

The tree stage on the layout of ``965e55d`` found 984 hold misses, the worst
-79.1 ps at ``u_desc_merge.u_beat_capture.pin_data[152]``, fed from a lane.
At that point the partitions' registers came 17 to 51 ps before the top's
mean at SS on the placement estimate, since their clock pins are padded
only in the ECO stage. On the final layout with sign-off's FF parasitics,
eight sampled paths through these buffers had 66 to 276 ps of hold slack (``pin_data[805]`` of the store
capture: +145.2 ps, through eight hold buffers).

Padding the partitions in the tree stage
----------------------------------------

On a copy of the flow, the tree stage padded the partitions' clock pins
before its repair (two delay cells for each lane and one for the chunker,
the same count that the ECO gives now). The top alone was rebuilt from the
same placement, at 6 threads, to the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow
     - pins padded in the tree stage
   * - hold misses before the tree stage's repair
     - 984
     - 757
   * - hold buffers of the tree stage
     - 9,840
     - 7,427
   * - delay cells added in the ECO
     - 9
     - 0
   * - placed cells, final
     - 55,059
     - 53,138
   * - flow's setup at SS, final (ps)
     - +3.2
     - -7.3
   * - flow's hold at FF, final (ps)
     - +12.4
     - +12.5

Hold misses stayed because they come from the top's own tree, as the tree
stage's placement estimate shows it. The partitions are balanced on the
mean: a lane's registers, 109 ps to its pin and 179 ps of its own tree at
FF, come at about 288 ps against the top's mean of 286 ps. The store
capture registers sit on late branches, though: the one of
``pin_data[805]`` is clocked at 322 ps at FF on that estimate (291 ps on the
final extraction). In a report of the tree stage before its repair, 416 store capture ends
missed hold at FF (worst -43.1 ps, mean -19.0 ps) and 33 at SS. Clocking
the partitions later would move the flat design's mean clock arrival, from
which the ingest inputs' 613 ps budgets count, and the ingest inputs have
only +11.9 ps of setup in flat timing.

The change saved 1,921 cells (0.8% of the block) and cost the ingest inputs
10.5 ps of setup in the flow's own reading (``u_ingest.pin_data[26]``,
-7.3 ps). It was not kept, and no sign-off run was made on it.

Synthesized cells
-----------------

The top's synthesized count rose from 23,904 to 24,289 instances at
``5fa2625``, where the reset synchronizer's stages and bypass became kit
cells. Synthesizing the three commits ``a0299f3``, ``019066b`` and
``5fa2625`` again gave 23,904, 23,904 and 24,289: the constraint change of
``019066b`` changed nothing. The difference is 359 more ``INVx1``, 95 more
``AO21x1``, 75 more ``AND2x2`` and 60 more ``OR2x2``, 15.6 um2 of area, in
the logic that the synchronous reset reaches.

On the layout of ``2821877``
----------------------------

After the hold buffer recovery (run record *Hold buffer recovery at the
top*), the final netlist of ``2821877`` holds 46,425 placed cells, counted
by instance name as before:

.. list-table::
   :header-rows: 1

   * - kind
     - buffers
   * - slew and load repair
     - 11,595
   * - setup rebuffering
     - 5,542
   * - hold repair
     - 2,021
   * - wire length repair
     - 1,307
   * - ``scan_en`` tree
     - 682
   * - port buffers
     - 623

The slew and load buffers are mostly ``BUFx2`` and ``BUFx3`` in chains
behind weak drivers (``INVx1``, ``AO21x1`` and ``AO32x1`` in the context
store, and the output pins of the partitions and SRAMs). Of them, 4,531
hang behind the context store's own logic and about 3,200 behind outputs of
the partitions and SRAMs.
The nets that feed them carry 589,000 um of the top's 846,000 um of routed
wire, spread over the layers as 15% M2, 17% M3, 21% M4, 17% M5, 18% M6 and
11% M7. Weighted by that length, their routed resistance is about 25% below
the single value per micron that repair uses at placement, so the repair
places its buffers somewhat closer than routing needs. We estimate the
saving from a layer-weighted value at no more than about 1,500 buffers,
because the spacing of buffers goes with the square root of the
resistance. We did not try it.
