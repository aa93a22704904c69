signoff-whole-8: the closing run of release 1.2
===============================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-8`` in
a fresh clone of commit ``a536508`` with an empty ``build/``, in 98 minutes:
the layout to the filled GDS, the pinout, the hand-off views, a timing run
for them and a power and drop run, the whole sign-off run in the three modes
at the three corners, then the project's checks of the final layout and
``make handoff``.
Its clock tree and ECO logs give the same balance lines as layout F of
balance-1, and its slack the same figures.
The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN blanes_corr (not signed off): 28 passed; open: mutants, routing, electrical;
   not applicable: frozen, levels, record
   figures: bench_pass_cycles=542 synth_cells=68400 die_area_um2=6.1306e+06 core_area_um2=3.0587e+06
   cell_area_um2=1.2744e+06 wire_length_um=5.887e+06 power_mw=75.483 period_ns=7.519
   setup_slack_ns=0.17016 hold_slack_ns=0.047631

Passed: power, ir, rebuilt, lock, design, size, placement, bench (15 of 15),
structure, grid, antenna, coverage, parasitics, slack (63 of 63), corners,
crossings (14 of 14), equiv, macros, exceptions, clocks, constrained, sdc,
gatesim (20 of 20), rtl, lvs (24 of 24), drc (3 of 3, density included),
goals and faults (19 of 19).
The open items are those of release 1.0, each under its row of
``signoff/pending``: mutants (14 of 30 and 8 of 20 caught), routing
``top_layer`` (the 35 bond pad pins on TopMetal2) and electrical
(``pad_e_spi_miso/pad`` at 10.25 pF in nine mode and corner items).

Against releases 1.0 and 1.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0: route-bands, signoff-whole-4
     - 1.1: signoff-whole-6
     - 1.2: signoff-whole-8
   * - Routed wire
     - 5,076,537 um
     - 5,884,438 um
     - 5,886,973 um
   * - Power at typical (slow, fast)
     - 72.43 mW (59.45, 89.34)
     - 75.94 mW (62.44, 93.37)
     - 75.48 mW (62.08, 92.79)
   * - Clock power at typical
     - 17.31 mW
     - 20.60 mW
     - 20.34 mW
   * - Clock buffers and inverters (area)
     - 1,359 (22,834 um2)
     - 1,701 (26,701 um2)
     - 1,701 (26,087 um2)
   * - Setup, func and bist: slow, typical, fast
     - +0.160, +2.369, +3.173 ns
     - +0.076, +2.375, +3.290 ns
     - +0.170, +2.375, +3.285 ns
   * - Setup, shift: slow, typical, fast
     - +2.660, +4.869, +5.995 ns
     - +2.670, +4.875, +5.999 ns
     - +2.670, +4.875, +5.999 ns
   * - Hold, func and bist: slow, typical, fast
     - +0.282, +0.175, +0.078 ns
     - +0.290, +0.147, +0.054 ns
     - +0.243, +0.135, +0.048 ns
   * - Hold, shift: slow, typical, fast
     - +0.282, +0.175, +0.073 ns
     - +0.290, +0.147, +0.054 ns
     - +0.243, +0.135, +0.048 ns
   * - Clock slew at typical, port skew
     - not recorded
     - 72.4 ps, 0.150 ns
     - 79.3 ps, 0.194 ns
   * - Copy skew, slow: median, 90%, worst
     - not measured
     - 82.3, 163.0, 213.6 ps
     - 61.1, 114.7, 195.9 ps
   * - Copy skew, fast: median, 90%, worst
     - not measured
     - 33.3, 71.1, 94.9 ps
     - 24.8, 46.6, 79.2 ps
   * - Hold at the copies' data and scan inputs
     - not measured
     - +0.173 ns at data inputs; the chip's worst hold, +0.054 ns, at a
       copy's scan input
     - +0.048 ns, ``func`` and ``shift``
   * - Region density: lane 0, 1, 2, shared, SPI
     - no regions
     - 60.9, 60.2, 57.7, 59.3, 40.5%
     - 60.4, 59.8, 57.3, 59.2, 40.4%
   * - Lane containment (cell area in its region), registers
     - no regions
     - 99.2, 99.5, 99.1%; every register inside
     - 99.2, 99.5, 99.1%; every register inside
   * - Copy distance, registers measured
     - 11.34 um over 6,615
     - 11.34 um over 6,699
     - 11.34 um over 6,699
   * - Copy trees: roots, tree cells, closest other copy
     - leaf level of scan enable only
     - 102, 3,481, 11.34 um
     - 102, 3,481, 11.34 um
   * - Spares: groups, flop triples, area, farthest cell
     - none
     - 140, 28, 37,290 um2 (3.00%), 96.65 um
     - 140, 28, 37,290 um2 (3.01%), 96.65 um
   * - Utilization (cells and macros, spares apart)
     - 55.6%
     - 57.7% (59.0% with spares)
     - 57.4% (58.7% with spares)
   * - Static drop at 1.25 x power, VDD and VSS
     - 0.555%, 0.558%
     - 0.609%, 0.610%
     - 0.585%, 0.600%
   * - Supply EM, worst against 70% of the LEF limit
     - 0.439
     - 0.475
     - 0.471
   * - DRC, LVS
     - clean, 24 of 24
     - clean, 24 of 24
     - clean, 24 of 24

