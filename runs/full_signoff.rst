First whole sign-off of every level
===================================

All three levels were built from a clean build folder, taken to GDS and
signed off in full, the partitions first. The chunker and the lane passed.
The runs of the top found the faults below, each fixed before the next run.

Gate-level fault injection in the chunker
-----------------------------------------

The chunker's gate-level BIST run with injected SRAM faults had failed in
every seed. Sign-off flattens the netlist and renames each instance, so the
chunker's SRAM is ``u_u_length_ram.u_ram`` there, and the bench's fault list
named it ``u_chunker.u_length_ram``, which matched nothing. The fault list
now names the SRAM by its own name (``u_length_ram``).

::

   sram_model: stuck-at-1 fault on bit 0 of word 1 in dedup_tb.dut.u_lane2.g_buffer[0].u_page.u_ram.u_model
   ERROR at 2618.870 ns, cycle 2777: BIST_RESULT (address 00c) reads 003c3c00, expected 003c3c02

Lane port paths
---------------

The lane's first run missed setup on three input ports by up to 4.9 ps,
where the flow had seen +6.5 ps.

::

   fail setup/func/SS: -0.004929 ns (at least 0), page_data[3] to page_data_q[3]$_DFF_P_/D; 3 of 16189 endpoints miss

The port budgets count from the mean clock arrival at the registers. The
flow had set them once, on the tree's estimated wires, and the extracted
tree arrives 8 ps later, which sign-off counts. The ECO stage now reads the
constraints again after each extraction and repairs to its margin of 5 ps.
Extraction also gives the cut layers the platform's via resistance, as
sign-off does. The next lane run passed with +3.1 ps.

Top: test_mode tree, crossings and router violations
----------------------------------------------------

The first top run on this floorplan failed electrical on the ``test_mode``
tree. A net under case analysis gets no slew in timing, so repair had never
seen it.

::

   fail slew/func/SS: 141 pins over; worst load_slew13968/A 0.4405 ns (at most 0.32)

Repair now frees ``test_mode`` while it fixes slew and load. In the same run
``cfg_req`` and ``cfg_rst_n`` had no port buffer, because each reaches only a
synchronizer or a reset pin, so the top now buffers every data port.

Hold in scan mode, where ``cfg_clk`` runs in phase with ``clk``, missed on
the register port's request synchronizer. The func constraints that the
flow repairs against keep the two clocks apart. ``cfg_clk`` is now padded
to the core clock's latency (16 to 18 delay buffers at its root), and three
delay cells stand before each of the two synchronizers' first flops.

::

   fail hold/scan/FF: -0.012201 ns (at least 0), u_cfg_port.cross_req$_DFFE_PP_/QN to u_regs.u_req_sync.meta$_DFF_P_/D

The router left two spacing violations on M5 just below ``u_chunker``,
where its south scan pins met the top's straps in the channel. The chunker
now stands on the top's strap pitch, and every level keeps its north and
south pins clear of its own straps, so they are clear of the top's as well.

The floorplan check then found a 12.02 um channel, because the lanes are
moved onto the routing tracks after the outline is set. The channel setting
is 11.9 um, and the widest channel measures 11.93 um.

Reset gating of the handshake outputs
-------------------------------------

The handshake outputs (``s_axis_tready``, ``desc_valid``, ``cfg_ack``) are
gated by the reset synchronizers' outputs, which fall with the pin and rise
two edges after it. The four-state reset check fails on the RTL alone: with
the resets low from time zero, the outputs stay unknown until the
synchronizers' first clock edge, because an RTL flop's clear acts on an
edge of the reset. The synthesized and the final netlists pass, since the
kit's flops clear on the level.

::

   reset check dedup_top rtl: FAIL 3 control outputs over 32 cycles after 43 in reset
     s_axis_tready is x in cycle -1 while rst_n is asserted

Two fixes were tried and taken out again:

- Gating by the pin as well as the synchronizer passed the check, but the
  crossing check of the next top run found both reset pins reaching
  registers of their own domain outside test mode, 1,408 from ``rst_n`` and
  39 from ``cfg_rst_n``. Synthesis had merged the pin term with the
  synchronizer's test-mode bypass into an OA222 with a consensus term of
  the pin and the second stage, which keeps the pin in the cone when
  ``test_mode`` is held at 0.

  ::

     fail reset/rst_n: cfg_rst_n to u_cfg_port.ack_q: stage 1 of 2 (u_cfg_port.ack_q) must feed one flip-flop of its own clock and nothing else, and feeds cfg_ack

