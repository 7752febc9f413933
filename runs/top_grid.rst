Top power grid and the scan_en tree
===================================

The top's whole sign-off run at commit ``e35cc4e`` missed the static IR drop
(3.10% on VDD against 2%) and setup in scan mode on ``scan_en`` (-45.3 ps).
This record covers the runs that found the causes and chose the changes.

Where the drop came from
------------------------

Sign-off's drop solver was run again, outside sign-off, on the layout of
that sign-off run (its own script, database and powers), once as it stands
and once for each of M6, M7, M8 and M9 with its sheet resistance set to
0.001 ohm, and its network was written out as a netlist:

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - VDD drop
   * - none
     - 3.10%
   * - M6 (the partitions' supply pins)
     - 0.33%
   * - M7
     - 2.97%
   * - M8
     - 1.33%
   * - M9
     - 3.03%

The netlist shows why M6 matters so much. The solver joins a partition's
supply to one node, and that node to the middle of each of the partition's
M6 pins, so a lane's whole 77 mA enters its 22 VDD pins on one line through
the lane's middle. From there it runs sideways along 0.288 um pins (1.32 ohm
a micron) and climbs through the top's M7 and vias to M8 before it can reach
a bump column of its net, which was up to 50 um away with the columns
alternating VDD and VSS.

Variants
--------

Each variant re-ran the top's floorplan and grid stages on a copy of the flow,
with the partitions' abstracts edited for the pin variants, and then the same
solver script with sign-off's powers (the partitions' and SRAMs'; the top's
own cells are not placed at that stage, and they moved the figure by 0.01
points on the routed layout).

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - as built (M6 pins 0.288 um on 5.4 um, bump columns alternating)
     - 3.09%
     - 2.86%
   * - bumps in a checkerboard
     - 2.60%
     - 2.37%
   * - M6 pins 0.544 um
     - 2.31%
     - 2.27%
   * - both
     - 1.89%
     - 1.84%
   * - both, pins also on a 2.7 um pitch
     - 1.39%
     - 1.44%
   * - checkerboard with four straps a column, pins 0.544 um on 3.6 um
     - 1.64%
     - 1.40%
   * - the same, pins on 5.4 um
     - 1.94%
     - 1.63%
   * - the same, top M7 over the partitions on 2.7 um
     - 1.67%
     - 1.48%
   * - pins on 3.6 um and top M7 on 2.7 um
     - 1.45%
     - 1.28%

Two findings came on the way. In the checkerboard the grid generator laid
only one VSS strap in each column: straps of separate stripe commands within
a few microns of an earlier strap were dropped without a message (the middle
of the three M9 straps of the earlier grid was missing for the same reason).
One command with the nets listed in order (VSS, VDD, VDD, VSS) lays all four.
And M6 allows no wider wire than 0.544 um.

The lane was laid out once with its M6 pins on a 3.6 um pitch: M6 use on
global routes rose to 56% and setup to -77.6 ps, past the floor for detailed
routing. With 0.544 um pins on the 5.4 um pitch the lane reached +7.9 ps on
global routes and +21.2 ps routed.

Chosen: bumps in a checkerboard with four M9 straps a column, partition M6
pins 0.544 um on 5.4 um, top M7 over the partitions on 2.7 um (estimate
1.67% and 1.48%).

The scan_en tree
----------------

The paths from ``scan_en`` in scan mode on the final layouts of ``e35cc4e``
were a chain of 14 buffers in the lane (1.47 ns) and of 33 at the top
(1.91 ns to ``u_ingest.pin_tid[0]``), each buffer driving the next and a few
flops. Timing-driven placement and repair had buffered the net while the
func constraints held it at 0, so nothing timed it. The flow now keeps
placement off the net and builds a balanced tree itself
(``flow/fanout_tree.tcl``). A first version without do-not-touch was folded
back into chains at the top by the repair of long wires (27 stages); with
the tree's nets marked do-not-touch and stronger buffers towards the root,
the top's tree took 595 to 660 ps from the pin on the placed layout, and
the chunker's 232 ps on its final layout.

The tree stage on global routes
-------------------------------

With the balanced ``scan_en`` tree in place, the top's routing stage stopped
at -109.6 ps on global routes (floor -80 ps). Its log showed why: hold repair
on global routes added 4,182 buffers, most on the ingest inputs, which setup
repair had closed on the placement estimate. The tree's mean latency read
543 ps on that estimate and 608 ps on global routes. Three runs on copies
of the flow, each from the same placement, to global routes:

.. list-table::
   :header-rows: 1

   * - variant
     - mean latency, tree stage (ps)
     - on global routes (ps)
     - setup, hold on global routes (ps)
   * - tree with do-not-touch (as committed then)
     - 543.0
     - 607.8
     - -115.6, -56.8
   * - tree without do-not-touch
     - 458.9
     - 521.3
     - -97.4, -49.3
   * - no tree (repair buffers ``scan_en``)
     - 524.9
     - 529.4
     - -43.2, -17.4

Leaving out hold repair on global routes took the routing stage to -41.2 ps
with hold at -50.7 ps. Repairing in the tree stage on global routes instead
took the routing stage to -1.5 ps and +0.9 ps, which is what the flow now
does at the top (``repair_on_global_routes``). In the committed flow the tree
stage read 503 ps on the estimate and 660 ps on global routes, repaired
there (hold buffers take the top to 56,690 cells), and the routing stage
then read +24.3 ps and +10.5 ps.

The lane's input flops
----------------------

The lane's first sign-off on 0.544 um M6 pins failed setup by 11.9 ps on
``mark_offset[3]`` to ``mark_offset_q[3]``: the flop stood 16 fF of wire from
its pin, and sign-off's extraction of that port net gave 13 ps more than the
flow's. With the 355 flops fed from west-edge inputs fenced into a 6 um
strip at the pins, the lane passed its whole run with setup at +1.8 ps.

Result
------

On the final layouts sign-off read the top's drop at 1.92% on VDD and 1.69%
on VSS, against the grid-stage estimate of 1.67% and 1.48%: the top's own
cells and the routed partitions add to it, and the worst point is still the
middle of ``u_lane3``. Setup in scan mode passes with +1,179 ps. Every level
then passed its whole run (``runs/signoff_pass.rst``). The margin under the
2% limit is thin; the estimates above say that M6 pins on a 3.6 um pitch in
the partitions would gain about 0.2 points, at the cost of the lane's
routing.
