figures-15: release 1.5's layout rebuilt for the figures of its documents
=========================================================================

The closing run of release 1.5 (signoff-whole-13) records its verdict and
main figures, but its reports and the logs of its flow were not in this
checkout. This run rebuilt the same layout and ran the checks that give the
figures of the README's targets, the integration notes and the four-lane
comparison that the closing run's record does not give.

What was run
------------

At commit ``b534ff8`` (release 1.5's RTL, constraints, flow and sign-off
configuration; the commits after ``936df97`` change documents alone), with
``build/`` linked to an empty folder:

* ``make final THREADS=8``: the whole flow from the RTL, 21 minutes. The
  final DEF's sha256 begins ``3c7acde40e14da4a``, as in signoff-whole-13.
  The GDS has its own checksum (``0c2cf4de047bb3bb``), since the stream's
  header records hold the write dates (run base-1); it was not compared with
  the closing run's GDS, which is not in this checkout.
* ``make handoff THREADS=8``: the hand-off views, the sign-off command's
  ``slack`` and ``power,ir`` checks alone (each with its own ``--out``),
  ``make ir-em``, ``spares-final``, the scan shift and BIST simulations of
  the final netlist and ``handoff-check``.
* ``make power-corners``, ``make copy-distance-final copy-trees-final``,
  ``make copy-skew-final``, ``make miso-pad`` and ``make spi-reset``, the
  last three on the parasitics of the ``slack`` check above.
* ``scripts/check_floorplan.tcl`` on the final database.
* ``signoff run signoff/blanes_corr.toml --only`` with
  ``placement,equiv,coverage,parasitics``, ``rtl``, ``size``,
  ``routing,electrical`` and ``bench,gatesim,crossings``, each with its own
  ``--out``.

Not run: the whole sign-off run, DRC, LVS, the faults check and the
mutants. Their results are signoff-whole-13's.

Agreement with the closing run
------------------------------

Every figure that signoff-whole-13's record gives and this run measured came
out the same: setup +0.164 ns and hold +0.043 ns (``slack``, 63 of 63), the
typical power 76.98 mW, static drop 0.586% on ``VDD`` and 0.621% on ``VSS``,
electromigration 0.497 (strap), 0.379 (via) and 0.059 (pad connection), the
worst pad current 18.41 mA, copy skew 55.5 and 214.4 ps at slow, copy
separation 11.34 um, the scan chains, and the SPI side's release +24.06 and
+26.70 ns in ``func`` and ``bist``.
The power at the slow and fast corners came out at 63.28 and 94.59 mW, as
in the closing run.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Source
   * - hold at fast, by mode
     - +0.043 ns in ``func``, ``shift`` and ``bist``
     - ``slack``
   * - size
     - 65,239 logic cells, 68,588 in all, 8,201 registers
     - ``size``
   * - utilization of the core
     - 54.9%
     - ``placement``
   * - lane regions
     - every register inside; 99.23%, 99.53% and 98.99% of the cell area of
       lanes 0, 1 and 2 inside; densities 60.6%, 60.2% and 57.6%; capture
       registers at most 33.9 um from their macro pins, synchronizer stages
       at most 16.8 um apart; clean
     - ``check_floorplan.tcl``
   * - copy separation
     - 6,702 same-bit pairs, closest 11.34 um
     - ``copy-distance-final``
   * - copy trees
     - 96 roots, 3,319 tree cells, no joined net, closest 11.34 um
     - ``copy-trees-final``
   * - copy skew at fast
     - median 22.8 ps, worst 94.4 ps, in ``func`` and ``shift``; hold at
       the copies' inputs +0.043 ns
     - ``copy-skew-final``
   * - spare cells
     - 140 groups, 28 triples, 3,052 cells, 37,290 um2 (3.01%), farthest
       cell 97.33 um
     - ``spares-final``
   * - core pad currents at 1.25 x
     - ``VDD`` 11.26 to 17.62 mA, ``VSS`` 9.36 to 18.41 mA
     - ``make ir-em``
   * - power by part: slow, typical, fast
     - clock 17.53, 21.53, 26.22 mW; macros 1.73, 1.86, 3.37 mW; pads
       0.14, 0.17, 0.20 mW; leakage 0.076, 0.017, 0.039 mW; the typical
       core rail 76.8 mW
     - ``power``, ``make power-corners``
   * - scan load
     - 2,052 shifts (102.6 us at 20 MHz); shift simulation 24,623 checks
       passed
     - ``make handoff``
   * - BIST on the final netlist
     - clean macros pass, the stuck bit fails and is named
     - ``make handoff``
   * - hand-off views against sign-off
     - every difference under 0.1 ps in every mode and corner
     - ``handoff-check``
   * - ``spi_miso`` into 10.25 pF
     - +0.165 ns at slow on its enable path, 30 paths within their
       required time
     - ``make miso-pad``
   * - equivalence of the synthesized netlist to the RTL
     - passes; 3,441 of 26,585 compare points rest on 20,000 random cycles
     - ``rtl``
   * - coverage
     - 99.79% of lines, 98.72% of branches
     - ``coverage``
   * - testbench, netlist simulation, crossings
     - 17 of 17, 24 of 24, 15 of 15
     - ``bench``, ``gatesim``, ``crossings``
   * - routing
     - ``top_layer`` open on 35 nets above Metal5 (the bond pads' pins, a
       'tool:' row); the other items pass
     - ``routing``
   * - electrical
     - open on the nine ``spi_miso`` items of its pending row (10.25 pF)
     - ``electrical``
