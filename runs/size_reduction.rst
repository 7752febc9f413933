Cell count after RTL freeze
===========================

Sign-off passed at every level on the layouts of ``2821877``, but the block
was placed as 12,554 + 4 x 43,254 + 46,425 = 231,995 cells against the
specification's 118,000 or so (``signoff/pending``, ``placed-cells``). The
engine count was already at its lowest. We counted the synthesized cells of
each unit by their hierarchy prefixes and took out logic that serves no
function.

Where the cells were
--------------------

Synthesis of ``2e1b9e7``, cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``hash_lane``, two engines
     - 19,207 (10,506 of them in the SHA cores)
   * - ``hash_lane``, descriptor queue
     - 5,885
   * - ``dedup_top``, context store
     - 11,587
   * - ``dedup_top``, store capture registers
     - 3,867
   * - ``dedup_top``, east output stage
     - 1,707
   * - ``dedup_top``, descriptor merge
     - 1,403

The descriptor queue holds five 320-bit slots, 1,600 flops, and 3,323 of its
cells were the hold muxes and write select in front of them. The top's lane
pin registers (4 x 256 store bits, 4 x 80 descriptor bits) and the four
per-lane copies of the load bus (4 x 256 bits) each had an enable mux, though
the logic behind them reads a register only in the cycle after its valid.
Each SHA core summed its eight chaining words with eight 32-bit adders in the
finishing cycle, and kept ``h`` as a register that the round no longer read,
because ``h`` enters the round only through the round sum, formed from ``g``
a cycle ahead.

The changes
-----------

Commit ``d24b8cb``:

- Each slot of the lane's descriptor queue has a clock gate in place of the
  hold mux on its 320 bits.
- The SHA core adds H3 and H7 in round 61, H2 and H6 in round 62, H1 and H5 in
  round 63, each once its working variable is final, and H0 and H4 while
  finishing. Two adders serve all eight words, and the ``h`` register is gone.
  No cycle is added: the workload still reads 7.745 bytes per cycle.
- The top's lane pin registers and load bus copies load every cycle.
- The east output stage's four beat registers and its output register have
  clock gates.

The lane's cell area fell from 5,009.1 to 4,551.5 um\ :sup:`2`, so its outline
at 52% was derived again. Its height is chosen so that the top stays twice as
wide as tall: 117.99 um gives a lane of 171.018 um and a die of
495.824 x 247.860 um (2.000). Under the old bump rule, whole pitches of the
die, 247.86 um would have held four rows of bumps instead of five. The bump
array now holds every bump whose 16 um pad lies on the die (commit
``e968c02``), which gives the same 10 x 5 array on either die.

The first row above the SRAMs
-----------------------------

The first whole sign-off run of the reduced lane failed only ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1229 s
           fail drop/VDD: 1.1821 % (at most 1), 8.27 mV at clkbuf_2_2_0__04569_ (120.798, 101.79)

The drop stood in a single row of cells, the first above the second SRAM
pair, and nowhere else above 2 mV. That row's VDD rail at y = 101.79 um had no
via to the M5 straps over the 34 um of the SRAM pair, because the power grid
cut the core straps at the 1 um placement halo, at y = 101.752 um, just short
of the rail. The row's current ran along the rail from beyond the SRAMs. The
old lane had the same cut, with 3.73 mV at the same row, but the reduced
lane's tree put two of an engine's clock buffers there. Halving the M5 strap
pitch to 2.7 um changed the drop only to 1.13%. With the core straps cut
0.4 um from the SRAMs (commit ``44a46f5``) the rail gets its vias, and the
lane read 0.63% for VDD and 0.47% for VSS. These two trials ran at 6 threads
with ``--only ir,slack``.

Flat hold on the ingest inputs
------------------------------

With every level passing its own run, flat timing across the levels missed
hold at the fast corner on the ingest inputs:

.. code-block:: text

   flat timing final with extracted parasitics: FAIL setup WNS 17.6 ps (func slow), hold WNS -9.9 ps (func fast), 6 sessions

The worst end was ``s_axis_tdata[38]`` into ``u_ingest.pin_data[38]``, and
all ten misses were ingest inputs. Their budgets count from the mean clock
arrival over every level's registers, most of them in the lanes. The top's
ECO pads each partition's clock pin against a partition latency of 300 ps,
but the reduced lane's tree came out at 287.2 ps at the slow corner (its
abstract stage's figure), so one delay cell left the lanes' registers about
23 ps before the top's. The partition's abstract stage now writes its mean
latency, and the ECO pads against that figure (commit ``5c49c00``): each
lane then took two delay cells. Flat hold on the ingest inputs rose to
+3.8 ps. Their ECO repair against an input 20 ps early instead of 13 ps
changed nothing, because the top's own timing already met that at +9.9 ps;
against 30 ps early it added a few buffers, and flat hold read +5.9 ps
(trials with each partition's parasitics from ``signoff run --only
parasitics``).

