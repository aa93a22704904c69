fill-tiles: tiled fill of Activ, GatPoly and the metals
=======================================================

signoff-whole failed the kit's density rules: the kit's fill script, run
without its Activ step (which had not ended after hours on this die), filled
only the metals, and left Activ, GatPoly and some metal windows short.
``flow/fill.py`` (commit 76d2f34) fills in tiles inside the seal ring, the
keep-out corner included: Activ and GatPoly bars side by side in each 5 um
cell, never overlapping since LVS reads fill as device layers, box lattices on
Metal1 to Metal5 and both top metals, and the pieces left between routes
filled as they are. Keep-outs are the drawn shapes, pins, pad and transistor
layers grown by their rule spacing, standard-cell outlines for Activ and
GatPoly, and each macro or pad-ring cell on the layers it draws. The step
takes about 80 s on four threads.

Global density by the kit's density deck on the layout of stitch-ends, in %:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - No fill
     - Kit metal fill
     - Tiled fill
   * - Activ
     - 35 to 55
     - 30.84
     - 30.84
     - 38.41
   * - GatPoly
     - at least 15
     - 10.30
     - 10.30
     - 17.29
   * - Metal1
     - 35 to 60
     - 27.96
     - 42.44
     - 44.93
   * - Metal2
     - 35 to 60
     - 15.95
     - 35.88
     - 44.72
   * - Metal3
     - 35 to 60
     - 33.06
     - 43.12
     - 51.21
   * - Metal4
     - 35 to 60
     - 32.99
     - 43.65
     - 52.45
   * - Metal5
     - 35 to 60
     - 29.34
     - 43.52
     - 53.20
   * - TopMetal1
     - 25 to 70
     - 30.92
     - 49.98
     - 50.05
   * - TopMetal2
     - 25 to 70
     - 24.08
     - 43.88
     - 43.65

Windows under their minimum fell from 6 (Activ) and 7 to 9 (Metal2 to
Metal5) to none; the lowest window is now 35.6% (Metal3) against 25%.
Without the lattice's second step the congested core windows stayed at 22 to
24% on Metal2 and Metal3. The margins are modest: GatPoly is 2.3 points above
its minimum and Activ 3.4. With the fill of the keep-out corner removed,
Activ falls to 37.1% (worst window 27.6%) and GatPoly to 16.1%, still
passing.

The kit's deck without its extra rules, on clips of 300 um in the core, at
the pad ring and at the keep-out corner, gives the same markers with and
without fill (all at the clip edges, and the recommended rule Pad.fR, which
fires without fill too); the 52 fill rules of the extra set give none. LVS
extraction of the pad-ring and corner clips finds the same devices with and
without fill. On the layout of route-l3-2 the whole run signoff-whole-2
passes every rule of the deck, density included. The GDS grows from 154 to
175 MB, and the density deck's time from 14 to 21 minutes.

The script stops with an error on a missing input, an unknown layer, a layer
name that the kit's map lacks, no kit technology, no seal ring, or an input
that is already filled.
