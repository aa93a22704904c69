signoff-whole-13: closing run of release 1.5
============================================

Commit 936df97, in a fresh clone beside the project's lock, with
``make signoff THREADS=8 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-13``:
the whole flow from the RTL, the hand-off views, the whole sign-off run with
the kit's extra rules on (``extra_rules = true``), then the project's checks
of the final layout. It took 144 minutes 46 seconds; drc alone took 5,076 s.
Final DEF sha256 begins 3c7acde40e14da4a, final GDS ae394addc72ba28c.

Verdict::

   SIGNOFF OPEN blanes_corr (not signed off): 28 passed; open: mutants, routing, electrical; not applicable: frozen, levels, record
   PASS  drc          3 of 3 items passed, 5076 s
         note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
   PASS  lvs          24 of 24 items passed, 2459 s
   PASS  faults       19 of 19 items passed, 562 s

The open items are the three of release 1.0, each with its row in
``signoff/pending``: mutants (``tool:``), routing ``top_layer``
(``tool:``) and electrical ``spi_miso`` (10.25 pF). No project check after
the run failed: check-top-layer, reset-x-final, copy-count,
copy-distance-final, copy-trees-final, copy-skew-final, spares-final, upset,
handoff, equiv-handoff, power-corners, miso-pad and spi-reset all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-whole-12)
     - Release 1.5 (signoff-whole-13)
   * - setup, every mode (slow)
     - +0.164 ns
     - +0.164 ns
   * - hold, every mode (fast)
     - +0.059 ns
     - +0.043 ns
   * - power of the workload: typical, slow, fast
     - 77.09, 63.38, 94.72 mW
     - 76.98, 63.28, 94.59 mW
   * - cell area
     - 1,275,579 um2
     - 1,277,880 um2
   * - routed wire
     - 5,948,573 um
     - 5,953,270 um
   * - static drop at 1.25 x, VDD and VSS
     - 0.594%, 0.622%
     - 0.586%, 0.621%
   * - supply EM, worst strap, via, pad connection (of 70% of the DC limit)
     - 0.500, 0.345, 0.112
     - 0.497 (a Metal1 rail), 0.379 (a TopVia2 cut of a pad strap), 0.059
   * - worst core pad current at 1.25 x
     - 18.8 mA
     - 18.4 mA (south ``VSS``)
   * - copy skew at slow: median, worst (func)
     - 61.6, 234.6 ps
     - 55.5, 214.4 ps
   * - copy separation
     - 11.34 um
     - 11.34 um
   * - scan chains
     - 2,051, 2,050, 2,050, 2,050
     - 2,051, 2,050, 2,050, 2,050
   * - BIST
     - 2,571 cycles
     - 2,571 cycles
   * - SPI reset release (spi-reset), bist slow and fast
     - +23.62, +26.53 ns
     - +24.06, +26.70 ns (func and bist alike)

Not run: the release run (``--release``) of release 1.5. At a release of
over 10,000 cells the sign-off command leaves the extra rules out, so this
whole run is the one that judges them on this layout.
