signoff-whole-4: the closing run from a clean checkout
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record LAYOUT_RUN=route-bands`` in a
fresh clone of commit 02d097e with an empty ``build/``, in about 85 minutes:
synthesis and the layout to the filled GDS (12 minutes), the pinout, the
hand-off views and a power and drop run ahead of the whole run, the whole
sign-off run in the three modes at the slow, typical and fast corners
(52 minutes), then the project's checks of the final layout and
``make handoff``.
The layout is the same as route-bands: the DEF of every stage from placement
to the final one has the same content.
``make signoff`` exited 0.
The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN blanes_corr (not signed off): 28 passed; open: mutants,
   routing, electrical; not applicable: frozen, levels, record
   figures: bench_pass_cycles=542 synth_cells=68400 die_area_um2=6.1306e+06
   core_area_um2=3.0587e+06 cell_area_um2=1.2185e+06 wire_length_um=5.0765e+06
   power_mw=72.432 period_ns=7.519 setup_slack_ns=0.16041
   hold_slack_ns=0.07253

Passed: power, ir, lock, rebuilt, design, size, placement, bench (15 of 15),
structure, grid, antenna, coverage (99.79% of lines, 98.70% of branches),
parasitics, slack (63 of 63), corners, crossings (14 of 14), equiv, macros,
constrained (26 of 26), clocks, exceptions, sdc, gatesim (20 of 20), rtl,
lvs (24 of 24), drc (3 of 3, density included), goals (die area
6,130,576 um2 at most 6,130,576) and faults (8 of 8).
``record`` had nothing to compare, since the run wrote the figures.

.. list-table:: Worst slack by mode at each corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, bist
     - +0.160
     - +2.369
     - +3.173
     - +0.282
     - +0.175
     - +0.078
   * - shift
     - +2.660
     - +4.869
     - +5.995
     - +0.282
     - +0.175
     - +0.073

The open items, each covered by a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
   * - mutants
     - ``fail all: 46.667 % (at least 85), 14 of 30 caught (8 others proved
       equivalent)``, ``fail control: 40 % (at least 70), 8 of 20 caught
       (1 others proved equivalent)``
   * - routing
     - ``fail top_layer: 35 nets above Metal5: bist_done on TopMetal2 at
       1984.000 105.000 um, bist_en on TopMetal2 at 1410.000 105.000 um ...``
   * - electrical
     - ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       pad_e_spi_miso/pad 1.025e+04 fF (at most 1e+04)``, in 9 mode and corner
       items

The project's checks that ``make signoff`` ran after the command, on the same
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-top-layer``
     - PASS: no signal or clock wire, via or port above Metal5 but the 35
       bond pad pins
   * - ``make reset-x`` on the RTL and the final netlist
     - 124,260 passed, 0 failed, each
   * - ``make copy-count``
     - PASS: 6 triplicated units, copies equal
   * - ``make copy-distance-final``
     - PASS: every same-bit pair of 6,615 registers at least 11.34 um apart,
       no scan enable net shared by two copies
   * - ``make upset``
     - 2,094 passed, 0 failed; both two-copy variants fail as they must
   * - ``make handoff``
     - views built, loaded and checked; IR and EM, scan and BIST reports
       (run handoff-3)
   * - ``make power-corners``
     - 59.45 mW at slow and 89.34 mW at fast
   * - ``make miso-pad``
     - PASS: 24 arcs simulated, 30 ``spi_miso`` paths within their required
       time; +0.162 ns on the enable path at slow with the table plus the
       simulated increase to 10.25 pF

Compared with signoff-whole-2 (route-l3-2): setup slack +0.162 to +0.160 ns,
hold slack +0.051 to +0.073 ns, power 74.3 to 72.4 mW, wire length 4,974,694
to 5,076,537 um, and the copy distance, faults and rebuilt checks now pass.
