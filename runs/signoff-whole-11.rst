signoff-whole-11: release 1.3's closing run at the four-lane job's commit
=========================================================================

Release 1.3's closing run was repeated at commit ``97998a3``, the last commit
of the job that added the four-lane part, so that the release's layout has a
closing run at a commit whose lock check passes.

Build and run
-------------

In a fresh clone of ``97998a3`` with ``build/`` linked to an empty folder,
``make signoff THREADS=4 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-11``
rebuilt release 1.2's base from commit ``a536508`` and checked it, applied the
metal-only change of ``eco/`` (equivalence PASS for ``build/eco/8_patch.v``,
no new net joining two copies), built the pinout, hand-off views and the
slack and drop pre-runs, ran the whole sign-off run from about 07:50 to 08:22
and then every final check. The final layout is release 1.3's::

   c92575cd5ae4342b  build/flow/7_final.def   (signoff-whole-10: c92575cd5ae4342b)
   d8675161728d45e6  build/flow/7_final.v     (signoff-whole-10: d8675161728d45e6)

The GDS was not compared layer by layer in this run; release-6 showed that
this DEF gives release 1.3's GDS on all 57 layers.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         11 of 11 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 144 s
   OPEN  electrical   19 of 28 items passed, 148 s
   PASS  corners      15 of 15 items passed, 152 s
   PASS  slack        63 of 63 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  crossings    14 of 14 items passed, 196 s
   PASS  macros       17 of 17 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  constrained  26 of 26 items passed, 284 s
   PASS  sdc          31 of 31 items passed, 285 s
   PASS  clocks       27 of 27 items passed, 285 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  frozen       11 of 11 items passed, 405 s
   PASS  power        5 of 5 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 709 s
   PASS  ir           2 of 2 items passed, 740 s
   OPEN  routing      5 of 6 items passed, 775 s
   OPEN  mutants      0 of 2 items passed, 866 s
   PASS  lvs          24 of 24 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 1911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       25 of 25 items passed, 713 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN blanes_corr (not signed off): 29 passed; open: mutants, routing, electrical; not applicable: levels, record

The three open checks are the items open since release 1.0, each under its
pending row: ``electrical`` (``spi_miso``'s pad pin at 10.25 pF, in all nine
mode and corner items), ``routing`` (``top_layer``: the 35 pad nets on
TopMetal2, a 'tool:' row) and ``mutants`` (14 of 30 and 8 of 20 caught, a
'tool:' row). Both 'tool:' rows were tried again by this run and still fail.
``record`` wrote its 15 figures to ``runs/signoff.csv``, which came out equal
to the committed file, so the commit has no change there.

Final checks
------------

Every step after the run passed: check-top-layer, reset-x-final, copy-count
(6 triplicated units, 3 lanes, 8 macros), copy-distance-final,
copy-trees-final, copy-skew-final, spares-final, upset, handoff,
equiv-handoff, power-corners, miso-pad (30 ``spi_miso`` paths within their
required time), cross-copy-final, eco-compare and upset-eco; ``make``
returned 0.

Figures: ``synth_cells`` 68,646, power 75.677 mW, setup slack +0.170 ns, hold
slack +0.047 ns, wire 5,937,000 um, the same as signoff-whole-10.
