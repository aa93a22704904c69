release-5: the release run of release 1.3
=========================================

``signoff run signoff/blanes_corr.toml --release --out build/signoff/release``
in the clone of the closing run signoff-whole-10, at commit ``38533ce`` with
the figures that run had just written to ``runs/signoff.csv`` (committed
after it), on its layout and build, started at 16:43 while the closing run's
project checks went on beside it.
At a release nothing may be open, so the three open items fail.
The lines of the three failed checks:

The run had not ended when the session that started it stopped, at 17:55,
and the stop ends it, so it has no verdict line. By then its report held
these lines, each as in signoff-whole-10::

   PASS lock, rebuilt, design, size, bench (17 of 17), placement, structure, grid,
   antenna, coverage, parasitics, slack (63 of 63), corners, crossings (14 of 14),
   macros, equiv, exceptions, clocks, constrained, sdc, gatesim (24 of 24),
   frozen (11 of 11), power, ir, rtl, lvs (24 of 24)
   FAIL electrical 19 of 28, mutants 0 of 2, routing 5 of 6

drc, goals, levels, faults and record had not reported. The release run of
release 1.3 is to be run again, in a new closing run's clone; it can only
fail while the three items are open, as release-4 did for release 1.2.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
   * - mutants
     - ``fail all: 46.667 % (at least 85), 14 of 30 caught (9 others proved
       equivalent)``, ``fail control: 40 % (at least 70), 8 of 20 caught
       (1 others proved equivalent)``
   * - routing
     - ``fail top_layer: 35 nets above Metal5: bist_done on TopMetal2 at
       1984.000 105.000 um, bist_en on TopMetal2 at 1410.000 105.000 um ...``
   * - electrical
     - ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       pad_e_spi_miso/pad 1.025e+04 fF (at most 1e+04)``, in 9 mode and corner
       items

The run was repeated to its verdict in run release-6.
