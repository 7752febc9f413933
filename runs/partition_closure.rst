Partition clock trees, routing and first sign-off
=================================================

Both partitions were taken from placement through the clock tree, routing,
the ECO stage and the final layout, and the chunker was signed off on each
routed layout in turn. The tree is padded to a mean latency of 300 ps at the
slow corner in both partitions (about 8 delay buffers in the chunker and 2 in
the lane), so that the top can balance against one value. The routed views
read 296 ps (slow), 219 ps (typical) and 173 ps (fast) for the chunker.

SRAM supply drop
----------------

The first chunker run failed ir at the SRAM supply pins. The drop sat in the
SRAM and not in the rows around it, because the current of each SRAM travels
along its thin M4 supply bars to the nearest M5 strap, and the core straps are
5.4 um apart. The SRAM grid now has its own M5 straps on a 0.96 um pitch over
the macros.

::

   fail drop/VDD: 1.605 % (at most 1), 11.2 mV at u_hash_ram.u_ram (20.549, 27.984)
   pass drop/VDD: 0.786 % (at most 1), 5.5 mV at u_hash._19659_ (11.529, 31.05)

The lane, with 5 mW in each of its four SRAMs, reads 0.51% with the same grid.

Scan enable
-----------

The same run failed electrical and the scan-mode hold, both on ``scan_en``.
Repair leaves a port under case analysis without a buffer, and the func
constraints gave the pin no early arrival, so hold repair never saw it. The
pin now gets a buffer at placement, and the repair stages give it the scan
mode's early arrival while ``scan_en`` is free.

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/scan/SS: -0.05022 ns (at least 0), scan_en to in_data[14]$_DFF_P_/SE

Both passed in the next run.

Crosstalk in the router's estimate
----------------------------------

For one pass the router's own crosstalk estimate was turned off, because it
made the top look far worse on global routes. That made the flow's final
figures optimistic against sign-off by about 30 ps, so it was taken out again.

.. list-table::
   :header-rows: 1

   * - level
     - flow, crosstalk off (ps)
     - sign-off (ps)
     - flow, crosstalk on (ps)
   * - chunker
     - +37.7
     - +4.7
     - +34.4
   * - hash_lane
     - +4.9
     - -21.6
     - +23.6

The lane run with the estimate off failed only its slack, on 43 engine
endpoints (``finishing`` to ``round_sum[31]``). Every other check of the lane,
gate simulation, drc, lvs and ir included, passed on that layout. The ECO
stage now also repairs setup on extracted wires, which took that layout from
-20.3 to +4.9 ps in the flow.

Final chunker layout
--------------------

On the final chunker layout every check passed but one gate-level test. Setup
is +35.8 ps, hold +8.2 ps and the drop 0.58%. The BIST test with an injected
SRAM fault misses the chunker's fail bit on the synthesized netlist as well as
on the routed one, so it is not a layout fault.

::

   fail final/test=mbist,sram_fault=u_chunker.u_length_ram,u_lane2,u_context_store: BIST_RESULT expected 3c3c02
   SIGNOFF FAIL chunker (not signed off): 26 passed; failed: gatesim

Final lane layout
-----------------

The final lane layout, built with the estimate back on, passed every check.

::

   setup_slack_ns=0.025818 hold_slack_ns=0.003787 timed_endpoints=57579
   SIGNOFF PASS hash_lane: 27 passed
