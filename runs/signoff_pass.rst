Sign-off pass of every level
============================

Pass after the size reduction
-----------------------------

Whole ``signoff run -j 8 --record`` of each level on the layouts of
``5c49c00`` (``runs/size_reduction.rst``), in a second checkout of that
commit without the locked limits beside it: SIGNOFF PASS at all three
levels, ``lock`` not applicable there. ``signoff/pending`` held one row of
the project's own (``placed-cells``).

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - verdict
     - PASS, 26 checks
     - PASS, 26 checks
     - PASS, 28 checks
   * - setup, func and mbist, SS (ps)
     - +28.8
     - +16.4
     - +42.1
   * - setup, scan, SS (ps)
     - +1,570
     - +1,156
     - +991 (``rst_n`` to ``desc_valid``)
   * - hold, worst corner (ps)
     - +9.0 (FF)
     - +9.0 (FF)
     - +12.4 (FF)
   * - static IR drop, VDD and VSS
     - 0.76%, 0.54%
     - 0.63%, 0.47%
     - 1.77%, 1.53%
   * - placed cells
     - 12,631
     - 39,623
     - 40,783
   * - clock slew (ps)
     - 31.8
     - 33.4
     - 29.9
   * - mutants, all and control
     - 97%, 95%
     - 93%, 95%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 50.1
     - 252.3 (with the partitions and SRAMs)

The top's worst setup end is the ingest input ``s_axis_tdata[32]``. The own
checks passed (``make checks MBIST_STAGE=final``): scan shift through every
chain (longest 106, 243 and 321 flops), MBIST on the final netlists with all
22 fail bits in 2,579 cycles, the four-state reset check, the bench's
assertions, SLVT 4.9%, 6.3% and 9.0%, one test mux on every SRAM pin, outline
495.8 x 247.9 um, and flat timing::

   flat timing final with extracted parasitics: PASS setup WNS 28.7 ps (func slow), hold WNS 5.9 ps (func fast), 6 sessions

``make check-faults`` saw every check fail on its broken copy.

Release run
~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
``009e445`` (the layouts of ``5c49c00``) with an empty ``build/``, started
at 09:34 and given the machine beside the trials of
``runs/crosstalk_cures.rst``. It rebuilt every level to GDS, DEF and final
netlists byte for byte those that the runs above read (checked by SHA-256),
and passed the release bars:

.. code-block:: text

   SIGNOFF PASS chunker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hash_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's verdict came 86 minutes after the start. The make command was
stopped before its own checks, which then ran in the clone with ``make
checks MBIST_STAGE=final`` and passed in 3.4 minutes, with the figures
above (scan shift longest 106, 243 and 321 flops; MBIST 22 of 22 fail bits
in 2,579 cycles; flat timing setup +28.7 ps, hold +5.9 ps).

Pass on the layouts of ``2821877``
----------------------------------

Whole ``signoff run -j 8 --record`` of each level in the main checkout at
commit ``9acce38``, on the layouts of ``2821877``, where the top's ECO takes
out the hold buffers that its extracted layout shows to be surplus
(``runs/hold_recovery.rst``): SIGNOFF PASS at all three levels, ``lock``
included. The partitions' GDS is the same as in the pass on the layouts of
``6a0b63b`` below, so only the top's figures moved. ``signoff/pending`` held
one row of the project's own (``placed-cells``), which the command left out
of its verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - verdict
     - PASS, 27 checks
     - PASS, 27 checks
     - PASS, 29 checks
   * - setup, func and mbist, SS (ps)
     - +20.2
     - +22.3
     - +47.4
   * - setup, scan, SS (ps)
     - +1,552
     - +1,130
     - +977 (+1,274 to a register)
   * - hold, worst corner (ps)
     - +9.7 (FF)
     - +9.3 (FF)
     - +9.1 (FF)
   * - static IR drop
     - 0.58%
     - 0.53%
     - 1.93% VDD, 1.70% VSS
   * - placed cells
     - 12,554
     - 43,254
     - 46,425
   * - clock slew (ps)
     - 31.7
     - 35.1
     - 35.1
   * - mutants, all and control
     - 97%, 95%
     - 93%, 95%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 54.7
     - 271.4 (with the partitions and SRAMs)

The top's worst setup end is still the ingest input ``s_axis_tid[4]``, and
its worst hold end the register port's ``cfg_addr[7]`` at FF, which the
recovery step did not touch. The top's run, as printed, in part::

   PASS  slack        63 of 63 items passed, 485 s
   PASS  ir           2 of 2 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2827 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Repeat on a rebuilt build folder
--------------------------------

At commit ``e48d116`` the build folder was empty, so ``make signoff
NUM_THREADS=8`` rebuilt every level from the committed files (five minutes to
the pictures) and ran the whole sign-off of each with ``signoff`` 1.6d in the
main checkout. The layouts came out with the same cell counts, and every
figure in the table above came out the same, so the runs confirm that the
layouts are rebuilt exactly. The verdicts were SIGNOFF PASS with 28, 28 and
30 checks, one more than above at each level, because a run without
``--record`` also makes the ``record`` check, which compares every figure with
``runs/signoff.csv`` and passed. The own checks passed as listed below, flat
timing with the same figures.

