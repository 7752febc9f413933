Crosstalk buffers at the top
============================

The top's final netlist of the committed layouts (commit ``5c49c00``, built
with ``make`` at 8 threads) holds 40,783 placed cells. Counted by the names
that each step gives its cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic from synthesis, scan flops included
     - 19,728
   * - slew and load buffers
     - 10,946
   * - setup rebuffering
     - 4,920
   * - hold buffers
     - 2,064
   * - wire length buffers
     - 1,185
   * - ``scan_en`` tree
     - 700
   * - clock tree and delay cells
     - 587
   * - port buffers
     - 624

Where the slew and load buffers come from
-----------------------------------------

Of the slew and load buffers, 10,743 were put into 8,863 nets by one repair
in the tree stage, after the global routes. The layout tool's repair buffers
nets into and over hardened blocks, and reset nets, for sharper edges
against switching neighbours, and it counted 8,377 such nets at the top
(the message is quoted in ``tools/README.rst``). No limit of sign-off or of
the specification asks for this: sign-off times each level without
crosstalk and judges slew against Liberty's limits. Followed back through
the buffers, the largest groups sit on the 256 nets from the store bus to
the write data registers of the four context SRAMs (12.2 buffers a net) and
on the 256 nets from the load bus to the four per-lane copies at the lanes'
pins (10.1 a net).

The tool has a setting that ends these cures. It was tried at the top
alone; the partitions were not rebuilt.

Trials
------

Each trial rebuilt the top from the committed partitions and ran
``signoff run signoff/dedup_top.toml --only slack,electrical -j 4`` with
its own ``--out``, then ``scripts/checks/flat_timing.py`` on sign-off's SPEF
files of every level. The trials ran beside a release run, at 6 or 7
threads, so their placements are not those that ``make`` gives at 8.

.. list-table::
   :header-rows: 1

   * - figure
     - committed
     - A: cures off from placement
     - B: cures off from the tree stage
     - C: B, ingest inputs repaired against 40 ps early
   * - top cells
     - 40,783
     - 29,313
     - 30,556
     - 30,561
   * - cell area (um\ :sup:`2`)
     - 5,345.2
     - 4,338.9
     - 4,486.8
     - 4,487.7
   * - sign-off setup, hold (ps)
     - +42.1, +12.4
     - +18.4, +7.0
     - +13.3, +4.9
     - +3.5, +4.9
   * - flat setup at SS (ps)
     - +28.7
     - +19.1
     - +6.0
     - -3.9
   * - flat hold at FF (ps)
     - +5.9
     - -4.4
     - -6.7
     - -6.7

Trial B kept the committed placement, and so the same clock tree (mean
arrival 455.3 ps at SS and 271.9 ps at FF in the tree stage, against 455.0
and 271.7). With trial B's top the whole block would have been placed as 201,679
cells instead of 211,906. The top passed sign-off's timing in every trial,
but flat timing failed in all three, on the ingest inputs alone: hold at
the fast corner with a total of -99.5, -155.0 and -160.9 ps over the ends
reported, and in trial C setup at the slow corner too.

Why the ingest inputs
---------------------

The ingest inputs' budgets count from the mean clock arrival over every
level's registers, most of them in the lanes, whose trees are cells and
slow down about twice from FF to SS. The ingest registers sit at the west
end of the top's tree, which is mostly wire and slows less. On the
committed layouts an ingest register is clocked 63 ps before that mean at
SS and 54 ps after it at FF, so each input's delay must fall in a narrow
window: enough hold buffers at FF, not too many at SS.

A report of every ingest end from flat timing's sessions (setup at SS plus
hold at FF, for each of the 74 ends) gave these windows:

.. list-table::
   :header-rows: 1

   * - layout
     - narrowest window (ps)
     - median (ps)
     - worst setup, worst hold (ps)
   * - committed
     - 47.1
     - 55.3
     - +36.9, +5.9
   * - trial B
     - 30.2
     - 59.5
     - +6.0, -6.7
   * - trial C
     - 27.2
     - 64.6
     - -3.9, -6.7

In trial B the tree had the same cells, but on the new routes the
partitions' registers came out later against the top's mean, and the ECO
stage padded the partitions with eleven delay cells against ten (three at
``u_lane0``). The flat reference moved about 20 ps later at SS and 11 ps
at FF, the ingest registers about 16 and 15 ps, so these lost about 5 ps
of setup and 4 ps of hold against it. The hold buffers in front of them
also came out uneven: ``s_axis_tdata[7]`` carried ten buffers (206 ps at SS,
setup +6.0 ps, hold +24.8 ps), while ``s_axis_tuser`` carried four and
missed hold by 6.7 ps. The ECO repairs the ingest inputs against the top's
own mean, 30 ps earlier (``input_hold_extra``), and hold buffer recovery
leaves buffers fed from ports alone, so nothing evens them out. In trial C
the deeper hold target could not be met within the setup margin in the
ECO's own timing (worst hold -19.6 ps there), and the buffers it added went
to ends that flat timing did not need them at.

Not kept
--------

The change was not kept, and the committed layouts stand. Taking these
buffers out needs the ECO stage to repair the ingest inputs against the
flat reference at both corners (the lanes' mean latency at FF as well as
SS from their abstract stage, and the port-fed hold buffers of the tree
and routing stages taken out before the repair). That was not tried.

Later
-----

That step was taken in commit ``56ecb29``, after the scan chains had been
ordered along the clock tree, and the top now runs without these buffers:
28,968 cells, with flat hold at +10.0 ps at the fast corner (run record
*Second size reduction*).