Tried and not kept
------------------

- Clock gates on the SHA core's working variables and on its chaining words
  saved another 945 cells a lane in synthesis. One run took them with a lane
  117.45 um tall. Global routing left 5,650 tracks of overflow over 9.2% of
  the lane, against 2,642 over 6.1% before, and setup read -95.7 ps on
  global routes. On that tree the chaining registers behind one gate were
  clocked 54 ps before those behind another, which the chaining adds cross.
  We removed those gates and chose 117.99 um together, so the two causes
  were not tried apart.
- Hold buffer recovery, as the top runs it, on the lane with a floor of
  12 ps took out 819 of its 4,608 hold buffers. Another 1,718 are fed from
  the lane's inputs, whose budgets allow no early arrival, and stay. Setup
  on the extracted layout fell from +1.7 to -9.4 ps once the freed nets were
  routed again, so the lane runs without it.

Before and after
----------------

Flow figures at the slow corner for setup and the fast corner for hold, with
extracted parasitics, built with ``make`` at 8 threads, for the first layout
of the reduced RTL (``e968c02``) and the final one (``5c49c00``, with the
strap and padding fixes above). Sign-off figures are from the whole runs of
``2821877`` and ``5c49c00``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``2e1b9e7``
     - ``e968c02``
     - ``5c49c00``
   * - ``hash_lane``, synthesized cells
     - 34,296
     - 29,828
     - 29,828
   * - ``hash_lane``, placed and routed cells
     - 43,254
     - 40,087
     - 39,623
   * - ``hash_lane``, die (um)
     - 175.770 x 119.880
     - 171.018 x 117.990
     - 171.018 x 117.990
   * - ``hash_lane``, flow setup and hold (ps)
     - +15.6, +10.8
     - +1.7, +11.2
     - +16.0, +8.7
   * - ``hash_lane``, sign-off setup, hold and VDD drop
     - +22.3 ps, +9.3 ps, 0.53%
     - +3.8 ps, +10.6 ps, 1.18% (fail)
     - +16.4 ps, +9.0 ps, 0.63%
   * - ``dedup_top``, synthesized cells
     - 24,289
     - 19,744
     - 19,744
   * - ``dedup_top``, placed and routed cells
     - 46,425
     - 41,705
     - 40,783
   * - ``dedup_top``, die (um)
     - 505.328 x 251.640
     - 495.824 x 247.860
     - 495.824 x 247.860
   * - ``dedup_top``, sign-off setup, hold and VDD drop
     - +47.4 ps, +9.1 ps, 1.93%
     - not run whole
     - +42.1 ps, +12.4 ps, 1.77%
   * - flat setup and hold at FF (ps)
     - +20.0, +9.3
     - not run
     - +28.7, +5.9
   * - ``chunker``, placed and routed cells
     - 12,554
     - 12,554
     - 12,631
   * - placed total
     - 231,995
     - 214,607
     - 211,906

The placed total is 8.7% lower and still about 1.8 times the specification's
118,000. Of the lane's 39,623 cells, 3,918 are hold buffers and 4,765 setup
buffers; of the top's 40,783, 10,946 are slew and load buffers on the long
buses to the lanes and 4,920 setup buffers. The chunker's RTL did not
change; its 77 more cells come from the new strap cut at its SRAMs.

Sign-off
--------

Whole ``signoff run -j 8 --record`` of each level on the layouts of
``5c49c00`` (with the testbench of ``585b516``): SIGNOFF PASS at every level,
26, 26 and 28 checks, ``lock`` not applicable in that second checkout. The
first whole run, on the layouts of ``e968c02``, failed the lane's ``ir`` and
``record`` checks as above, and stopped there.

A mutant survived that inverted the owner bit of the lane queue's slot 4:
the engine whose last descriptor sat there sent its store early. The
backpressure run now holds a context's only queued descriptor in that slot
while the context's next page waits in another lane (commit ``585b516``). A
copy of the queue with that bit inverted then failed the run with descriptor
mismatches, and the lane's mutant score rose from 90% to 93%. The other
survivors are listed with their reasons in the levels' verify settings.
