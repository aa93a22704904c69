slits-1: the core supply pads' straps against the kit's slit rules
==================================================================

Release 1.4's whole runs left the kit's extra rules out (``extra_rules =
false``), and the rules for slits in wide metal are among them. This run
record covers the runs that found the straps' faults and judged each fix, up
to the closing run signoff-whole-13.

What was run
------------

* ``make final THREADS=8`` at commit 5a64593 (release 1.4's layout, from the
  RTL in an empty build folder), then the kit's extra rule deck
  (``sg13g2_maximal.drc``) on the final GDS's top metal layers alone:
  TopMetal1 and TopMetal2 with their fill and slit layers, TopVia1, TopVia2,
  the pad, passivation, MIM and recognition layers, flattened into one cell.
  The same cut was run after each fix, together with the main deck's
  TopMetal1, TopMetal2, TopVia1, TopVia2 and metal slit tables.
* ``signoff run signoff/blanes_corr.toml --only drc`` on the layout of commit
  497c866 (fingers, before the bridges), with the extra rules on: 88 minutes.
* The extra rule deck on the whole of release 1.4's GDS, all layers, was
  started and stopped after two hours of one core without a result; it gave
  nothing.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Markers
   * - release 1.4 (5a64593)
     - extra rules, top metal layers
     - Slt.c.TM1 9, Slt.c.TM2 6, every one on a core supply pad's strap,
       for example (300, 1262.5) to (342.88, 1327.5) um on the west ``VSS``
       pad and (1153.88, 281.5) to (1213.5, 329.88) um on the south ``VDD``
       pad
   * - fingers (497c866)
     - extra rules, top metal layers
     - no Slt marker
   * - fingers (497c866)
     - ``signoff run --only drc``, extra rules on
     - rule/TM2.b: 1 at (2120.56, 1423.52) um; the extra rules found
       nothing; 916 Pad.fR markers where a bond pad meets its I/O cell noted
       and not counted, as in every earlier run
   * - fingers and bridges (936df97)
     - main tables and extra rules, top metal layers
     - no marker on the straps

Each strap was as wide as its pad's rail, 65 um, on TopMetal1 and TopMetal2,
where the kit asks for slits above 30 um (Slt.c). The database cannot hold a
slit, so commit 497c866 draws each strap as fingers of at most 20 um, 5 um
apart, each with its own via arrays: three fingers of 16.49 to 18.34 um a
pad. The 5 um gap also meets TM2.bR, the kit's recommended 5 um beside a line
wider than 5 um over a parallel run of 50 um.

The TM2.b marker lay between a finger of the upper east ``VDD`` pad's strap
(from y = 1424.16 um) and a ``VDD`` core strap on TopMetal2 that ends over
the east ring (to y = 1422.88 um), 1.28 um apart inside the gap between two
fingers. Commit 936df97 closes such a gap over the depth where a shape of
the strap's own net on the same layer lies within the strap. Its power grid
stage prints 10 bridges on seven straps: ``pad_e_vdd_0`` 1, ``pad_e_vdd_1``
1, ``pad_e_vss_0`` 2, ``pad_e_vss_1`` 2, ``pad_n_vdd_1`` 1, ``pad_s_vdd_0`` 1
and ``pad_w_vss_0`` 2; the other five straps have none. The stage stops on a
bridge deeper than 25 um, so no plate wider than 30 um comes back.

Power after the fingers (commit 497c866, ``signoff run --only power,ir`` and
``scripts/ir_em.py`` at 1.25 times the workload's power): drop 0.602% on
``VDD`` and 0.618% on ``VSS``, worst electromigration 0.484 of the bound on a
Metal1 rail, worst pad connection 0.060 of its limit on an 18.33 um finger.

Other findings of the cut
-------------------------

* TV1.a and TV2.a on the seal ring's corners come from merging its vias in
  the flattened cut; the release 1.4 cut gives the same markers, and the
  sign-off drc, which reads the GDS as it is, passes those rules.
* Pad.kR, a recommended rule: 9,216 markers, 144 TopVia2 cuts under the
  passivation opening of each of the 64 bond pads. The bond pad is the flow
  platform's ``bondpad_70x70``, used unchanged; the sign-off drc counts no
  marker inside it (a black box). The project has no bond pad of its own, so
  this stands as a weakness of the pad ring and is not mended.

The straps lie outside the core and change no cell, but the flow places the
core again after the power grid, and the placement differs: in the final GDS
of commit 936df97 (``make final THREADS=8``), 41,646 of its 83,610 standard
cell instances stand where an instance of the same cell stood in release
1.4's, with the same orientation (release 1.4: 83,361). The closing run
signoff-whole-13 gives the new layout's figures.
