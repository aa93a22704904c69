release-4: the release run of release 1.2
=========================================

``signoff run signoff/blanes_corr.toml --release --out build/signoff/release``
in the clone of the closing run signoff-whole-8, at commit ``a536508`` with
the figures that run had just written to ``runs/signoff.csv`` (committed
after it), on its layout and build, in 56 minutes.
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

Every other check passed as in signoff-whole-8, faults 19 of 19 among them,
and ``record`` passed 17 of 17: every recorded figure lies within 2% of
``runs/signoff.csv``.

First attempt (release-3)
-------------------------

The same command just before, with about 36 GB free on the disk of the
temporary folder, gave ``SIGNOFF FAIL ... failed: mutants, routing,
electrical, faults``.
The faults check copies the project once for each fault, in parallel, and 15
of its 19 copies stopped on ``[Errno 28] No space left on device``, so those
faults did not run (``ERROR faults 4 of 19 items passed``).
Every other check passed, record 17 of 17 among them.
Old build folders outside the project were deleted, which left 65 GB free,
and release-4 ran the command again unchanged.
Early in its faults check the free space fell to 25 GB, and more old build
folders were deleted while it ran, which left 69 GB.
