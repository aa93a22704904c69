release-6: the release run of release 1.3, to its verdict
=========================================================

Release-5, the release run of release 1.3, stopped unfinished. It was
repeated on release 1.3's layout rebuilt at commit ``df15167``, after the
two-part build and the testbench at 24 channels had landed.

Build
-----

In a fresh clone of commit ``df15167`` with an empty ``build/``, the
prerequisites of ``make signoff`` were built with ``THREADS=4`` from 19:26 to
20:10: release 1.2's base rebuilt from commit ``a536508`` and checked against
its DEF and netlist checksums and its layer digest, the metal-only change of
``eco/`` proved equal to the RTL and free of joins between copies, routed
again and finished, then the pinout, the hand-off views, the sign-off timing
run for them (slack 63 of 63) and the power and drop run (power and ir
passed). That is everything ``make signoff`` builds ahead of its whole run.
The final layout is release 1.3's::

   7_final.def: OK
   blanes_corr.v: OK                       (base, against eco/base.sha256)
   gds_compare: PASS, no difference outside the free layers   (base, 57 layers)
   equivalence: PASS for build/eco/8_patch.v
   PASS no new or rewired net joins two copies other than at a voter's inputs

   c92575cd5ae4342b  build/flow/7_final.def   (signoff-whole-10: c92575cd5ae4342b)
   d8675161728d45e6  build/flow/7_final.v     (signoff-whole-10: d8675161728d45e6)
   final GDS against signoff-whole-10's: cell tree the same, no difference on any of 57 layers

Run
---

``signoff run signoff/blanes_corr.toml --release --out
build/signoff/release`` on that build, from 21:50 to 23:16 (86 minutes),
while no other whole run was going.
At a release nothing may be open, so the three items open since release 1.0
fail, each under its row of ``signoff/pending``, and every other check
passed or, for levels, had nothing to judge::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  grid         11 of 11 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 299 s
   FAIL  electrical   19 of 28 items passed, 305 s
   PASS  slack        63 of 63 items passed, 322 s
   PASS  corners      15 of 15 items passed, 325 s
   PASS  macros       17 of 17 items passed, 330 s
   PASS  crossings    14 of 14 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  exceptions   3 of 3 items passed, 608 s
   PASS  constrained  26 of 26 items passed, 611 s
   PASS  clocks       27 of 27 items passed, 613 s
   PASS  sdc          31 of 31 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  frozen       11 of 11 items passed, 908 s
   PASS  power        5 of 5 items passed, 1139 s
   FAIL  mutants      0 of 2 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  rtl          7 of 7 items passed, 1502 s
   FAIL  routing      5 of 6 items passed, 1796 s
   PASS  lvs          24 of 24 items passed, 2658 s
   PASS  drc          3 of 3 items passed, 3939 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       25 of 25 items passed, 1074 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL blanes_corr (not signed off): 30 passed; failed: mutants, routing, electrical; not applicable: levels

The failed checks' lines::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pad_e_spi_miso/pad 1.025e+04 fF (at most 1e+04)
        (and the same in the other eight mode and corner items)
   fail all: 46.667 % (at least 85), 14 of 30 caught (9 others proved equivalent)
   fail control: 40 % (at least 70), 8 of 20 caught (1 others proved equivalent)
   fail top_layer: 35 nets above Metal5: bist_done on TopMetal2 at 1984.000 105.000 um, ...

No failure beyond the three open items was found, so the run leaves no
finding to fix. Its record check passed 17 of 17: the figures lie within 2%
of those that signoff-whole-10 wrote to ``runs/signoff.csv``, and setup
(+0.170 ns), hold (+0.047 ns), power (75.68 mW) and routed wire
(5,936,972 um) are that run's. Where release-5 stopped before drc, goals and
faults reported, this run passed all three: drc 3 of 3, goals 2 of 2 and
faults 25 of 25.

Not run
-------

The closing run at this commit (``make signoff THREADS=4
SIGNOFF_ARGS=--record`` in the same clone, whose whole run would follow the
build above) was not run: one whole run goes at a time, and the four-lane
part's first full pass (signoff-24-1) and this release run took the session.
Release 1.3's closing run stays signoff-whole-10, at commit ``38533ce``, whose
layout this build repeats.
