Sign-off pass of every level
============================

Whole ``signoff run -j N --record`` of each level on the layouts of commit
``300b34b`` (the chunker's and the lane's layouts are those of ``84be855``,
which that commit left unchanged): SIGNOFF PASS at all three levels. The
changes that took the top from its first whole run (three misses) to this
pass are recorded in ``runs/top_grid.rst``.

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
     - +19.9
   * - setup, scan, SS (ps)
     - +1,549
     - +1,185
     - +1,179
   * - hold, worst corner (ps)
     - +6.3 (FF)
     - +11.7 (FF)
     - +12.3 (FF)
   * - static IR drop
     - 0.55%
     - 0.39%
     - 1.92% VDD, 1.69% VSS
   * - placed cells
     - 12,652
     - 43,841
     - 56,885
   * - clock slew (ps)
     - 30.3
     - 30.1
     - 37.3
   * - mutants, all and control
     - 93%, 80%
     - 90%, 90%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 54.3
     - 269.9 (with the partitions and SRAMs)

The lane's setup margin, +1.8 ps, is thin; its worst ends are the engines'
round logic and the input flops of its west pins.

The top's run, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 335 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        63 of 63 items passed, 394 s
   PASS  corners      14 of 14 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  coverage     4 of 4 items passed, 461 s
   PASS  crossings    10 of 10 items passed, 463 s
   PASS  macros       15 of 15 items passed, 487 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  exceptions   3 of 3 items passed, 542 s
   PASS  clocks       24 of 24 items passed, 542 s
   PASS  constrained  26 of 26 items passed, 542 s
   PASS  sdc          30 of 30 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  lvs          7 of 7 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same layouts
------------------------------

``make check-scan``: every chain of every level shifts on the final
netlists (longest 106, 245 and 321 flops). ``make check-mbist
MBIST_STAGE=final``: all 22 fail bits seen, 2,579 cycles. ``make
check-measures``: SLVT 4.0%, 9.2% and 5.6%, one test mux on every SRAM pin,
outline 505.3 x 251.6 um. ``make check-floorplan``: passes. ``make
check-reset``: the netlists pass, the RTL fails as listed in
``signoff/pending``.

``make check-flat-timing``, with each level's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, mbist
     - SS
     - -37.2
     - +34.6
   * - func, mbist, scan
     - FF
     - +93.8 (func), +1,155.3 (scan)
     - -2.3
   * - scan
     - SS
     - +519.9
     - +34.6

On the layout before the ECO padded the partitions' clock pins (commit
``84be855``, which also passed the top's whole run), flat hold at FF read
-22.3 ps (TNS -1,628 ps) and flat setup +15.6 ps. The padding took hold to
-2.3 ps (TNS -24.1 ps), and the flat setup of ``s_axis_tready`` from the
core reset synchronizer went to -37.2 ps: the flat mean clock arrival, from
which that output's budget counts, still sits about 40 ps below the top's
own mean, and that synchronizer's flop is clocked about 45 ps after the
top's mean. Both misses are listed in ``signoff/pending``.
