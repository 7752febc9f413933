Third size reduction
====================

Synthesis at high effort, and partition inputs padded for hold from a bound
that the top keeps.

The layouts of ``336452e`` passed sign-off at every level and were placed as
12,679 + 4 x 37,670 + 28,968 = 192,327 cells against the specification's
118,000 or so (``signoff/pending``, ``placed-cells``). Two changes of the
constraints and the tools, with no change of the RTL, and a floorplan fix
that the new outline called for, took the total to
11,641 + 4 x 35,169 + 28,249 = 180,566 cells. Every figure below was made
with ``make`` at 8 threads unless it says otherwise; the trials ran in
second checkouts with build folders of their own, and the main checkout
rebuilt the same GDS at every level (checked by MD5).

Hold buffers behind the partitions' inputs
------------------------------------------

The lane held 1,752 hold buffers, 1,574 of them behind its inputs: about 4.5
on each bit of ``ctx_ld_data`` (1,144 for 256 bits) and of ``page_data``
(257 for 64 bits). The partitions padded every input from the mean clock
arrival itself, as if the top's data could change at that instant. Flat
timing across the levels at FF on the sign-off parasitics of ``336452e``
found at least 66.2 ps of hold slack through each bit of
``u_lane0/ctx_ld_data`` (median 82.0 ps) and at least 95.1 ps through
``page_data``: the top drives each such pin from one of its registers, whose
clock-to-output at FF with the inverter after the scan flop's QN took about
58 ps on the paths read (``u_context_store.ld_data[12]`` to
``u_lane0/ctx_ld_data_q[12]``: 44.5 ps and 14.2 ps).

Commit ``9af498e`` gives every partition input but ``rst_n`` and
``scan_in`` a minimum input delay of 45 ps after the mean clock arrival in
all three modes (``constraints/partition.tcl``), and the partitions'
sign-off configurations allow that minimum (``input_ns = [0.045, 0.660]``,
``input_pct = [1.125, 50]`` in scan mode, with ``rst_n`` and ``scan_in*``
held to 0). ``rst_n`` and ``scan_in`` can come from the top's ports in scan
mode and keep the mean itself. The top's own timing reads each partition's
timing view, which carries the hold that the partition now needs at each
pin, so the top's repair pads any input whose data would come earlier, and
flat timing checks both sides together.

.. list-table::
   :header-rows: 1

   * - trial (synthesis at medium effort)
     - chunker cells
     - lane cells
     - top cells
     - total
   * - earliest input at the mean (``336452e``)
     - 12,679
     - 37,670
     - 28,968
     - 192,327
   * - earliest input 25 ps after the mean
     - 12,564
     - 37,026
     - 28,846
     - 189,514
   * - earliest input 45 ps after the mean
     - 12,489
     - 36,643
     - 29,040
     - 188,101

At 25 ps the lane kept 635 hold buffers on ``ctx_ld_data``: its inputs are
timed against a register at the early mean, while the pin flops' clocks come
late with the derate, so on the two paths read (bits 12 and 151) 25 ps
still left about 23 and 25 ps to pad for the flow's 10 ps hold margin.
The 45 ps trial passed ``signoff run --only slack,electrical -j 4`` at
every level (setup and hold +17.8 and +10.3 ps chunker, +20.3 and +11.7 ps
lane, +16.1 and +14.1 ps top), and flat timing met hold (+11.7 ps at FF) but
missed setup by 13.5 ps at SS on the ingest inputs
(``s_axis_tdata[51]`` into ``u_ingest.pin_data[51]``, through five hold
buffers). Sign-off's reference for the port budgets is the register whose
arrival midway between early and late lies nearest the mean; in that flat
session it was a lane register whose late arrival stood 29.6 ps above the
mean late arrival of all registers (529.9 against 500.3 ps), and the top's
ECO had padded the ingest inputs against its own estimate of the flat mean,
about 3 ps from the top's reference. That layout was not kept; the next trial
met flat setup on the same inputs.

Synthesis at high effort
------------------------

Commit ``8590665`` has synthesis build at high effort, which also builds
at medium and keeps the better by its own estimate. Synthesis alone, on the
RTL of ``336452e``:

.. list-table::
   :header-rows: 1

   * - lane synthesis
     - cells
     - cell area (um\ :sup:`2`)
     - worst ideal-clock slack (ps)
   * - medium effort (before)
     - 29,828
     - 4,551.5
     - -79.6
   * - high effort (kept)
     - 28,737
     - 4,499.7
     - -57.9
   * - maximum effort, and high effort with four tries
     - 28,737
     - 4,499.7
     - -57.9
   * - high effort, goal area
     - 28,807
     - 4,508.3
     - -81.1
   * - high effort, with a 5% path derate in the layout estimate
     - 30,010
     - 4,576.4
     - -21.6

The chunker fell from 12,003 to 11,132 synthesized cells and the top from
19,744 to 19,194. The lane's netlist was proved equal to the RTL by the
equivalence step of CI (``make equiv-hash_lane``). The derated estimate was
not laid out: its 1,273 more cells would have had to save more than that in
repair.

The smaller cell areas gave new outlines at 52%: the chunker 54.702 x
54.810 um (from 55.728 x 55.890), the lane 170.154 x 117.990 um (from
171.018 x 117.990) and the die 494.096 x 247.860 um (from 495.824 x
247.860), 1.993 times as wide as tall; the outline check allows 1%.

The chunker's edges and the top's M6 straps
-------------------------------------------