The run showed that the top's scan-mode setup figure had been quoted from the
worst register end (+1,274 ps, ``scan_en`` to a context store register). The
command's figure is the worst of all setup ends, which in scan mode is the
output ``desc_valid`` from ``rst_n`` through the reset gate, at +977 ps::

   output_setup/scan/SS 0.97658 ns (at least 0), rst_n to desc_valid
   setup/scan/SS 1.2739 ns (at least 0), scan_en to u_context_store.ld_data[771]$_DFFE_PP_/SE

The table above and the README now give +977 ps.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` on a clean clone of
``824c94e`` rebuilt every level to GDS identical to that of the main
checkout and passed the same way in 88 minutes. On a clean clone of
``72bc857`` it had rebuilt every level to the same cell counts and passed:
SIGNOFF PASS for ``chunker`` (27 checks), ``hash_lane`` (27) and ``dedup_top`` (29),
``lock`` not applicable in a clone without the locked limits beside it, and
every own check, in 85 minutes. A first release run on a clone of
``1f79d8c`` passed the partitions and failed the top's ``record`` check
alone::

   FAIL  record       24 of 25 items passed, 0 s
           fail cell_area_um2: 5844.3, recorded as 6476 (within 130)

That commit did not yet hold the top's new figures in ``runs/signoff.csv``,
which ``72bc857`` added.

Own checks
----------

The own checks on these layouts passed (``make check-scan check-reset
check-mbist check-assertions check-measures MBIST_STAGE=final`` and ``make
check-flat-timing``):

- scan shift through every chain of every level (longest 106, 245 and 321
  flops);
- MBIST on the final netlists, all 22 fail bits seen, 2,579 cycles;
- the four-state reset check on the RTL, synthesized and final netlists;
- SLVT 4.7%, 9.4% and 6.8%, one test mux on every SRAM pin, outline
  505.3 x 251.6 um;
- the bench's assertions in five runs;
- flat timing with each level's sign-off parasitics: setup +20.0 ps (func and
  mbist at SS, +540.8 ps scan), hold +9.3 ps at FF and +35.4 ps at SS in
  every mode.

Pass on the layouts of ``6a0b63b``
----------------------------------

Whole ``signoff run -j 8 --record`` of each level on the layouts of
``6a0b63b``, where the partitions' repair works on estimates that follow
extraction (``runs/wire_estimates.rst``): SIGNOFF PASS at all three levels.
The runs were made in a second checkout of the same commit that has no locked
limits beside it, so their ``lock`` check was not applicable. It ran apart
with ``--only lock`` in the main checkout and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - verdict
     - PASS, 26 checks
     - PASS, 26 checks
     - PASS, 28 checks
   * - setup, func and mbist, SS (ps)
     - +20.2
     - +22.3
     - +43.0
   * - setup, scan, SS (ps)
     - +1,552
     - +1,130
     - +976
   * - hold, worst corner (ps)
     - +9.7 (FF)
     - +9.3 (FF)
     - +9.1 (FF)
   * - static IR drop
     - 0.58%
     - 0.53%
     - 1.93% VDD, 1.70% VSS
   * - placed cells
     - 12,554
     - 43,254
     - 54,474
   * - clock slew (ps)
     - 31.7
     - 35.1
     - 35.0
   * - mutants, all and control
     - 97%, 95%
     - 93%, 95%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 54.7
     - 271.5 (with the partitions and SRAMs)

Against the layouts of ``53532fe`` below, the lane gained 20.5 ps of setup
and the top 31.6 ps, and the chunker lost 12.6 ps, which its repair no
longer spends on wires that estimates had priced too slow. Hold fell by 2.4
ps in the lane and 3.1 ps at the top and rose by 3.4 ps in the chunker.

The own checks on these layouts (``make checks MBIST_STAGE=final``) passed:

- scan shift through every chain of every level (longest 106, 245 and 321
  flops);
- MBIST on the final netlists, all 22 fail bits seen, 2,579 cycles;
- the four-state reset check on the RTL, synthesized and final netlists;
- SLVT 4.7%, 9.4% and 5.9%, one test mux on every SRAM pin, outline
  505.3 x 251.6 um;
- the bench's assertions in five runs;
- flat timing with each level's sign-off parasitics: setup +20.0 ps (func and
  mbist at SS, +540.6 ps scan), hold +9.2 ps at FF and +35.4 ps at SS in
  every mode, against +11.9 ps and +11.3 ps before.

No release run (``--release``) has been made on these layouts.

Pass on the layouts of ``53532fe``
----------------------------------

Whole ``signoff run -j 8 --record`` of each level at commit ``53532fe``:
SIGNOFF PASS at all three levels. The chunker's and the lane's layouts are
those of ``84be855`` (the same files, checked by checksum), and the top's
that of ``965e55d``. The changes that took the top from its first whole run
(three misses) to a pass are in ``runs/top_grid.rst``, and those that closed
flat timing since the pass of ``300b34b`` in ``runs/flat_timing_close.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - verdict
     - PASS, 27 checks
     - PASS, 27 checks
     - PASS, 29 checks
   * - setup, func and mbist, SS (ps)
     - +32.8
     - +1.8
     - +11.4
   * - setup, scan, SS (ps)
     - +1,549
     - +1,185
     - +1,088
   * - hold, worst corner (ps)
     - +6.3 (FF)
     - +11.7 (FF)
     - +12.2 (FF)
   * - static IR drop
     - 0.55%
     - 0.39%
     - 1.92% VDD, 1.69% VSS
   * - placed cells
     - 12,652
     - 43,841
     - 55,059
   * - clock slew (ps)
     - 30.3
     - 30.1
     - 32.8
   * - mutants, all and control
     - 97%, 95%
     - 93%, 95%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 54.3
     - 269.9 (with the partitions and SRAMs)

The lane's setup margin, +1.8 ps, is thin; its worst ends are the engines'
round logic and the input flops of its west pins. The top's worst setup
ends are the ingest inputs, whose hold buffers the ECO adds for flat timing.

The flow's own record reads less setup on the same ports: +3.2 ps at the top
and +0.7 ps in the lane. At the top both count from reference registers
clocked within 0.5 ps of each other, but the flow's extraction has the
ingest flops' clock arrive about 7 ps earlier at SS than sign-off's does,
on the same leaf buffer. The lane's difference was not examined.

The mutant figures rose at the partitions because the testbench now counts
every SRAM's enabled cycles in an idle BIST, moves a stuck bit through every
compare group and adds a coupling fault, and holds a page back until another
page of the same lane is being granted. The survivors left are listed with
their reasons in ``signoff/*.verify.toml``.

The top's run, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  crossings    10 of 10 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   19 of 19 items passed, 404 s
   PASS  slack        63 of 63 items passed, 410 s
   PASS  corners      14 of 14 items passed, 416 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  coverage     4 of 4 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  macros       15 of 15 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  clocks       24 of 24 items passed, 663 s
   PASS  constrained  26 of 26 items passed, 663 s
   PASS  exceptions   3 of 3 items passed, 663 s
   PASS  sdc          30 of 30 items passed, 664 s
   PASS  routing      6 of 6 items passed, 783 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  lvs          7 of 7 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 2798 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-scan``: every chain of every level shifts on the final
  netlists (longest 106, 245 and 321 flops).
- ``make check-mbist MBIST_STAGE=final``: all 22 fail bits seen, 2,579
  cycles.
- ``make check-reset``: the RTL, the synthesized and the final netlists of
  every level pass.
- ``make check-measures``: SLVT 4.0%, 9.2% and 4.9%, one test mux on every
  SRAM pin, outline 505.3 x 251.6 um.
- ``make check-assertions``: no SRAM enable within eight cycles of a BIST
  select change, and every handshake register low when its reset gate
  opens, in five runs.
- ``make check-faults``: every check fails on its broken copy.

``make check-flat-timing``, with each level's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, mbist
     - SS
     - +11.9
     - +34.9
   * - func, mbist
     - FF
     - +155.2
     - +11.3
   * - scan
     - SS
     - +546.8
     - +34.9
   * - scan
     - FF
     - +1,139.8
     - +11.3

Release bars
~~~~~~~~~~~~

``signoff run -j 8 --release`` of each level at ``7aebdb4``, on the same
layouts: SIGNOFF PASS at all three, with 28, 28 and 30 checks. The release
runs add ``record``, which found every main figure within 2% of
``runs/signoff.csv``.

Rebuild from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``115c63a`` with an empty ``build/`` ran ``make all`` at 8
threads in 6.5 minutes, and its GDS, netlists, DEFs and chain lists of all
three levels are byte for byte those that the sign-off runs read.

Release run with make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
``ebb4520`` with an empty ``build/`` took 79 minutes: 5 to rebuild every
level, whose GDS came out byte for byte the same, about 8 for the chunker's
run, 17 for the lane's, 46 for the top's (drc alone 2,746 s, mutants
2,018 s, side by side) and 3 for the own checks. Its last lines::

   SIGNOFF PASS chunker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hash_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift dedup_top final: PASS 157 chains, longest 321 flops, 38585 scan flops, 38615 scan enables, capture changed 19417 bits
   reset check dedup_top final: PASS 3 control outputs over 32 cycles after 43 in reset
   mbist netlist dedup_top final: PASS 3 runs, 22 of 22 fail bits seen set, BIST_CYCLES at most 2579 (limit 20000), partitions as chunker final, hash_lane final
   flat timing final with extracted parasitics: PASS setup WNS 11.9 ps (func slow), hold WNS 11.3 ps (func fast), 6 sessions
   outline dedup_top final: PASS 505.3 x 251.6 um, ratio 2.008 (plan 2)

The figures equal those of the whole runs above.

Earlier pass
~~~~~~~~~~~~

The layouts of ``300b34b`` passed every level's whole run too, with the top
at +19.9 ps of setup, +12.3 ps of hold and 56,885 cells, but flat timing
missed there (-37.2 ps of setup, -2.3 ps of hold at FF), and the four-state
reset check failed on the RTL.
