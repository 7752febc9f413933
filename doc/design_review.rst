Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it by hand and recomputed its budgets. A second review of the plan
added R2-1 to R2-4. Every finding came with a failing case, and the plan was
changed as the table says before the specification was written. Faults that
later work found are added as L-1 onwards.

The status column says how far the covering test or run has got:

- *passed*: run on the design or the model, and it passed,
- *written*: it exists but has not yet been run on the RTL or a layout,
- *not written*: it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR-1
     - serious
     - Page n of context A waits in lane 0 behind descriptors of B and C
       while ``desc_ready`` is low. Lane 0 stores, page n + 1 of A is granted
       to lane 1, and the round-robin merge takes lane 1's descriptor before
       lane 0's, so A's descriptors leave out of offset order.
     - A lane stores a page only after the merge has taken every descriptor
       of that page, and the next page of the context is granted only after
       that store.
     - Testbench ``backpressure`` (consecutive pages of one context in
       different lanes under long ``desc_ready`` stalls, with the earlier
       page's last descriptor in a lane queue's second slot and in its last
       slot). Murphi ``context_ownership`` (order check).
     - model passed, testbench passed on the RTL
   * - DR-2
     - serious
     - The chunker's state SRAM has no valid bit. After ``rst_n`` in
       mid-traffic, context 3 restarts at offset 0 at the top, but the
       chunker loads its old length of 3,000 and cuts 200 bytes into the new
       write. At power-up the load is unknown, and after BIST stale state
       can be handed on.
     - A 64-bit valid vector in the chunker, cleared by reset, by the end of
       BIST and by a good close. A clear entry loads the zero state. The
       chunker has no state bypass.
     - Testbench ``reset_core`` (the same context after the reset) and
       ``mbist`` (the context that ran before BIST). Four-state reset check.
       Murphi ``chunker_state``.
     - model passed, testbench passed on the RTL, reset check passed on the
       RTL and the final netlists
   * - DR-3
     - serious
     - A close page can hold five chunk ends (content ends at 600, 1,624,
       2,648 and 3,672, then the end of the write), and two can fall in the
       last beat. A path sized for four, or for one mark per beat, loses one.
       A content end on byte 4,095 followed by a forced end gives an empty
       chunk.
     - The close goes to the lane as a page flag. The lane ends the open
       chunk at the page end only if it is not empty, and puts the close flag
       on the write's last descriptor. Lane queues hold five descriptors.
     - Reference model checks (five descriptors, content end in the last
       beat, content end on the last byte, constant data). Testbench
       ``close``.
     - model passed, testbench passed on the RTL
   * - DR-4
     - serious
     - A short page (``tlast`` on beat 300) while a beat counter ends pages
       shifts every later page of every context until reset. The sticky
       error bit stops nothing.
     - A page ends at ``tlast`` or at its 512th beat, whichever comes first.
       A page that is not exactly 512 beats with ``tlast`` on the last, or
       whose ``tid`` changes, is dropped whole and counted.
     - Testbench ``malformed`` (short, long and ``tid``-changing pages, each
       followed by good traffic that must match the model without them).
       Reference model check.
     - model passed, testbench passed on the RTL
   * - DR-5
     - serious
     - ``rst_n`` falls between edges while ``s_axis_tvalid`` and
       ``s_axis_tready`` are high. On the next edge the DMA retires the beat
       while the skid buffer takes its reset value, so the beat is lost.
       ``desc_valid`` and ``cfg_ack`` fail the same way.
     - ``s_axis_tready``, ``desc_valid`` and ``cfg_ack`` are gated at the pin
       by their domain's asynchronously asserted reset.
     - Testbench ``reset_core`` and ``reset_cfg`` (each reset alone, asserted
       between edges with a transfer pending, and an access in the first
       cycle after the release).
     - testbench passed on the RTL
   * - DR-6
     - serious
     - The 322 east pins do not fit the 12 um channel between ``u_lane1``
       and ``u_lane3``, which gives about 440 tracks on M4 and M6, or about
       218 pins at two-track spacing. Over the lanes the top has only
       vertical M7.
     - A top-owned strip about 10 um wide along the east edge holds the
       output stage and the spread ``desc_*`` pins. Descriptors cross the
       channel as four 80-bit beats. The die grows to about 460 x 230 um.
     - Floorplan check in CI (pin sides and spacing). Global route of the top
       without overflow in the east channel.
     - floorplan check passed on the placed top, global route of the top
       without overflow, and sign-off's routing check passed on the routed
       top (run records Sign-off pass of every level and Hold buffer
       recovery at the top)
   * - DR-7
     - minor
     - The die figures did not close: 2 x 104 + 12 is 220, not 225, and a
       104 x 168 um lane left only 0.4% over 52%.
     - Lanes of about 109 x 168 um in a 460 x 230 um die, with utilization
       counted as cells and macros over the partition core. The first
       synthesis fixes the outline.
     - Utilization and channel check in CI on each placed level.
     - floorplan check passed on every placed level
   * - DR-8
     - minor
     - ``SHA_ENGINES`` chosen on the synthesized count overshoots the placed
       size. About 3,300 hold buffers on SRAM inputs, repair and the clock
       tree come later, so 106,000 cells with 3 engines against 128,000 with
       4 would pick 4 and place about 138,000.
     - Choose ``SHA_ENGINES`` on the placed estimate, the synthesized count
       times the growth seen on the first placed lane. Hold buffers may sit
       on SRAM pins, because the test mux rule covers test logic only.
     - Run record of the first synthesis and placement, with the counts and
       the choice.
     - passed (run record First synthesis and the engine count)
   * - DR-9
     - minor
     - Dispatch to the lowest-numbered free lane left lane 3 idle and gave
       no activity for its power figure. The margin also depends on the
       interleave: random runs of one or two pages per context give about
       6.9 bytes per cycle.
     - Round-robin dispatch among lanes with a credit. The throughput run
       uses 16 contexts in strict rotation. The specification states the
       single-context rate.
     - Testbench ``workload`` (``FIGURE bytes_per_cycle``, ``FIGURE
       sha_engines`` and the pages per lane) and ``single``.
     - testbench passed on the RTL
   * - DR-10
     - minor
     - A BIST start in single-context traffic first drains up to 16 staged
       pages hashed in turn, about 70,000 cycles, so BIST counted from the
       start write misses 20,000.
     - The 20,000 cycles count from the first March operation. The drain
       bound is stated separately.
     - Testbench ``mbist`` (``BIST_CYCLES`` and a start in mid-traffic).
     - testbench passed on the RTL
   * - DR-11
     - minor
     - A flop next to every partition pin cannot hold for ``clk``,
       ``scan_en`` and ``test_mode``. A registered ``scan_en`` would shift on
       the capture pulse.
     - These three are exempt. ``scan_en`` is a buffered tree timed in scan
       mode.
     - Scan shift simulation through every chain, with capture.
     - passed on the final netlists of every level
   * - DR-12
     - minor
     - Reset synchronizer flops need an asynchronous clear, and no ASAP7 scan
       flop has one, so not every flop can be a scan flop.
     - The four synchronizer flops are left out of the chains, listed, and
       bypassed in test mode.
     - Chain check in CI, which names them.
     - chain check passed on the placed levels
   * - R2-1
     - serious
     - Hold between the top and the partitions is never checked at the slow
       corner. A top flop drives a lane pin flop with 35 ps of data delay at
       FF and 70 ps at SS, and the lane's clock arrives 20 ps late at FF and
       80 ps late at SS. With the 8 ps hold uncertainty, hold passes at FF
       and fails at SS by 18 ps.
     - Flat timing of setup and hold at both SS and FF, in all three modes,
       with extracted parasitics and 5% OCV. Hold repair at both corners.
     - Flat timing script (``make check-flat-timing``), every mode at SS
       and FF with each level's extracted parasitics.
     - run on the final layouts in every mode: setup +35.9 ps and hold
       +31.7 ps at SS, hold +7.2 ps at FF (run record Third size
       reduction). Earlier layouts missed: hold at FF by 2.3 ps, 9.9 ps and
       6.7 ps on ingest inputs, whose budget counts there from a
       lane register; the ECO now pads those inputs against the flat
       reference at both corners; and setup by 37.2 ps from the core
       reset synchronizer to ``s_axis_tready``, a false path (L-2); and a
       trial layout of the third size reduction missed setup by 13.5 ps on
       ingest inputs and was not kept, as was a later trial with fewer
       placement buffers, which missed setup by 1.8 ps on
       ``s_axis_tid[0]`` (run record *Placement buffers and the scan enable
       tree*). Both times the register that flat timing took as the
       budgets' reference was a lane register whose late clock arrival the
       top's ECO did not foresee; this stays a weakness of the ECO's
       estimate of the flat reference.
   * - R2-2
     - serious
     - The chunker's bypass hands on the state of a dropped page or misses a
       pending store. Page A of context 5 ends with an open length of 3,000,
       a short page B of context 5 is dropped, and page C of context 5 must
       start from A's state. In a second case a one-beat bad page of context
       9 sits between A and C of context 5, and C reads before A's store.
     - No bypass. The top leaves two idle cycles between pages, so every
       store reaches the SRAM before the next load, and a malformed page
       leaves its context's state as it loaded it.
     - Testbench ``malformed`` (a good page right after a dropped page of
       its own context, and a one-beat page of another context between two
       pages of one context). Murphi ``chunker_state``.
     - model passed, testbench passed on the RTL
   * - R2-3
     - serious
     - Closing a context does not clear its record in the context store. The
       next write of that context would start at offset 8,192, or hang if
       the lane sends no store for the close page.
     - The lane always sends a store for a close page, marked closing
       (``ctx_st_close``). The top then clears the context's valid bit and
       releases the grant.
     - Testbench ``close`` (a write after a close starts at offset 0).
       Murphi ``context_ownership``.
     - model passed, testbench passed on the RTL
   * - R2-4
     - serious
     - The BIST select path to the SRAMs is timed at speed in no mode. One
       select drives over 1,024 muxes at the top. If that tree took 1.2 ns,
       the first March write would be wrong.
     - Every SRAM enable is low for eight cycles before and after each
       select change, so the 4 ns scan timing bounds the path.
     - An assertion that the bench binds to every SRAM wrapper (``make
       check-assertions``) fails on an enable within eight cycles of a select
       change. It failed in the ``mbist`` run, because the last context
       store of the drain was written six cycles before the select rose, and
       the top now starts BIST only after fifteen drained cycles. A copy of
       the sequencer without that wait fails it again
       (``check-assertions-fault``). Scan-mode timing.
     - assertion failed once and passes since the fix, scan timing in the
       sign-off runs
   * - L-1
     - minor
     - A ``cfg_rst_n`` pulse shorter than a ``cfg_clk`` cycle, in the cycle
       in which ``cfg_ack`` is high, lowers ``cfg_ack`` only while the pin
       is low. The acknowledge flop is cleared at the next edge, so
       ``cfg_ack`` rises again after the pulse for the rest of the cycle.
       ``s_axis_tready`` and ``desc_valid`` were gated the same way.
     - The three handshake outputs are gated by the reset synchronizers'
       outputs, which fall with the pin and rise two edges after it.
     - Testbench ``reset_cfg`` (a short pulse at every cycle of an access,
       the acknowledge cycle included). It fails on the old gating.
     - testbench failed on the old gating and passes on the RTL
   * - L-2
     - minor
     - Flat timing read 37.2 ps of negative setup slack from the core reset
       synchronizer's second stage to ``s_axis_tready``, through the pin
       gate. That stage rises on an edge only at the end of a reset, when
       the handshake register behind the gate has been held low by the
       synchronous reset, so the pin cannot change on that path.
     - The paths from both synchronizers' second stages to the three gated
       handshake outputs are false paths in the top's constraints.
     - An assertion bound into the RTL bench (``make check-assertions``)
       checks each handshake register at every release. A copy of the
       ingest port whose ready register sets in reset fails it.
     - assertion passes on the RTL and failed on the broken copy
   * - L-3
     - minor
     - With ``rst_n`` and ``cfg_rst_n`` held low from time zero, the RTL's
       handshake outputs were unknown until the first clock edge, because a
       flop written in RTL is cleared only on an edge of its reset. The
       netlists, whose kit flops clear on the level, were correct.
     - The synchronizer stages are the kit's flop with asynchronous clear,
       as synthesis had chosen.
     - Four-state reset check (``make check-reset``) on the RTL.
     - check failed on the RTL before and passes on the RTL and netlists
   * - L-4
     - minor
     - The specification said that ``bist_start`` starts all six March
       controllers together. The partitions register it at their pins, so
       their controllers start one cycle after the top's.
     - The specification now states the one-cycle lead. The eight quiet
       cycles around each select change hold for both.
     - Testbench ``mbist``: after each idle BIST every SRAM must have been
       enabled exactly 10 times its words, and the March starts must differ
       by that one cycle only.
     - testbench passed on the RTL
   * - L-5
     - serious
     - A ``rst_n`` pulse with no ``clk`` edge inside it, while a lane held a
       queued descriptor, stopped the descriptor output for good. The top
       left reset two edges before the partitions, sampled the lane's old
       ``desc_req`` and granted it. The lane was then cleared and never sent
       the beats, so the merge stayed busy and a later BIST never started.
     - The top holds its own reset over the same two flops that delay the
       partitions' reset, so both leave every reset on the same edge.
     - Testbench ``reset_pulse`` (pulses of 20 to 400 ps between rising
       edges with descriptors queued, then six pages whose descriptors must
       all leave, and a BIST).
     - testbench failed on the old reset and passes on the RTL
   * - L-6
     - serious
     - A register access that the core had already answered when ``rst_n``
       was asserted was acknowledged during the reset with the pre-reset
       value, because the answer was left out of the core reset. A BIST
       start acknowledged so was lost.
     - The core reset drops an answer that the port has not acknowledged,
       and the port acknowledges nothing until the core's ready level,
       cleared by ``rst_n`` at once, has crossed to ``cfg_clk``. The access
       is then served again after the release.
     - Testbench ``reset_register`` (``rst_n`` asserted at every quarter
       ``cfg_clk`` period from the request to past the acknowledge, for a
       read of ``PAGE_COUNT`` and a BIST start).
     - testbench failed on the old port and passes on the RTL
