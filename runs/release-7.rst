release-7: the release run of release 1.4
=========================================

``signoff run signoff/blanes_corr.toml --release --out build/signoff/release``
ran from 19:23 to 19:57 (33 min 44 s) in the clone of signoff-whole-12,
brought forward to commit ``70c3550`` (the run record and the figures that
the closing run recorded in ``runs/signoff.csv``; no input of the layout
changed). Before it, ``make final THREADS=8`` in that clone rebuilt nothing,
and the final DEF kept the closing run's checksum ``5d7d572617eb9884``.
The CI run of commit ``a62f09f`` shared the machine from 19:33 to 19:44.

At a release nothing may be open, so the three items open since release 1.0
fail, each under its row of ``signoff/pending``, and every other check passed
or had nothing to judge::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         11 of 11 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  crossings    15 of 15 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 125 s
   FAIL  electrical   19 of 28 items passed, 128 s
   PASS  corners      15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  slack        63 of 63 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  macros       17 of 17 items passed, 166 s
   PASS  clocks       27 of 27 items passed, 226 s
   PASS  constrained  26 of 26 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 227 s
   PASS  sdc          31 of 31 items passed, 227 s
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  power        5 of 5 items passed, 418 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  rtl          7 of 7 items passed, 551 s
   FAIL  routing      5 of 6 items passed, 573 s
   FAIL  mutants      0 of 2 items passed, 830 s
   PASS  lvs          24 of 24 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1662 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 354 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL blanes_corr (not signed off): 29 passed; failed: mutants, routing, electrical; not applicable: frozen, levels

``record`` compared the run's figures with ``runs/signoff.csv`` and found all
17 within their limits. The failing items are those of signoff-whole-12:
``spi_miso``'s 10.25 pF in the nine electrical items, ``top_layer`` (a
'tool:' row) and the mutants (14 of 30 and 8 of 20, a 'tool:' row).
