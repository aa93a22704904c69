signoff-whole-5: first closing run of release 1.1 (failed)
=========================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-5`` in
a fresh clone of commit ``30d4804`` with an empty ``build/``.
The layout (placement to the filled GDS, 12 minutes) equalled the one built
in the working tree at every stage, DEF for DEF.

::

   SIGNOFF FAIL blanes_corr (not signed off): 26 passed; failed: parasitics, faults;
   open: mutants, routing, electrical; not applicable: frozen, levels, record
   figures: bench_pass_cycles=542 synth_cells=68400 die_area_um2=6.1306e+06 core_area_um2=3.0587e+06
   cell_area_um2=1.276e+06 wire_length_um=5.8871e+06 power_mw=77.382 period_ns=7.519
   setup_slack_ns=0.13959 hold_slack_ns=0.068073

Two checks failed that release 1.0 passed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Lines of the report, cause and fix
   * - parasitics
     - ``fail slow_1p08V_125C: 4 of 81833 loaded nets have no or partial
       parasitics (unrouted or open?): spare_group_110_low_3,
       spare_group_120_low_3, spare_group_84_low_3, spare_group_97_low_3``.
       Each joins three inputs of an ``a21oi``, three of an ``o21ai`` and two
       of a ``nand3`` to one tie. OpenROAD's extraction of the final DEF, as
       sign-off runs it, leaves the network of each in two parts, where LVS
       (24 of 24) and the layout tool's extraction of the same DEF find it
       whole. The spare groups now give no tie two inputs of one gate; the
       same extraction of the rebuilt layout splits no net.
   * - faults
     - ``error handoff_spef_net: the command fails without the fault``, and
       the same for ``handoff_timing``: the hand-off check failed in the
       clean copy. The views timed 12.8 ps from sign-off at func slow setup
       and 11.8 ps at typical hold, beyond the 10 ps allowed, and the
       loading sessions counted the 2,325 open outputs of the spare cells as
       drivers without parasitics. The hand-off SPEF is now extracted from
       the final DEF by the extractor that sign-off runs, and open outputs of
       spare cells are not counted.

Every other check passed, among them slack (63 of 63: setup +0.140 ns in
``func`` and ``bist`` at slow, hold +0.068 ns in ``shift`` at fast), clocks,
crossings (14 of 14), equiv, gatesim (20 of 20), lvs (24 of 24), drc (3 of
3), ir and power (77.38 mW at typical).
The open items were those of release 1.0.
The project's checks after the run passed but for the hand-off check:
top layer, reset-x, copy count, copy distance, copy trees, copy skew, spares
and the upset bench.
The figures written to ``runs/signoff.csv`` by this run were replaced by those
of signoff-whole-6.
