handoff-2: hand-off views of route-l3-2
=======================================

``make handoff THREADS=3 LAYOUT_RUN=route-l3-2 LAYOUT_COMMIT=76d2f34`` with
the scripts of commit 772647e, on the layout of route-l3-2 and the ir folder of the last
whole sign-off run on it (signoff-whole-2). The first build took 2 min 54 s,
and a rebuild with every view current takes under a minute, most of it in the
three loading sessions.

The hand-off of signoff-whole-2 wrote one SPEF at nominal RC, timed all three
Liberty models on it, copied a netlist that the SPEF did not match (no bond
pads, no antenna diodes) and checked the views' text only. This run writes
the SPEF at each extraction corner, times each model on its own corner's
SPEF, keeps the bond pads and antenna diodes in the routed netlist, adds the
scan-inserted netlist, and loads every view in fresh sessions as chip
integration does.

Views and reports
-----------------

``build/handoff/manifest.txt`` names every file with its checksum, corner or
mode and source:

::

   layout: build/flow/7_final.gds, sha256 375e5a51992dce5a
   layout run: route-l3-2
   layout commit: 76d2f34
   hand-off scripts at commit: 772647e

It lists the GDS, the final and the scan-inserted netlists, the LEF, Liberty
at the slow, typical and fast corners (each written in a session with that
corner alone), SPEF at max, nominal and min RC, SDC for ``func``, ``shift``
and ``bist``, the bond pad's view, the pinout, the IR and EM report, the
chain file and scan report, the two BIST logs and the three loading logs.

Loading
-------

Three fresh sessions of the layout tool read the views. The first reads the
die's LEF and the three models beside the kit's and links a netlist of one
die, the second links the routed netlist, reads the three SPEF and three SDC
files and defines the nine scenes, and the third links the scan-inserted
netlist with the ``shift`` constraints. ``scripts/check_handoff.py`` fails on
any error and on any message of a missing cell, pin or net in their logs.

::

   load abstract: 39 lines, 0 faults, 3 warnings of other kinds
   load netlist: 70 lines, 0 faults, 17 warnings of other kinds
   load scan: 25 lines, 0 faults, 3 warnings of other kinds
   Found 0 unannotated drivers.
   hand-off views complete

The other warnings are the kit's LEF files (no ``END LIBRARY``, a bond pad pin
without direction), the three corners' libraries holding the same cells, the
bond pad's Liberty without thresholds, and commands that name no scene.
``check_setup`` notes ``rst_n`` without an input delay (it has a
``set_max_delay``), the four chains' first ``SCD`` pins unconstrained in
``func`` and ``bist`` (``scan_in`` is a false path there), and ``samp_clk`` and
``spi_sck`` without an input delay in ``shift``, where they are unused.

The session reads the worst slacks of the nine scenes as +0.115 ns setup and
+0.045 ns hold, against +0.162 and +0.051 ns at sign-off. The setup figure is
``spi_miso`` against its 22.5 ns output budget in ``func`` at the slow
corner, and the hold figure ``sample_ram0``'s ``A_DIN[18]`` at the fast
corner. They come from the layout tool's own timer on the hand-off views and
are not sign-off figures.

