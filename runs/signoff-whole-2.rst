signoff-whole-2: whole sign-off run on route-l3-2
=================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the layout of route-l3-2
(RTL of commit f5e0774, flow and configuration of commit 76d2f34): the
whole sign-off run in the three modes at the slow, typical and fast corners
(about 40 minutes), then the project's checks of the final layout and the
hand-off views. The recorded figures are in runs/signoff.csv, which the
command wrote.

::

   SIGNOFF FAIL blanes_corr (not signed off): 25 passed; failed: drc; open:
   mutants, routing, electrical; not applicable: frozen, rebuilt, levels,
   faults, record
   figures: bench_pass_cycles=542 synth_cells=68400 cell_area_um2=1.2212e+06
   power_mw=74.301 setup_slack_ns=0.16233 hold_slack_ns=0.051217

Passed: lock, design, size, placement, bench (15 of 15), structure, grid,
antenna, parasitics, coverage, slack (63 of 63), crossings (14 of 14),
corners, equiv, macros, exceptions, clocks, constrained (26 of 26), sdc,
gatesim (20 of 20), power (74.3 mW), rtl, ir, lvs (24 of 24) and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause and next step
   * - drc
     - ``fail pending/rule/*: nothing fails under the pending row
       blanes_corr:drc:rule/*: remove the row``
     - every rule of the kit's deck passes with the tiled fill, density
       included (the extra rules are not run above 10,000 cells); the stale
       row is removed
   * - routing
     - ``top_layer: 35 nets above Metal5: bist_done on TopMetal2 ...``
     - the bond pads' pins; 'tool:' row kept
   * - electrical
     - ``capacitance/func/slow_1p08V_125C: worst pad_e_spi_miso/pad
       1.025e+04 fF (at most 1e+04)``, in 9 mode and corner items
     - the board's 10 pF and the pad's own pin beyond the 10 pF end of every
       tri-state pad table in the kit; row kept
   * - mutants
     - ``14 of 30 caught (8 others proved equivalent)``, ``8 of 20 caught``
     - see mutants-2; 'tool:' row kept

The checks that ``make signoff`` runs after the command, on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make ir-em`` (1.25 times the workload's power)
     - PASS: drop 0.583% VDD and 0.573% VSS, worst EM ratio 0.453
   * - ``make reset-x`` on the RTL and the final netlist
     - 124,260 passed, 0 failed, each
   * - ``make scan-shift`` on the final netlist
     - 24,614 passed, 0 failed
   * - ``make bist-netlist`` on the final netlist
     - clean macros pass, the stuck-bit macro fails and is named
   * - ``make copy-count``
     - 6 triplicated units, copies equal
   * - ``make upset``
     - 2,094 passed, 0 failed; both two-copy variants fail as they must
   * - ``make handoff``
     - views complete; ``spi_miso`` clock-to-output at 10 pF 8.147, 5.036
       and 3.429 ns at slow, typical and fast

Compared with signoff-whole: structure, crossings and constrained now pass
(stitch-ends), drop and EM fell (pad-straps), and DRC density passes (fill).
Setup slack rose from +0.089 to +0.162 ns and hold slack fell from +0.071 to
+0.051 ns, still above zero with the 50 ps uncertainty counted.

A second whole run, ``make signoff THREADS=8`` at commit 969d888 with the stale
row removed (45 minutes), confirmed the verdict on the same layout:

::

   SIGNOFF OPEN blanes_corr (not signed off): 27 passed; open: mutants,
   routing, electrical; not applicable: frozen, rebuilt, levels, faults

drc now passes, and record compares the 17 figures with runs/signoff.csv and
passes. Every project check after it passed again, and ``make signoff`` exited
0.
