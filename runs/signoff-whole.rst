signoff-whole: whole sign-off run on route-l3
=============================================

``signoff run signoff/blanes_corr.toml --record`` on the layout of route-l3
(configuration at commit 13feeaa, 2,574 s). It ran every check in the three
modes at the slow, typical and fast corners. The recorded figures are in
runs/signoff.csv, which that command wrote.

::

   SIGNOFF FAIL blanes_corr (not signed off): 22 passed; failed: structure,
   crossings, routing, drc, electrical, constrained; open: mutants
   figures: bench_pass_cycles=542 synth_cells=68464 cell_area_um2=1.2129e+06
   power_mw=75.821 setup_slack_ns=0.088574 hold_slack_ns=0.070835

Passed: lock, design, size, placement, bench, grid, coverage, antenna,
macros, parasitics, slack (63 of 63: setup +0.089 ns and hold +0.071 ns over
every mode and corner), corners, equiv, gatesim (20 of 20), exceptions,
clocks, sdc, power (75.8 mW), ir, rtl, lvs (24 of 24) and goals. The project's
script ``make ir-em`` on this run's files reads 0.736% of drop on VDD and
0.864% on VSS at 1.25 times the workload's power (limit 2%), and a worst
current of 0.483 of 70% of the LEF's DC limit (a VSS Metal1 rail).

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause and next step
   * - structure
     - ``fail latch: 2 latches not listed ... scan_lockup_0_0, scan_lockup_3_1``
     - the two lockup latches; now listed under ``[[allow]]`` (not yet seen
       by a whole run)
   * - crossings
     - ``u_control.u_spi_slave.shift[6] (spi_sck) to scan_out[3] (core_clk)``
     - chain 3 ends in the SPI domain; an entry now states that scan_out is
       read in shift only (not yet seen by a whole run)
   * - constrained
     - ``core_clk to samp_clk: no bound on the paths to
       u_reset_control.samp_running$_DFF_PN0_/SCD``
     - the chain crosses from the core to the sample tree through a lockup
       latch; the path is idle in ``func`` and ``bist`` but needs its own
       bound; open
   * - electrical
     - ``pad_e_spi_miso/pad 1.025e+04 fF (at most 1e+04)``
     - the board's 10 pF plus the pad's own pin lie beyond the 10 pF end of
       every tri-state pad's tables in the kit; open
   * - routing
     - ``top_layer: 35 nets above Metal5: bist_done on TopMetal2 ...``
     - the signal ports are the bond pads' pins on TopMetal2; signal wires stay
       on Metal1 to Metal5; listed as a fault of the check's reach
   * - drc
     - AFil.g, AFil.g2, GFil.g and M2Fil.h to M5Fil.h
     - density: the kit's fill script fills only the metals in time at this
       die size; an own tiled fill of Activ, GatPoly and the metals is next
   * - mutants
     - the bench did not build with the kit's pad file as a model
     - the supply pad's model is now an own empty module; the CI mutant
       run builds