On the new outline the top's routing left four cut spacing faults on V6 at
(219.96, 151.99) to (220.33, 152.20), which detailed routing could not mend.
The chunker's north edge stood at 151.482 um, under the M8 strap from 150 to
152 um. The grid over a partition runs out to the far side of each M8 strap
that its edge lies under, and the top's core M6 strap from 151.953 um began
inside that margin, so both grids put M6 to M7 vias on the same crossing,
too close together. A first rule, keeping each edge 0.8 um from every M6 strap,
moved the chunker three rows down, to an edge at 150.666 um, still under
that M8 strap, and left eight such faults. Commit ``13edff5`` moves the
chunker by whole rows, the least way up or down, until no core M6 strap
begins between its edge and 0.3 um past the partition grid's end; the rule
keeps the old chunker's place (96.144 um) and moved the new one two rows up,
to 97.212 um. Routing then closed with no fault.

Both changes together
---------------------

With both changes, trial checks of each level with ``signoff run --only
slack,electrical`` (``-j 4`` for the partitions, ``-j 6`` for the top) and
flat timing on their parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - chunker
     - hash_lane
     - dedup_top
   * - placed cells
     - 11,641
     - 35,169
     - 28,249
   * - setup, SS (ps)
     - +37.1
     - +35.4
     - +43.3
   * - hold, FF (ps)
     - +9.3
     - +9.3
     - +10.6
   * - synthesized cells
     - 11,132
     - 28,737
     - 19,194
   * - hold buffers (behind inputs)
     - 104 (97)
     - 718 (552)
     - 809
   * - setup buffers
     - 264
     - 4,404
     - 5,400

Before, the lane had 1,752 hold buffers (1,574 behind its inputs) and 4,811
setup buffers. Flat timing met setup by +35.9 ps (inside a lane's SHA core)
and hold by +7.2 ps at FF (``s_axis_tdata[41]``) and +31.7 ps at SS. The
partitions' trial layouts had been built at 6 threads; the main checkout's
build at 8 threads gave the same GDS.

Tried and not kept
------------------

- A spine widened to make the die exactly twice as tall (121.608 um, for a
  die of 495.716 x 247.860 um): the top's placement came out with 30,923
  cells and -2.2 ps of setup in the flow's final timing, against 28,249 and
  +40.4 ps, so the spine stays at the 120 um that routing asks for.

Sign-off
--------

Whole ``signoff run -j 8 --record`` of each level on the layouts of
``13edff5``, in the main checkout, one after the other (``make signoff
SIGNOFF_ARGS=--record``, from an empty build folder): SIGNOFF PASS at all
three levels, ``lock`` included; the last check of each ended 516 s,
1,104 s and 2,560 s after its start:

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
     - +43.3 (``s_axis_tdata[20]``)
   * - setup, scan, SS (ps)
     - +1,540.7
     - +1,133.6
     - +1,205.2
   * - hold, FF (ps)
     - +9.3
     - +9.3
     - +10.6 (``cfg_addr[6]``)
   * - hold, SS (ps)
     - +19.5
     - +14.3
     - +42.9
   * - static IR drop, worst rail (% of VDD)
     - 0.67
     - 0.69
     - 1.74
   * - clock slew (ps)
     - 34.3
     - 32.9
     - 32.7
   * - mutants caught, all and control (%)
     - 96.7, 95
     - 93.3, 95
     - 86.7, 90
   * - power, workload at TT (mW)
     - 14.5
     - 49.8
     - 250.2
   * - placed cells
     - 11,641
     - 35,169
     - 28,249
   * - synthesized cells (sign-off's count)
     - 11,130
     - 28,733
     - 19,185

Own checks on the final netlists: ``make check-scan check-reset check-mbist
check-measures check-floorplan MBIST_STAGE=final``, ``make check-flat-timing
check-assertions`` and ``make check-faults`` all passed. Flat timing with
sign-off's parasitics:

.. code-block:: text

   flat timing final with extracted parasitics: PASS setup WNS 35.9 ps (func slow), hold WNS 7.2 ps (func fast), 6 sessions
     mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
     func   slow         35.9        0.0       31.7        0.0
     func   fast        153.8        0.0        7.2        0.0
     mbist  slow         35.9        0.0       31.7        0.0
     mbist  fast        153.8        0.0        7.2        0.0
     scan   slow        525.2        0.0       31.7        0.0
     scan   fast       1131.3        0.0        7.2        0.0

The worst flat hold is on ``s_axis_tdata[41]`` into
``u_ingest.pin_data[41]``. SLVT stands at 1.9%, 7.6% and 1.5% of the cells,
the longest scan chains at 106, 243 and 321 flops, and BIST at 2,579 cycles
with all 22 fail bits seen. The die is 494.1 x 247.9 um, 1.993 times as wide
as tall.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` on a clean clone of
``cf6ce8a`` with an empty build folder, beside a CI run (``.ci/run`` on
another clean clone, of ``af4e7f6``, all 11 steps passed in 1,402 s) for its
first 23 minutes, took 4,993 s. It rebuilt the GDS of every level byte for
byte that of the main checkout (checked by MD5), passed the release bars at
every level, the ``record`` check against ``runs/signoff.csv`` included
(``lock`` was not applicable in the clone), and then every own check on the
final netlists:

.. code-block:: text

   SIGNOFF PASS chunker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hash_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dedup_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing final with extracted parasitics: PASS setup WNS 35.9 ps (func slow), hold WNS 7.2 ps (func fast), 6 sessions
