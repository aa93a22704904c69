stitch-ends: scan chains that start and end on core flops
=========================================================

The whole run signoff-whole failed ``constrained`` on one path and the
four-state check failed on the final netlist:

::

   core_clk to samp_clk: no bound on the paths to
   u_reset_control.samp_running$_DFF_PN0_/SCD

   make reset-x CHECK_NETLIST=build/flow/7_final.v: 85,260 passed, 39,000 failed
   (scan_out[0..2] unknown after reset in func)

Chain 0 began on the sample tree, so ``scan_in[0]``, which is timed against
``core_clk`` and false in ``func`` and ``bist``, reached a sample-domain flop
as an unbounded crossing. Chains 0 to 2 ended on lane data flops without a
reset, so ``scan_out`` was unknown until the first capture.

``flow/stitch.tcl`` (commit 6d8a98f) now puts sixteen core flops ahead of the
sample tree, and ends each chain on the nearest core flop with a reset, never a
synchronizer's first stage. The chains keep their lengths (2,050, 2,050,
2,049, 2,049) and now have four lockup latches.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``signoff --only structure,crossings,constrained`` on the routed layout
     - constrained 26 of 27, crossings 13 of 14
     - 7 of 7, 14 of 14, 27 of 27 (only the stale pending row failed)
   * - ``make reset-x`` on the final netlist
     - 39,000 failed
     - 124,260 passed, 0 failed
   * - ``make scan-shift`` on the final netlist
     - passes
     - passes

The layout of this run had the power grid of route-l3; the pad straps of
pad-straps came after it.