The placement up to the clock tree is that of release 1.1.
From there the clock tree cells that the balance narrowed (29 resizings in
the clock tree stage and 21 in the ECO stage), the repairs that follow them
and the antenna repair of the SRAM pins differ, so wire length, regions, copy
distance, copy trees and spares stay within rounding of 1.1.
Power fell 0.46 mW, 0.26 mW of it in the clock, with 614 um2 less clock cell
area.
Setup at slow rose from +0.076 to +0.170 ns, because the ECO stage found
+0.166 ns on its own extraction and needed no setup repair, where in 1.1 it
had repaired from +0.112 ns.
Hold at fast fell 6 ps, to +0.048 ns, on scan paths that hop from lane 1's
sequencer copies to its copy 0 lane registers, whose gated tree was slowed
by the balance.
The clock slew at typical rose from 72.4 to 79.3 ps with the narrower cells,
against the 150 ps limit, and the port skew from 0.150 to 0.194 ns, within
the clocks check.
The hold at the copies' inputs is read at their scan data pins too since
this release; in release 1.1 the chip's worst hold, +0.054 ns, already lay
at such a pin.

Project checks after the run
----------------------------

``make signoff`` ran every project check after the run, and none failed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - ``check-top-layer``
     - no signal or clock wire, via or port above Metal5 besides the 35 bond
       pad pins
   * - ``reset-x-final``, ``copy-count``, ``upset``
     - pass
   * - ``copy-distance-final``
     - 6,699 registers, every same-bit pair at least 11.34 um apart
   * - ``copy-trees-final``
     - 102 roots, 3,481 tree cells, no net or buffer below a root reaching
       another copy, closest 11.34 um
   * - ``copy-skew-final``
     - ``func`` and ``shift`` alike: slow worst 195.9 ps, median 61.1 ps;
       fast worst 79.2 ps, median 24.8 ps; hold at the copies' inputs
       +0.048 ns (``lane_slice[1].u_lane.copy[0].core/sample.q[0]``, scan
       data pin)
   * - ``spares-final``
     - 140 groups, 28 triples, 37,290 um2 (3.01%), farthest cell 96.65 um,
       farthest row site 97.33 um
   * - ``handoff``
     - views within 0.0 ps of sign-off in every mode and corner, four
       loading sessions without a fault, manifest with the GDS of the run
   * - ``equiv-handoff``
     - ``blanes_corr.v`` and ``blanes_corr_scan.v`` equal to the RTL
   * - ``power-corners``
     - 62.08 mW slow, 92.79 mW fast
   * - ``miso-pad``
     - 24 arcs simulated, 30 ``spi_miso`` paths within their required time;
       +0.172 ns on the enable path at slow

``make check-floorplan`` on the final database (run by hand after the run)
gives the region densities and containment of the table, every capture
register within 32.0 um of its macro pin and the 34 synchronizers' stages
within 16.8 um.
