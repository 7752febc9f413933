Integration notes
=================

``dedup_top`` is delivered as a hard macro for ASAP7 of 494.096 x 247.860 um. Signals route on M1 to M7 inside it. Power comes in
on M9 straps, four of 2 um under each bump column (VSS, VDD, VDD, VSS), that
the chip's bumps feed on a 50 um pitch, with VDD and VSS bumps in a
checkerboard: VDD where the column and row numbers, counted from the south
west bump, add up to an even number. The IR drop figures assume pads of
16 um that touch the straps over their length (the bump positions are in
``signoff/dedup_top.toml``). The chip owns every layer above
M9. Ports, registers and their timing rules are defined in *Interface of
dedup_top*, and the design in the specification.

Pins
----

Signal pins are on M4 and M5.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - budget outside the block
   * - west
     - ``s_axis_*``
     - 74
     - ``clk``
     - 613 ps in, 613 ps out
   * - east
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 322
     - ``clk``
     - 425 ps in, 425 ps out
   * - north, over the spine
     - ``cfg_*``, including ``cfg_clk`` and ``cfg_rst_n``
     - 81
     - ``cfg_clk``
     - 2.0 ns in, 2.0 ns out
   * - south, over the spine
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 318
     - ``clk`` (scan at 4 ns)
     - half the scan period in scan mode

The ingest budget assumes that the gather DMA is far across the die, so only
330 ps of the cycle are left inside the block. Every data and handshake port
is captured or driven by a flop at the pins. ``s_axis_tready``,
``desc_valid`` and ``cfg_ack`` also pass one gate with their domain's
synchronized reset after the flop, and ``cfg_ack`` with the core's ready
level as well.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function and BIST
     - scan
   * - ``clk``
     - 943 ps, at the south edge of the spine
     - 4 ns
   * - ``cfg_clk``
     - 5 ns, asynchronous to ``clk``
     - 4 ns

The two clocks need no phase relation. Crossings are synchronized inside the
block, so the chip must not time paths between them. The block's clock
insertion delay will be given in its Liberty views.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released inside the block two edges after the pin rises, each in its own
domain. They need no sequence between them, and either can be asserted alone
while the other domain keeps working. ``rst_n`` alone discards staged pages,
open chunks and queued descriptors, so the host must treat every write that
was open as lost. While ``rst_n`` is low, ``s_axis_tready`` and
``desc_valid`` are low, and while either reset is low ``cfg_ack`` is low, so
no transfer completes on an edge in reset. A register access held by
``rst_n`` completes after its release.

Register port
-------------

The register port is a request and acknowledge handshake on ``cfg_clk``:

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` and holds all four until ``cfg_ack``.
#. ``cfg_ack`` is high for one ``cfg_clk`` cycle and carries ``cfg_rdata``
   (zero for a write).
#. The master lowers ``cfg_req`` and keeps it low for at least one cycle
   before the next access.

An access takes at most eight ``cfg_clk`` cycles while ``rst_n`` is high,
because every register sits in the ``clk`` domain. Every address is
acknowledged. The register map is in *Interface of dedup_top*, section
Register port.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function and memory BIST
     - 0
     - 0
     - 943 ps and 5 ns
   * - scan shift
     - 1
     - 1
     - both 4 ns
   * - scan capture
     - 1
     - 0
     - both 4 ns

- There are 157 scan chains, on ``scan_in[156:0]`` and ``scan_out[156:0]``,
  of at most 350 flops each. Every scan flop has only a QN output, so a chain
  inverts between its input and its output.
- Chains 0 to 135 lie in the partitions, 136 to 155 in the top's ``clk``
  domain and 156 in its ``cfg_clk`` domain. A chain never mixes clocks.
- In test mode the reset synchronizers are bypassed, so ``rst_n`` and
  ``cfg_rst_n`` reach the flops directly from the pins. Their four flops are
  not in any chain, nor are the three that carry the core's ready level to
  the register port.
- Memory BIST needs no pins. A write to ``CONTROL.BIST_START`` runs March C-
  on all 22 SRAMs, and ``BIST_RESULT`` gives a fail bit per SRAM. BIST
  discards open writes.

The chain lists (chain, position, clock and flop of every scan position, in
shift order from ``scan_in``) are in ``scan/LEVEL.chains``, written by the
scan stitching of the placement stage, put in the order of the clock tree
by the tree stage, and copied there by ``make scan-lists``. The top's chains 136 to 156 are listed in
``scan/dedup_top.chains`` and the partitions' chains, in each partition's own
numbering, in ``scan/chunker.chains`` and ``scan/hash_lane.chains``. The
top's ports 0 to 7 carry the chunker's chains 0 to 7, and ports 8 + 32 n to
39 + 32 n the chains 0 to 31 of ``u_lane``\ n.
Every flop inverts, so a chain inverts once per flop.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 2% for the top's
grid and 1% inside each partition. The chip grid must therefore deliver the
supply at the M9 straps within its own budget. Sign-off adds SRAM power of
5 mW for each of the 16 fakeram_256x128, 3 mW for each of the 4
fakeram7_64x256 and 1 mW for each of the 2 fakeram7_64x28, all estimates.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/LEVEL/``, for each of ``dedup_top``, ``chunker`` and
``hash_lane``:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed level; the top's has the partitions merged in, and the
       SRAMs stay empty cells (the kit has no layout for them)
   * - LEF
     - abstract with pins, blockages and supply straps
   * - Liberty
     - timing view at SS, TT and FF, each written in a session with that
       corner alone, from the constraints without the driving cells
   * - netlist
     - the routed Verilog netlist (the top's with the partitions as cells)
   * - SPEF
     - the flow's extracted parasitics
   * - DEF
     - the routed layout
   * - SDC
     - one file per mode, ``func``, ``mbist`` and ``scan``, with the shared
       files that they source
   * - scan chains
     - the chain list of the level's build, as in ``scan/LEVEL.chains``

SRAM timing in every view rests on the kit's typical-only SRAM models with a
10% derate, so SRAM paths are estimates.
