pad-straps: each core supply pad joined to its ring
===================================================

The IR run of signoff-whole and ``make ir-em`` showed the west ``VDD`` and
``VSS`` pads carrying 22.8 and 24.6 mA at the workload's power and the north
and south pads 1 to 4 mA, against the specification's estimate of about 12 mA
a pad. Reading the power grid after ``pdngen`` showed why: its pad connections
were 3.3 to 13.3 um wide, most stood at filler and signal pad positions, and
the north and south supply pads had none, so their current reached the core
only through the pads' own rails around the corners.

``flow/pdn.tcl`` (commit 21c4653) takes pdngen's pad connections out and draws
one strap per supply pad, as wide as the pad's rail (about 60 um): TopMetal1
from a ``VSS`` pad to the outer ring, TopMetal2 from a ``VDD`` pad over the
outer ring to the inner one, changing to TopMetal1 on the north and south
edges, where the outer ring is TopMetal2. A strap splits around core straps of
the other net, and its vias keep clear of pdngen's.

Pad currents at the workload's power, from the sign-off run's current file
(``signoff --only ir`` on the rebuilt layout), in mA:

.. list-table::
   :header-rows: 1

   * - Rail
     - West
     - South
     - East (2)
     - North (2)
   * - VDD
     - 8.61
     - 12.61
     - 9.65, 11.78
     - 10.01, 7.94
   * - VSS
     - 11.52
     - 13.75
     - 9.22, 7.59
     - 11.34, 7.19

.. list-table:: ``make ir-em`` at 1.25 times the workload's power
   :header-rows: 1

   * - Figure
     - Before (signoff-whole)
     - After
   * - drop VDD / VSS
     - 0.736% / 0.864%
     - 0.583% / 0.573%
   * - worst EM ratio against 70% of the DC limit
     - 0.483
     - 0.453 (a Metal5 strap beside the west ring)

The kit's TopMetal1, TopVia1, TopVia2 and TopMetal2 rules on clips of 300 um
around all twelve supply pads find nothing away from the clip edges. A first
version put a ``VDD`` strap across a core ``VSS`` strap on the north edge
(``routing`` found the short) and began the TopMetal2 straps 1.5 um outside
the pads' own pin, which the router reported as shorts with the pad's
obstruction; both were mended before this run's figures.
