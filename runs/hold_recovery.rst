Hold buffer recovery at the top
===============================

The top's final layout of ``6a0b63b`` held 10,079 hold buffers among its
54,474 cells, and the run record *Buffers at the top* found sampled paths
through them with 66 to 276 ps of hold slack. The tree and routing stages
repair hold on global routes, whose estimates put the top's clock about
60 ps late at the fast corner (run record *Wire estimates against
extraction*), and the repair then sizes each chain for a miss that the
extracted layout does not have.

What the extracted layout showed
--------------------------------

We timed every hold buffer of that layout with sign-off's parasitics, in
all three modes at both corners. The timing ends that they reach had this
hold slack at the fast corner in func mode:

.. list-table::
   :header-rows: 1

   * - hold slack (ps)
     - timing ends
   * - 0 to 40
     - 263
   * - 40 to 80
     - 504
   * - 80 to 120
     - 828
   * - 120 to 160
     - 398
   * - 160 and more
     - 135

Most of these ends are the store capture registers, which take the lanes'
store buses, and the descriptor merge's capture registers. No mode read a
buffer's slack more than 1 ps lower than func mode, except 16 buffers in
scan mode.

The fix
-------

The ECO stage of the top now ends with a recovery step
(``flow/hold_slack.tcl``, ``flow/hold_recovery.tcl``). It times each hold
buffer on the extracted layout in func, scan and mbist mode, as sign-off
reads them, and lists the timing ends that the buffer reaches and its own
delay at each corner. Buffers are then taken out, the cheapest first, while
every end that a buffer reaches keeps 20 ps of hold slack after all the
delays taken out before it, in every mode at both corners. A first version
charged each group of buffers behind one driver against the group's own
least slack. Paths that cross two such groups were then charged twice, and
``u_desc_merge.u_beat_capture.pin_data[105]`` came out at +2.8 ps, so the
step now charges the timing ends. Buffers fed from a port through other
hold buffers stay, because the ingest inputs' budgets count from a lane's
register in flat timing. The merged nets are routed again and extracted,
and hold is repaired only then, if any end is under the ECO's 5 ps margin.

The step took out 8,058 of the 10,079 buffers. The worst hold after routing
was +7.3 ps at the fast corner, on a path that the step did not touch, so
no buffer was added back. The router left no violation. The same step on
the lane would take out only 123 of its 2,752 hold buffers, with 1,678 fed
from its ports, so it runs at the top only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout of ``6a0b63b``
     - with recovery
   * - top cells, placed and routed
     - 54,474
     - 46,425
   * - hold buffers
     - 10,079
     - 2,021
   * - flow's setup at SS, final (ps)
     - +30.5
     - +45.6
   * - flow's hold at FF, final (ps)
     - +6.8
     - +7.3
   * - sign-off setup (ps)
     - +43.0
     - +47.4
   * - sign-off hold (ps)
     - +9.1
     - +9.1
   * - flat timing setup, hold at SS, hold at FF (ps)
     - +20.0, +35.4, +9.2
     - +20.0, +35.4, +9.3

Sign-off figures come from the timing checks of ``signoff run --only`` on
the new layout and flat timing from ``make check-flat-timing`` on sign-off's
parasitics.

Not checked here: the whole sign-off run, which follows in the run record
*Sign-off pass*.