.. list-table:: ``spi_miso`` clock-to-output at 10 pF in the models (ns)
   :header-rows: 1

   * - Model
     - signoff-whole-2 (nominal SPEF)
     - handoff-2 (the corner's SPEF)
   * - slow
     - 8.147
     - 8.309
   * - typical
     - 5.036
     - 5.028
   * - fast
     - 3.429
     - 3.353

IR and EM
---------

``make ir-em`` checks that the whole run solved this layout (its report's
checksum of ``7_final.def``) and writes ``blanes_corr_ir_em.rpt``:

::

   VDD: worst drop 7.00 mV, 0.583% of 1.2 V (the run's supply), at FILLER_109_1054/VDD at (869.2800, 774.9000)
   VSS: worst drop 6.88 mV, 0.573% of 1.2 V (the run's supply), at FILLER_201_2152/VSS at (1396.3200, 1126.4400)
     VDD all pads         75.76 (the rail's 75.73)
     VSS all pads         75.77 (the rail's 75.73)
     worst strap ratio 0.453 (1.268 mA against 2.800 mA) on Metal5 at VDD Metal5 (356.24, 1211.49) to (392.88, 1211.49), 2 um wide
     worst via   ratio 0.319 (2.232 mA against 7.000 mA) on TopVia2 at VDD TopVia2EWNS at (1203.38, 322.50), 1 cuts
     worst pad   ratio 0.107 (4.492 mA against 42.000 mA) on TopMetal1 at VSS TopMetal1 (947.28, 2133.02) to (952.00, 2138.52), 4 um wide
   PASS

The pad currents at 1.25 times the workload's power run from 9.0 to 17.3 mA
(the south ``VSS`` pad), and each rail's six pads add up to its current.

BIST
----

``make bist-netlist`` on ``build/flow/7_final.v``:

::

   bist_done 2571 core cycles after the release of rst_n
   FIGURE bist_cycles 2571
   FIGURE bist_time_us 19.33
   macro lane 1 state macro (lane_slice[1].u_lane.state_ram.u_macro): FAIL
   5 passed, 0 failed

The clean run names all eight macros as passing. The stuck run holds data bit
37 of lane 1's state macro at 0, reads BIST register ``0x43`` and names that
macro alone.

Scan
----

``make scan-shift`` on the final netlist, and ``blanes_corr_scan.rpt``:

::

   shift clock: core_clk from the core_clk pad, 50 ns (20 MHz), on the core, sample and SPI trees
   test setup held by the tester: test_mode 1, scan_en 1, bist_en 0, spi_cs_n 0, rst_n 1
   chain  scan in      scan out      flops  lockups  trees
       0  scan_in[0]   scan_out[0]    2050        2  core > sample > core
       1  scan_in[1]   scan_out[1]    2050        0  core
       2  scan_in[2]   scan_out[2]    2049        0  core
       3  scan_in[3]   scan_out[3]    2049        2  core > SPI > core
     24614 passed, 0 failed

Power by corner
---------------

``make power-corners`` runs the sign-off power check alone from a copy of
the configuration with its ``[power]`` corner changed, on the same final
netlist, parasitics and workload (5.5 and 6.2 minutes):

.. list-table:: Power of the peak workload (mW)
   :header-rows: 1

   * - Corner
     - Total
     - Clock
     - Macros
     - Pads
     - Run
   * - slow_1p08V_125C
     - 60.7
     - 15.6
     - 1.7
     - 1.3
     - handoff-2
   * - typ_1p20V_25C
     - 74.3
     - 19.3
     - 1.9
     - 1.6
     - signoff-whole-2
   * - fast_1p32V_m40C
     - 91.3
     - 23.6
     - 3.4
     - 1.9
     - handoff-2

Pinout and faults
-----------------

``doc/pinout.rst`` is built from the final DEF and ``constraints/mission.sdc``
and equals ``build/handoff/pinout.rst``. ``signoff run
signoff/blanes_corr.toml --only rebuilt,faults --out
build/signoff/handoff_faults``:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 95 s
           pass pinout_swapped_pads: the command exited with 2 and printed 'pinout: doc/pinout.rst differs from the table built from build/flow/7_final.def'
           pass handoff_spef_net: the command exited with 2 and printed 'FAIL load_netlist.log:'

Not run
-------

- No DRC or LVS of ``blanes_corr.gds``, which is byte for byte the GDS that
  signoff-whole-2 judged.
- No equivalence run on ``blanes_corr.v``. Its cells equal those of
  ``7_final.v``, which sign-off proved, apart from the bond pads and antenna
  diodes.
- The scan-inserted netlist is linked and constrained but not simulated, and
  no test patterns were generated.
- BIST was run with one stuck bit in one macro.
- The LEF was compared with the DEF's pins and keep-out, not with the GDS.
- The drop and electromigration analysis was not repeated at the fast
  corner's power (91.3 mW), which lies just under 1.25 times the typical
  figure.
- The layout of route-l3-2 does not hold the 10 um copy separation, and a
  new layout replaces it, so every figure here must be rebuilt from it.
