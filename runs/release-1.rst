release-1: the release run on route-bands
=========================================

``signoff run signoff/blanes_corr.toml --release`` in the clone of the closing
run, at commit e7219ec (the records of signoff-whole-4), on its layout and
build, in about 57 minutes.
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

Every other check passed as in signoff-whole-4, among them slack (63 of 63),
DRC (3 of 3, the kit's extra rules not run, as at every release of over
10,000 cells), LVS (24 of 24), faults (8 of 8), rebuilt, goals and record,
which now compares the 17 figures with ``runs/signoff.csv`` and finds every
one within 2%.
The project's own checks were not run again; they ran in signoff-whole-4 on
the same layout.
