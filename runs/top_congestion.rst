Top routing and the spine width
===============================

The top first overflowed at global route. The spine was 78.5 um wide, set by
the SRAM pairs alone, and the overflow sat between the south SRAM pair and
``u_chunker``, on the context store's nets. The chunker's abstract closes M1
to M6 over its whole area, so the wide store and load buses of the four lanes
have only the corridors beside it and M7 above it.

::

   [INFO GRT-9038] Overflow of the first routes: 149539 tracks on 59734 gcell edges, 38656 edges short of tracks.
   [ERROR GRT-0232] Routing congestion too high.

A second cause showed in the east strip. The fence that holds the descriptor
output stage also keeps every other cell out of the strip, so the leaf
buffers of the tree and the port buffers of repair stood in the mouth of the
east channel, up to 100 um from their loads. The fences are now removed after
global placement, once their cells have settled.

::

   [INFO CTS-0901]  Latency 130.0 - 481.0 ps, skew 350.9 ps, largest slew at a register 198.1 ps
   [INFO CTS-0901]  Latency 158.6 - 500.3 ps, skew 341.8 ps, largest slew at a register 46.5 ps

The latency spread is that of the partition pins against the top's own
registers, which run about 300 ps later to meet the partitions' insertion
delay.

The router then left 55 violations, all where pins on the north and south
edges met the M5 supply straps, which run out to the die edge at the top. The
pins now keep clear of the straps.

.. list-table::
   :header-rows: 1

   * - spine (um)
     - die (um)
     - overflow after global route
     - router violations
   * - 78.5
     - 498.8 x 230.0
     - 10,766 tracks
     - not run
   * - 100.0
     - 520.3 x 230.0
     - 2,606 tracks, spine
     - not run
   * - 120.0
     - 540.3 x 230.0
     - none
     - 55, then 0

The die is now 2.35 times as wide as it is tall, not twice. The lanes are 193
um wide instead of the 168 um planned, and the spine needs 120 um instead of
90 um.

Timing
------

After the fix the top reached +5.8 ps setup at the slow corner and +10.3 ps
hold at the fast corner in the flow, after the ECO stage. The ECO mostly
repaired the SRAM inputs behind the BIST select tree, which the func
constraints time at the core period.

First sign-off
--------------

The first sign-off of the top had passed lock, placement, equiv, design,
grid, crossings, bench and parasitics when this record was written, and had
failed these:

::

   fail hold/scan/SS: -0.35123 ns (at least 0), u_cfg_port.cross_req$_DFFE_PP_/QN to u_regs.u_req_sync.meta$_DFF_P_/D; 786 of 22145 endpoints miss
   fail slew/func/SS: 94 pins over; worst u_context_store._12824_/A3 0.4387 ns (at most 0.32)
   fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...

The scan hold miss comes from the clock trees. In scan mode both clocks run
in phase, but the cfg_clk tree is 114 ps deep while the clk tree is about
470 ps deep. The rest of that run was not yet read.