- With the pin term in a kept kit AND cell, the crossing failure stayed,
  and the AND then had to stand between ``rst_n`` on the south edge and
  ``s_axis_tready`` on the west edge, 613 ps of whose period belong to the
  outside. Global routes missed by 81 ps on that output.

The bypass of each reset synchronizer is now one kit AO22 cell, which
synthesis keeps as it is, and the outputs are gated by the synchronizers
alone. The RTL reset check stays a listed miss.

Build reuse
-----------

A stage is kept when its inputs are unchanged. The key left out the thread
count only where it was a word of its own, so the final and abstract stages,
which run through a shell, were rebuilt at another count, and the GDS
changed with its timestamps although the layout was the same. The top's
sign-off compares the partitions' GDS with their own runs, so the GDS is now
written without timestamps, the key leaves out the thread count wherever it
stands, and the top's inputs are the partitions' view files alone, not their
logs.

Top power grid
--------------

With the bumps on their straps, the top read 2.02% on VDD, at the south
context SRAMs. That run overlapped the partitions' own runs, which empty
their report folders first, so the lanes counted no power. Sign-off takes a
partition's power from its own run (54 mW a lane, 15 mW the chunker) and
feeds it at the middles of its M6 pins; with it the drop was 8.8% at the
lanes. The grid was built up
in three runs, judged with ``signoff run --only ir`` on each new layout:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst place
   * - M5 2.7 um in the spine, M8 1.6 um on 20 um, M9 3.2 um
     - 8.77%
     - 7.93%
     - ``u_lane3``
   * - M8 2 um on 6 um, M9 10 um
     - 3.84%
     - 3.03%
     - ``u_lane3``
   * - three feed points under each 16 um pad
     - 3.73%
     - 2.88%
     - ``u_lane3``
   * - M7 on 5.4 um over the partitions
     - 3.10%
     - 2.65%
     - ``u_lane3``, ``u_lane2``

The spine is below 0.8% in the last run. The rest lies at the lanes' pins:
the lanes east of the spine, whose middles are 31 um from the nearest VDD
bump column, read worse than the west ones at 12 um, and the current of
each M6 pin runs along 0.288 um of metal to the next M7 strap. The limit of
2% is not met; the next step is wider or denser M6 pins in the partitions,
which changes their layouts and sign-off.

::

   fail drop/VDD: 3.0967 % (at most 2), 21.7 mV at u_lane3 (407.469, 58.677)
   fail drop/VSS: 2.6487 % (at most 2), 18.5 mV at u_lane2 (87.915, 58.293)

Flat timing
-----------

``make check-flat-timing`` reads the three levels' final netlists with the
parasitics that each level's sign-off extracted, each partition's SPEF under
its instance paths, and times every mode at SS and FF with the sign-off
constraints of the top.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - -10.9
     - -10.9
     - +32.7
   * - func
     - FF
     - +104.7
     - 0
     - +7.7
   * - mbist
     - SS
     - -10.9
     - -10.9
     - +32.7
   * - mbist
     - FF
     - +104.7
     - 0
     - +7.7
   * - scan
     - SS
     - -1,135.9
     - -11,444,586
     - +32.7
   * - scan
     - FF
     - +383.0
     - 0
     - +7.7

Hold across the levels is met at both corners in every mode. The func miss
is one end, ``u_core_reset.stage2`` to ``s_axis_tready``: in the flat run
the output budget counts from the mean clock arrival over both levels, which
the lanes' 300 ps trees pull later. The scan miss is ``scan_en``, timed from
half the 4 ns scan period after the ``cfg_clk`` edge: hold repair with
``scan_en`` free lengthened its tree to about 1.5 ns at the top and 1.4 ns in
each lane, which do not fit in the other half. Both stand in
``signoff/pending``.

M9 width
--------

The top's whole run failed DRC on the M9 straps, which were 10 um wide
against the deck's 2 um (M9.W.5, 10 straps; the LEF gives M9 no maximum).
Each bump column now has three 2 um straps 3 um apart, and sign-off feeds
each at three points under the pad. In a run of drc, ir, grid, routing and
slack alone on that layout, DRC, grid and routing pass; the IR drop reads
3.30% on VDD and 3.02% on VSS, and scan-mode setup still misses by 45 ps.

::

   PASS  drc          3 of 3 items passed, 1588 s
   fail drop/VDD: 3.3034 % (at most 2), 23.1 mV at u_lane3 (407.469, 58.677)
