signoff-whole-12: release 1.4's closing run
===========================================

Release 1.4 is the three-lane part laid out again from the RTL with the
scrubber mend, the SPI side's reset release timed against ``spi_sck`` and a
buffer after the ``bist_en`` and ``test_mode`` pads. Its closing run was made
at commit ``2d3aa06``.

Pad buffer
----------

On the layout of run layout-14-1 the ``bist_en`` input pad drove 2.3 mm of
wire to its synchronizer's first stage at a slew of 1.222 ns at slow, against
the pad's 1.2 ns output limit, and electrical failed in ``func``, ``shift``
and ``bist``. ``bist_en`` and ``test_mode`` are held by case analysis in the
flow's constraints, so the flow's timer gives their pad nets no slew and
repair never buffers them (with the case lifted, the flow's extraction read
1.18 ns on the same net). Placement now puts an ``sg13g2_buf_8`` beside
each of the two pads, which takes the wire.

In the working tree, ``make final THREADS=8`` at ``2d3aa06`` took 4 min 5 s,
and ``signoff run --only
slack,crossings,electrical,constrained,exceptions,sdc,clocks`` (check-15)
passed slack (+0.164 ns setup, +0.059 ns hold), crossings 15 of 15 and the
constraint checks, with electrical open only on the nine ``spi_miso`` items
of the pending row.

Build and run
-------------

In a fresh clone of ``2d3aa06`` beside the project's lock, with ``build/``
linked to an empty folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record
LAYOUT_RUN=signoff-whole-12`` ran from 17:29 to 18:30 (60 min 44 s): the whole
flow from the RTL, the hand-off views, the slack and drop pre-runs, the whole
sign-off run and every final check. The final layout equals the working
tree's::

   5d7d572617eb9884  build/flow/7_final.def
   db57db516941ca42  build/flow/7_final.v

A first attempt in a clone outside the project's folder ran without the lock
(``lock`` not applicable) and was stopped during DRC; it gave no verdict.

A later dry run (``make -n signoff``) in the same clone, meant only to list
the steps, ran the whole sign-off run again at commit ``70c3550``, since make
runs the lines that call make, and overwrote this run's sign-off folder. Its
faults check failed 0 of 19 because the dry-run flag reached the faults'
commands, which then printed their steps and built nothing. That run is not
counted. The verdict below and the figures are this run's, from its log; the
hand-off files of this run were kept.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  bench        17 of 17 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         11 of 11 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 130 s
   OPEN  electrical   19 of 28 items passed, 133 s
   PASS  corners      15 of 15 items passed, 138 s
   PASS  slack        63 of 63 items passed, 139 s
   PASS  crossings    15 of 15 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  macros       17 of 17 items passed, 177 s
   PASS  clocks       27 of 27 items passed, 267 s
   PASS  constrained  26 of 26 items passed, 267 s
   PASS  sdc          31 of 31 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 344 s
   PASS  power        5 of 5 items passed, 459 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 585 s
   OPEN  routing      5 of 6 items passed, 638 s
   OPEN  mutants      0 of 2 items passed, 846 s
   PASS  lvs          24 of 24 items passed, 1551 s
   PASS  drc          3 of 3 items passed, 1690 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 330 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN blanes_corr (not signed off): 28 passed; open: mutants, routing, electrical; not applicable: frozen, levels, record

The three open checks are the items open since release 1.0, under their
pending rows: ``electrical`` (``spi_miso``'s pad pin at 10.25 pF, nine items),
``routing`` (``top_layer``, the 35 bond pad pins on TopMetal2, a 'tool:' row)
and ``mutants`` (a 'tool:' row). Both 'tool:' rows were tried again by this
run and still fail. On the mended RTL the mutants check catches 14 of 30 and
8 of 20, as on release 1.3's, with the same eight survivors outside the
copies (9, 30, 92, 95, 97, 104, 107, 110); the scrubber's survivors 9, 97 and
104 now sit at lines 230, 200 and 220 of its source. ``frozen`` has nothing
to judge, since this layout is not a metal-only change, and ``faults`` plants
the 19 faults that remain without the six of the metal-only change.
``equiv`` passes, with 3,441 of 26,585 compare points resting on 20,000
random cycles, as in earlier runs.

Figures (``runs/signoff.csv``, written by the sign-off command)::

   synth_cells 68588   cell_area_um2 1.2756e+06   wire_length_um 5.9486e+06
   power_mw 77.093     setup_slack_ns 0.16362     hold_slack_ns 0.059143
   timed_endpoints 70065   exceptions 24   max_delays_ns 107.52

Final checks
------------

Every step after the run passed and ``make`` returned 0: check-top-layer,
reset-x-final, copy-count (6 triplicated units, 3 lanes, 8 macros),
copy-distance-final (11.34 um over 6,702 registers), copy-trees-final (96
roots, 3,319 buffers, none joined), copy-skew-final (slow median 61.6 ps,
worst 234.6 ps; fast 23.8 and 94.1 ps; hold at the copies' inputs
+0.059 ns), spares-final (140 groups, 28 triples, 3.01%, farthest cell
97.33 um, none in use), upset, handoff (views within 0.1 ps of sign-off,
scan shift 24,623 checks, BIST clean and stuck), equiv-handoff,
power-corners (63.38 mW slow, 94.72 mW fast), miso-pad (30 ``spi_miso``
paths within their required time) and spi-reset::

   func slow 161 23.6183 30.000 1.760-1.782 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   func fast 161 26.5310 30.000 0.732-0.739 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   bist slow 161 23.6183 30.000 1.760-1.782 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   bist fast 161 26.5310 30.000 0.732-0.739 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   SPI reset release: PASS

The lane regions of the same layout, read by ``scripts/check_floorplan.tcl``
on the working tree's final database (equal DEF checksum): every lane
register inside its region, 99.2%, 99.5% and 99.0% of each lane's cell area
inside, densities 60.5%, 60.1% and 57.4%; capture registers at most 33.9 um
from their macro pins, synchronizer stages at most 16.8 um apart; clean.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-whole-10)
     - Release 1.4 (signoff-whole-12)
   * - Setup, worst (slow)
     - +0.170 ns
     - +0.164 ns
   * - Hold, worst (fast)
     - +0.047 ns
     - +0.059 ns
   * - Cells at synthesis
     - 68,646
     - 68,588
   * - Cell area
     - 1,274,425 um2
     - 1,275,579 um2
   * - Routed wire
     - 5,936,972 um
     - 5,948,573 um
   * - Power, typical
     - 75.68 mW
     - 77.09 mW
   * - Static drop at 1.25 x, VDD and VSS
     - 0.586%, 0.601%
     - 0.594%, 0.622%
   * - Supply EM, worst against 70% of the limit
     - 0.473
     - 0.500
   * - Copy skew at slow, median and worst
     - 61.0, 194.0 ps
     - 61.6, 234.6 ps

Not run here: the four-lane part's layout with these changes, and a release
run (``--release``) of this layout.
