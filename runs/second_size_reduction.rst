Second size reduction
=====================

Scan chains ordered along the clock tree, and the top without the layout
tool's crosstalk buffers.

The layouts of ``5c49c00`` passed sign-off at every level and were placed as
12,631 + 4 x 39,623 + 40,783 = 211,906 cells against the specification's
118,000 or so (``signoff/pending``, ``placed-cells``). Two changes of the
flow, with no change of the RTL, took the total to
12,679 + 4 x 37,670 + 28,968 = 192,327 cells. Every figure below was made
with ``make`` at 8 threads; the trials ran in a second checkout with a build
folder of its own, and the main checkout rebuilt the same GDS, DEF and
netlists byte for byte (checked by MD5 on the lane's GDS and the top's DEF).

Hold buffers on the lane's scan chains
--------------------------------------

Of the lane's 3,918 hold buffers, 2,204 stood between one scan flop's output
and the next one's scan input, and 1,632 behind the lane's inputs (counted on
the final netlist of ``5c49c00`` by following each hold buffer back to its
driver and on to its loads). The chains had been stitched by location after
the first global placement, before the clock tree existed. On the final
layout, each shift hop was put in a class by the clock tree above its two
flops (fast corner, the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - shift hops
     - hops
     - hops with hold buffers
     - hold buffers
   * - both flops on one leaf buffer
     - 3,689
     - 0
     - 0
   * - leaves meeting one stage up
     - 830
     - 0
     - 0
   * - leaves meeting two to four stages up
     - 430
     - 63
     - 63
   * - leaves meeting five to seven stages up, all under different clock
       gates
     - 2,469
     - 1,907
     - 2,141

The mean skew of the hops between leaves was 0.1 ps, so the buffers did not
mend skew: the whole branch below the two flops' common buffer lies outside
the common clock path, the 5% early and late derates both count on it, and
at the fast corner that branch is most of the lane's 170 ps of latency. The
hold uncertainty of 8 ps and the flow's margin of 10 ps come on top. Hops
between two flops of one leaf had a few ps of branch outside the common path
and needed nothing.

Commit ``c89dee3`` orders each chain along the tree once it is built
(``flow/scan_order.tcl``, called by the tree stage): every chain keeps its
flops, its first and its last, and the others follow the buffers and gates
above them from the root down, in their stitched order within a leaf. The
tree stage writes the new chain list, which the scan shift check and
``make scan-lists`` read from then on.

.. list-table::
   :header-rows: 1

   * - figure
     - ``5c49c00``
     - ``c89dee3``
   * - lane, hold buffers on scan hops
     - 2,204
     - 81
   * - lane, placed cells
     - 39,623
     - 37,670
   * - lane, wire length (sign-off, um)
     - 484,359
     - 516,466
   * - lane, sign-off setup and hold (ps)
     - +16.4, +9.0
     - +16.2, +11.2
   * - chunker, placed cells
     - 12,631
     - 12,679
   * - chunker, sign-off setup and hold (ps)
     - +28.8, +9.0
     - +24.7, +11.5
   * - top, hold buffers
     - 2,064
     - 854
   * - top, placed cells
     - 40,783
     - 40,408

The chunker had only five hold buffers on its chains, so its layout moved
little. At the top, 1,210 fewer hold buffers came with 733 more slew and
load buffers and 394 more setup buffers on the new placement, so the top
gained only 375 cells. The chains are 6.6% longer in wire in the lane. The
scan shift check passed on the final netlists of every level with the new
chain lists (longest chains 106, 243 and 321 flops, as before).

The top without the layout tool's crosstalk cures
-------------------------------------------------

The run record *Crosstalk buffers at the top* found that the layout tool
puts 10,743 buffers into the top's buses for crosstalk, which no limit asks
for, and that the top without them missed flat hold on the ingest inputs by
6.7 ps. It named the next step: repair the ingest inputs in the ECO stage
against the flat reference at both corners, with the hold buffers of the
earlier stages taken out first.

Commit ``56ecb29`` takes that step:

- The top's tree stage turns the cures off (``crosstalk_cures 0`` in the
  top's level settings; the hook is in ``tools/layout_hooks.tcl``), and the
  database keeps the setting for routing and the ECO. The placement stage
  still runs with them (1,382 buffers in 671 nets).
- Each partition's abstract stage writes its register count beside its mean
  latency at each corner. The top's ECO takes the flat mean at each corner
  as the mean over the top's registers and each partition's (its clock pin's
  arrival plus its own mean latency), and gives the ingest inputs a minimum
  delay from the flat mean at the fast corner and a maximum delay from it at
  the slow corner, on top of their budgets (``flow/flat_reference.tcl``).
- The ECO takes out the 292 hold buffers behind the ingest inputs before its
  repair, so that they are padded again against the flat reference alone,
  and hold buffer recovery leaves the new ones alone.

After the ECO's padding of the partitions' clock pins, the flat mean stood
3.8 ps before the top's own reference register at the fast corner and
0.6 ps after it at the slow one; before it, 21.3 and 29.2 ps before. The two
references therefore differ little once the partitions are padded. Which of
the other two parts, the new padding from scratch or recovery leaving the
ingest buffers alone, mended the ingest inputs was not tried apart.

Trials of the top alone, each checked with ``signoff run
signoff/dedup_top.toml --only slack,electrical -j 4`` (``-j 6`` for the
second) with its own ``--out``, and with flat timing
(``scripts/checks/flat_timing.py``) on sign-off's parasitics of every level:

.. list-table::
   :header-rows: 1

   * - figure
     - guards 5 ps for hold and setup
     - guard 10 ps for hold, 5 ps for setup (kept)
   * - top, placed cells
     - 28,968
     - 28,968
   * - top, sign-off setup and hold (ps)
     - +54.7, +11.0
     - +45.4, +14.1
   * - flat setup at SS (ps)
     - +23.7 (inside ``u_chunker``)
     - +23.7 (inside ``u_chunker``)
   * - flat hold at FF (ps)
     - +5.9 (``s_axis_tdata[10]``)
     - +10.0 (``s_axis_tdata[53]``)

The first trial's flat hold came 4 ps short of the ECO's aim (a margin of
5 ps plus the guard of 5), so the hold guard is 10 ps. The ingest inputs'
setup in flat timing is not among the ten worst ends of ``clk``, the tenth
at +34.7 ps.

Of the top's 28,968 cells, 17,925 + 1,710 came from synthesis, 5,653 are
setup buffers, 1,052 hold buffers, 674 slew and load buffers, 682 the
``scan_en`` tree and 384 the clock tree.

Sign-off
--------

Whole ``signoff run -j 6 --record`` of the chunker and the lane on the
layouts of ``c89dee3``, and ``-j 8 --record`` of the top on those of
``56ecb29``, all in the main checkout; the partitions' layouts are the same
in both commits (checked by MD5 on their GDS and DEF). SIGNOFF PASS at all
three levels, ``lock`` included:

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
     - +24.7
     - +16.2
     - +45.4 (``s_axis_tdata[51]``)
   * - setup, scan, SS (ps)
     - +1,549.5
     - +1,145.4
     - +1,138.9 (``scan_en`` to a clock gate)
   * - hold, worst corner (ps)
     - +11.5 (FF)
     - +11.2 (FF)
     - +14.1 (FF)
   * - static IR drop, VDD and VSS
     - 0.71%, 0.54%
     - 0.60%, 0.54%
     - 1.77%, 1.54%
   * - placed cells
     - 12,679
     - 37,670
     - 28,968
   * - clock slew (ps)
     - 32.2
     - 35.1
     - 32.6
   * - mutants, all and control
     - 97%, 95%
     - 93%, 95%
     - 87%, 90%
   * - power (mW)
     - 14.6
     - 50.3
     - 252.4 (with the partitions and SRAMs)

The own checks passed on the final netlists (``make checks
MBIST_STAGE=final``): scan shift through every chain with the tree-ordered
lists, MBIST with all 22 fail bits in 2,579 cycles, the four-state reset
check, the bench's assertions, SLVT 4.4%, 7.1% and 0.8%, one test mux on
every SRAM pin, outline 495.8 x 247.9 um, and flat timing on sign-off's
parasitics::

   flat timing final with extracted parasitics: PASS setup WNS 23.7 ps (func slow), hold WNS 10.0 ps (func fast), 6 sessions

Flat hold at the slow corner was +35.1 ps, and scan-mode setup +462.3 ps.
``make check-faults`` saw every check fail on its broken copy, and ``make
check-floorplan`` passed at every level.

Release run
~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone of
``ccb1897`` with an empty ``build/``, started at 17:23 beside a CI run on
another clone, rebuilt every level to GDS byte for byte that of the main
checkout (checked by MD5) and passed in 93 minutes:

.. code-block:: text

   SIGNOFF PASS chunker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hash_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing final with extracted parasitics: PASS setup WNS 23.7 ps (func slow), hold WNS 10.0 ps (func fast), 6 sessions

The partitions' ``record`` checks passed too (23 of 23 items each), and
every own check that ``make signoff`` runs after the sign-off passed with
the figures above. The CI run on the clone passed all 11 steps in 1,457 s.

Inverters behind the scan flops: tried and not kept
---------------------------------------------------

ASAP7's scan flops have a QN output only, and synthesis keeps every
register's polarity so that the RTL and equivalence checks can pair
registers by name. The synthesized netlists of the current RTL hold 2,950
inverters in the chunker (of 12,001 cells), 6,451 in the lane (of 29,824)
and 6,263 in the top (of 19,735). In the lane's first engine, 1,522 of its
1,952 flops drive an inverter, among them 469 of the 512 block bits, 423 of
the 512 schedule bits and 250 of the 256 chaining bits: a register copied
into another, as in the schedule's shift, needs one, because the copy must
store what the first stores and the first shows only its complement.

One trial kept the schedule's odd positions complemented, so that each shift
hop takes the QN output as it is. The lane's schedule inverters fell from
423 to 41 an engine and all its inverters from 6,451 to 6,048, but synthesis
came out at 29,868 cells against 29,828, with more logic around the block
load. That trial ran synthesis alone, not the bench.

A second trial let three registers that drive ports hold their complement:
the lane's word select outputs (store record and descriptor beats), the
top's four copies of the load bus and its descriptor output register.
Synthesis gave 29,482 lane cells (from 29,828) and 17,833 top cells (from
19,735), and the testbench passed on that RTL (``signoff run --only
design,bench`` of the lane and the top). Its layouts, in a second checkout
at 8 threads:

.. list-table::
   :header-rows: 1

   * - layout
     - lane cells
     - top cells
     - top flow setup and hold (ps)
     - what stopped it
   * - all three registers
     - 36,946
     - 27,236
     - +51.3, +10.3
     - sign-off ``electrical``: 93 lane outputs and the top's ``desc_ready``
       meet logic with no buffer
   * - top's two registers, port buffers kept from repair in placement
     - 37,670
     - 30,892
     - -15.8, +10.9
     - setup
   * - top's two registers, a lost port buffer put back in the ECO
     - 37,670
     - 31,027
     - -16.8, +10.5
     - setup

The lane's outputs had had an inverter between flop and port, which the
electrical check counts as a buffer; without it they need a buffer, which
takes back what the change saved, so the lane's change was dropped. At the
top, setup repair in placement had taken out the port buffer of
``desc_ready``. Keeping the port buffers from repair, or putting the lost
one back in the ECO, each gave another placement, and both missed setup in
the flow. The top's results move far with small changes: 27,236 to 31,027
cells over these three layouts. The RTL stands as it was; the trials are
not in the repository.
