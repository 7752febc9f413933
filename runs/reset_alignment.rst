Reset alignment and the register port across rst_n
===================================================

Two faults of the core reset, both in the top's RTL, and the new top layout
that their mend needed.

Faults
------

- A ``rst_n`` pulse with no ``clk`` edge inside it, while a lane held a
  queued descriptor, stopped the descriptor output for good. The top's
  logic was reset on the first and second edges after the pulse and ran
  from the third. The partitions get the synchronizer's output through one
  more flop in the top and their own pin flop, so their logic was reset on
  the third and fourth edges. On the third edge the freshly reset top
  sampled the ``desc_req`` that a lane still drove from its old queue, and
  the merge granted it on the fourth, while the lane was being cleared. The
  four beats never came, ``owner`` was never cleared, and the BIST sequencer
  waited for the merge forever. ``grant_req`` and ``ctx_st_req`` could be
  answered in the same way.
- A register access that the core had already served when ``rst_n`` fell
  was acknowledged during the reset, with the value from before it.
  ``cross_done`` and ``cross_rdata`` were kept out of the core reset, and
  ``cfg_ack`` was gated only by the ``cfg_rst_n`` synchronizer. A BIST
  start acknowledged so was lost, since the core reset cleared
  ``bist_request``.

Tests first
-----------

Commit ``00edbe7`` adds two testbench runs, which fail on its RTL:

- ``reset_pulse``: three pages of constant 0xF1 with ``desc_ready`` low
  until ``desc_valid`` waits, a ``rst_n`` pulse between two rising edges
  (50 ps at 100 ps, 20 ps at 700 ps, 400 ps at 300 ps and 400 ps at
  520 ps after the edge), then six pages whose descriptors must all leave,
  and a BIST at the end.
- ``reset_register``: ``rst_n`` falls from 0.625 ns to 31.875 ns after the
  request in steps of a quarter ``cfg_clk`` period and is held 40 ns, for a
  read of ``PAGE_COUNT`` after a page and for a BIST start. No acknowledge
  may come while ``rst_n`` is low, the read must return 0 and the BIST must
  run.

Sign-off allows twelve runs of the bench, so a run may now name several
tests. The new ones ride on the ``reset_core`` and ``reset_cfg`` runs.

.. code-block:: text

   rst_n pulse of 50 ps, 100 ps after the rising clk edge of cycle 7573
   ERROR at 48101.487 ns, cycle 51009: 4 descriptors never came, first context 41 offset 0 length 1325 close 0 ...
   ERROR at 142868.870 ns, cycle 151505: BIST did not finish
   ERROR at 5704.961 ns, cycle 6050: a read of PAGE_COUNT with rst_n asserted 10.625 ns after the request was acknowledged 16.875 ns into the reset with 00000001
   ERROR at 36498.870 ns, cycle 38705: STATUS reads 00000000 after a BIST start with rst_n asserted 10.625 ns after the request, so the start was lost

Every read with ``rst_n`` asserted from 10.625 to 26.875 ns after the
request failed so. Before 10.625 ns the core had not yet served the access,
and the access was held correctly.

Mend
----

Commit ``25c8b82``:

