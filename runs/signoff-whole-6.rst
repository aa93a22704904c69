signoff-whole-6: the closing run of release 1.1
===============================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-6`` in
a fresh clone of commit ``e196aab`` with an empty ``build/``, beside the
specification's lock, in about 100 minutes: the layout to the filled GDS
(10 minutes), the pinout, the hand-off views, a timing run for them and a
power and drop run ahead of the whole run, the whole sign-off run in the three
modes at the three corners (44 minutes), then the project's checks of the
final layout and ``make handoff``.
The layout equals, DEF for DEF at every stage, the one built in the working
tree at commit ``cdcc563``.
The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN blanes_corr (not signed off): 28 passed; open: mutants, routing, electrical;
   not applicable: frozen, levels, record
   figures: bench_pass_cycles=542 synth_cells=68400 die_area_um2=6.1306e+06 core_area_um2=3.0587e+06
   cell_area_um2=1.2822e+06 wire_length_um=5.8844e+06 power_mw=75.944 period_ns=7.519
   setup_slack_ns=0.076033 hold_slack_ns=0.054391

Passed: power, ir, rebuilt, lock, design, size, placement, bench (15 of 15),
structure, grid, antenna, coverage, parasitics, slack (63 of 63), corners,
crossings (14 of 14), equiv, macros, constrained, clocks, exceptions, sdc,
gatesim (20 of 20), rtl, lvs (24 of 24), drc (3 of 3, density included),
goals and faults (15 of 15).
The open items are those of release 1.0, each under its row of
``signoff/pending``: mutants (14 of 30 and 8 of 20 caught), routing
``top_layer`` (``35 nets above Metal5: bist_done on TopMetal2 at 1984.000
105.000 um ...``) and electrical (``pad_e_spi_miso/pad 1.025e+04 fF (at most
1e+04)`` in nine mode and corner items).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-bands, signoff-whole-4
     - signoff-whole-6
   * - Routed wire
     - 5,076,537 um
     - 5,884,438 um (+15.9%)
   * - Power at typical (slow, fast)
     - 72.43 mW (59.45, 89.34)
     - 75.94 mW (62.44, 93.37)
   * - Clock power at typical
     - 17.31 mW
     - 20.60 mW
   * - Clock buffers and inverters (area)
     - 1,359 (22,834 um2)
     - 1,701 (26,701 um2)
   * - Setup, func and bist: slow, typical, fast
     - +0.160, +2.369, +3.173 ns
     - +0.076, +2.375, +3.290 ns
   * - Setup, shift: slow, typical, fast
     - +2.660, +4.869, +5.995 ns
     - +2.670, +4.875, +5.999 ns
   * - Hold, func and bist: slow, typical, fast
     - +0.282, +0.175, +0.078 ns
     - +0.290, +0.147, +0.054 ns
   * - Hold, shift: slow, typical, fast
     - +0.282, +0.175, +0.073 ns
     - +0.290, +0.147, +0.054 ns
   * - Clock slew at typical, port skew
     - not recorded
     - 72.4 ps, 0.150 ns
   * - Region density: lane 0, 1, 2, shared, SPI
     - no regions
     - 60.9, 60.2, 57.7, 59.3, 40.5%
   * - Lane containment (cell area in its region), registers
     - no regions (lanes outside their columns)
     - 99.2, 99.5, 99.1%; every register inside
   * - Copy distance, registers measured
     - 11.34 um over 6,615
     - 11.34 um over 6,699 (84 spare flops)
   * - Copy trees: roots, tree cells, closest other copy
     - leaf level of scan enable only
     - 102, 3,481, 11.34 um
   * - Copy skew at slow: median, worst
     - not measured
     - 82.3 ps, 213.6 ps
   * - Spares: groups, flop triples, area, farthest cell
     - none
     - 140, 28, 37,290 um2 (3.00%), 96.65 um
   * - Utilization (cells and macros, spares apart)
     - 55.6%
     - 57.7% (59.0% with spares)
   * - Static drop at 1.25 x power, VDD and VSS
     - 0.555%, 0.558%
     - 0.609%, 0.610%
   * - Supply EM, worst against 70% of the LEF limit
     - 0.439
     - 0.475
   * - DRC, LVS
     - clean, 24 of 24
     - clean, 24 of 24

The routed wire grew 15.9%: each lane's cells stand in a region about 384 um
wide beside its macros and 1,270 um tall, the shared logic across a band
1,085 um wide, and the SPI slave by its pads, 700 um from the host access
logic (route-regions gives the wire by the regions that a net joins).
The power grew 3.51 mW, of which 3.29 mW is the clock's: the copy trees
(roots for every copy of a unit and place, and tree buffers held in their
copies' bands, 342 more clock buffers) and the 84 spare flip-flops on the
clocks.
Setup at slow fell from +0.160 to +0.076 ns; the ECO stage repairs setup to
0.15 ns on its own extraction, which read this layout at +0.156 ns after the
stage (eco-1).

Project checks after the run
----------------------------

``make signoff`` exited 0; every check after the run passed.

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
     - slow: worst 213.6 ps, median 82.3 ps; fast: worst 94.9 ps, median
       33.3 ps; hold at the copies' inputs +0.173 ns
   * - ``spares-final``
     - 140 groups, 28 triples, 37,290 um2 (3.00%), farthest cell 96.65 um,
       farthest row site 97.33 um
   * - ``handoff``
     - every view loaded; views against sign-off 0.0 ps in every mode and
       corner; drop at 1.25 x power 0.609% (VDD) and 0.610% (VSS), worst EM
       ratio 0.475 (a Metal5 strap), core pads at most 16.5 mA (VDD) and
       18.1 mA (VSS) at 1.25 x; BIST 2,571 cycles (19.33 us) with the stuck
       bit named; scan shift 24,614 passed
   * - ``power-corners``
     - 62.44 mW at slow, 93.37 mW at fast
   * - ``miso-pad``
     - 24 arcs simulated; ``spi_miso`` keeps +0.172 ns on its enable at slow
       with the Liberty table at 10 pF plus the simulated increase to
       10.25 pF (+0.170 ns from Liberty alone)

The manifest names the layout (``build/flow/7_final.gds``, sha256
``f09cb0417a8d32c1``), the run and commit ``e196aab``, and says ``with
uncommitted changes``: the run had just written ``runs/signoff.csv`` in the
clone.
