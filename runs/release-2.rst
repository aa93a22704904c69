release-2: the release run of release 1.1
=========================================

``signoff run signoff/blanes_corr.toml --release --out build/signoff/release``
in the clone of the closing run signoff-whole-6, at commit ``e196aab`` with
the figures that run had just written to ``runs/signoff.csv`` (committed
after it), on its layout and build, in 51 minutes, while the project's checks
of that run went on in the same clone.
At a release nothing may be open, so the three open items fail.

::

   SIGNOFF FAIL blanes_corr (not signed off): 29 passed; failed: mutants,
   routing, electrical; not applicable: frozen, levels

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

Every other check passed as in signoff-whole-6, faults 15 of 15 among them,
and ``record`` passed 17 of 17: every recorded figure lies within 2% of
``runs/signoff.csv``.