- The top flops ``partition_rst_n`` once more (``partition_pin_rst_n``, as
  the partitions' pin flops hold it), and its own reset is the OR of the
  synchronizer's output and both flops. Top and partitions now leave every
  reset after the same edge. After a pulse with no edge inside it the top
  is reset on four edges and the partitions on the last two. The top's
  handshake outputs rise at the fifth edge after the release at the
  earliest, instead of the third.
- A ready level, ``u_core_ready``, is a kit flop that ``rst_n`` clears at
  once and that is set on the first edge after the core has left reset.
  It crosses to ``cfg_clk`` through ``sync_2ff_clear``, two kit flops that
  ``rst_n`` also clears. The port acknowledges nothing while the level is
  low there, ``cfg_ack`` is gated by it at the pin, and an acknowledge that
  ``rst_n`` cuts before its edge sends the port back to wait for a new
  answer. The core reset clears ``cross_done``, so the held request is
  served again after the release, with post-reset values.
- The reset synchronizer's stages are now an instance of the same module,
  so the constraints name ``u_stages.u_stage2``. Sign-off's ``crossings``
  check takes the new synchronizer as listed.

Both new runs pass, with every other run and ``make check-assertions``
(seven runs with the bound assertions, the two new ones included).

Layout
------

The partitions' RTL did not change. Their synthesized netlists came out the
same, and the constraint change made their layouts run again, to the same
GDS (checked by MD5). The top was laid out anew by the flow, not by an ECO,
so no ECO script or patch goes with it.

.. list-table::
   :header-rows: 1

   * - top, flow's final timing
     - before (``13edff5``)
     - after (``25c8b82``)
   * - placed cells
     - 28,249
     - 29,447
   * - setup, SS (ps)
     - +40.4
     - +46.4
   * - hold, FF (ps)
     - +10.8
     - +9.2

A first layout of the mend, whose RTL still wrote the synchronizer's stages
out twice, gave the top 29,573 cells and +10.2 ps of setup at sign-off
(``signoff run --only slack``), on ``s_axis_tdata[3]`` through hold buffers.
Its clock tree came out 12 ps later at FF than before (291.2 against
279.4 ps mean arrival), so the ECO padded the ingest inputs against a flat
reference 14.9 ps earlier than the top's own. The RTL of the layout that was
kept differs from that one only by the synchronizer's instance names, and
its tree gave the ECO no such offset.

Sign-off
--------

Whole ``signoff run -j 8 --record`` of each level on the layouts of
``25c8b82``, in the main checkout, one after the other (``make signoff
SIGNOFF_ARGS=--record``), then the own checks on the final netlists. The
last check of each ended 1,052 s, 1,688 s and 2,657 s after its start. The
partitions' runs take longer than before because every bench run now
carries the new tests, mutants included.

.. code-block:: text

   SIGNOFF PASS chunker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hash_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - setup, func and mbist, SS (ps)
     - +37.1
     - +35.4
     - +49.4 (``s_axis_tdata[57]``)
   * - setup, scan, SS (ps)
     - +1,540.7
     - +1,133.6
     - +1,203.4
   * - hold, FF (ps)
     - +9.3
     - +9.3
     - +5.5 (``s_axis_tid[2]``)
   * - hold, SS (ps)
     - +19.5
     - +14.3
     - +39.1
   * - static IR drop, worst rail (% of VDD)
     - 0.67
     - 0.69
     - 1.74
   * - clock slew (ps)
     - 34.3
     - 32.9
     - 37.5
   * - mutants caught, all and control (%)
     - 96.7, 95
     - 93.3, 95
     - 93.3, 90
   * - power, workload at TT (mW)
     - 14.5
     - 49.8
     - 250.2
   * - placed cells
     - 11,641
     - 35,169
     - 29,447
   * - synthesized cells (sign-off's count)
     - 11,130
     - 28,733
     - 19,622

The partitions' figures equal those of ``13edff5``. The top's surviving
mutants are the ones that its verification settings already explain; one
more, an inverted write enable of a March controller in reset, was set
aside by sign-off because it changes only idle SRAM pins.

Own checks: ``make checks MBIST_STAGE=final`` (scan shift, four-state reset
on RTL, synthesis and final netlists, BIST on the final netlists, the
assertion runs, flat timing and measures), ``make check-floorplan`` and
``make check-faults`` passed. Flat timing with sign-off's parasitics:

.. code-block:: text

   flat timing final with extracted parasitics: PASS setup WNS 35.9 ps (func slow), hold WNS 9.3 ps (func fast), 6 sessions
     mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
     func   slow         35.9        0.0       31.7        0.0
     func   fast        164.9        0.0        9.3        0.0
     mbist  slow         35.9        0.0       31.7        0.0
     mbist  fast        164.9        0.0        9.3        0.0
     scan   slow        467.0        0.0       31.7        0.0
     scan   fast       1074.0        0.0        9.3        0.0

The top's hold at FF fell from +10.6 to +5.5 ps, on an ingest input, and
is the thinnest margin of the three levels. CI (``.ci/run``) passed all 11
steps on a clean clone of ``25c8b82`` in 1,622 s at 4 threads, beside the
top's sign-off run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` on a clean clone of
``32c19d6`` with an empty build folder took 6,639 s. From its 26th minute
it ran beside a CI run (``.ci/run`` on another clean clone of ``32c19d6``,
all 11 steps passed in 2,290 s). It rebuilt the GDS of every level byte for
byte that of the main checkout (checked by MD5), passed the release bars at
every level, the ``record`` check against ``runs/signoff.csv`` included
(``lock`` was not applicable in the clone), and then every own check on the
final netlists:

.. code-block:: text

   SIGNOFF PASS chunker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hash_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dedup_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing final with extracted parasitics: PASS setup WNS 35.9 ps (func slow), hold WNS 9.3 ps (func fast), 6 sessions
