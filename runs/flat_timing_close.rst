Flat timing met across the levels
=================================

Flat timing (``make check-flat-timing``, every level's netlist with its own
sign-off parasitics, every mode at SS and FF) missed twice on the layouts of
``300b34b``. Both misses were on the top's ports, and both followed from
which register the port budgets count from: in the flat design that is the
register nearest the mean over every level's registers, a lane register
whose clock path shares only the root with the top's own.

We read the two paths in the flat reports and in a session of the top alone
with sign-off's constraints:

- Setup, -37.2 ps, ``u_core_reset.stage2`` to ``s_axis_tready``. The flop
  is clocked 75 ps after the top's mean, and 270 ps of logic and wire follow
  it. The top alone passed it by 17.8 ps, 46.8 ps of which came from clock
  reconvergence credit with its own reference register.
- Hold at FF, -2.3 ps, ``s_axis_tdata`` into the ingest pin flops. The top
  alone read +12.8 ps on the same path, from a reference register clocked
  10 ps later at FF.

Cause and fix
-------------

The setup path cannot carry a change. The synchronizer's second stage
rises on an edge only at the end of a reset, and ``ready``, the register
behind the same pin gate, is held low by the synchronous reset until then,
so ``s_axis_tready`` stays low. The same holds for ``desc_valid`` and for
``cfg_ack`` on ``cfg_clk``. The top's constraints now make these paths
false, with the reason beside them, and an assertion bound into the RTL
bench (``make check-assertions``) checks each handshake register at every
release. It fails on a copy of the ingest port whose ready register sets in
reset.

For hold, the ECO stage repairs the ingest inputs against a minimum input
delay 13 ps earlier than their budget (``input_hold_extra`` in the top's
settings). The first run with it showed that the ECO read its constraints
without that margin when it padded the partitions' clock pins; both
readings now go through one procedure.

Two more changes came into the same layout:

- The reset synchronizer's stages became kit flops, which the four-state
  reset check on the RTL called for (``signoff/pending`` listed it). The
  top's layout moved with the new netlist.
- On that layout the BUFx4 at the ``scan_en`` pin drove the first stage of
  the scan enable tree, two BUFx16f up to 190 um away, with 397 ps of slew
  at SS (limit 320 ps). The top's pin buffer is now a BUFx16f.

Results
-------

The partitions' layouts are those of ``84be855``, unchanged (same files,
checked by checksum).

.. list-table::
   :header-rows: 1

   * - figure
     - ``300b34b``
     - ``965e55d``
   * - flat setup, func and mbist, SS (ps)
     - -37.2
     - +11.9
   * - flat setup, scan, SS (ps)
     - +519.9
     - +546.8
   * - flat hold, SS (ps)
     - +34.6
     - +34.9
   * - flat hold, FF, every mode (ps)
     - -2.3 (TNS -24.1)
     - +11.3
   * - top alone, setup (ps)
     - +19.9
     - +11.4
   * - top alone, hold (ps)
     - +12.3
     - +12.2
   * - top cells
     - 56,885
     - 55,059

The figures for ``965e55d`` come from a sign-off run of the top with only
``parasitics``, ``slack`` and ``electrical`` (all passed) and from the flat
check on those parasitics. The top's setup margin fell by 8.5 ps, which the
ingest inputs' hold buffers cost at SS. Its whole sign-off run is recorded
in ``runs/signoff_pass.rst``.
