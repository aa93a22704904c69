spares-1: spare cells
=====================

The spare cells of the specification (Spare cells), placed after global
placement on the layout of route-regions.
Commits ``cf5ad6d`` to ``a7fd775`` (gate groups and gated triples) and
``1f4b91d`` (triples on clocks without a gate, after the review of the
method, row V5).

::

   spares: 140 gate groups on 13 x 13 tiles of 134.44 x 134.63 um, 30736 um2, largest move from a tile centre 74.4 um
   spares: 84 flops in triples with their tie cells, 6554 um2; 37290 um2 of spares in all
   reach: 78270 placed cells, the farthest 96.65 um from gate group 119 (lane_slice[2].u_lane.copy[1].core/_09935_ at 1571.52, 1842.75 um)
   reach: 1195528 row sites, the farthest 97.33 um from a gate group (1570.08, 1305.99 um)
   spares: 140 gate groups, 84 flops in 28 triples, 3052 cells, 37290 um2, 3.13% of the design's 1192482 um2 of cells
   PASS every cell and row site within 100.0 um of a gate group, every triple whole, in its bands and apart

Of the 169 tiles, 9 lie wholly in the keep-out and 20 over the lane macros and
their halos; the other 140 hold a group each, 46 in the shared region and 27,
35 and 32 in lanes 0, 1 and 2.
Twenty groups moved more than 5 um from their tile's centre, the largest
74.4 um, to the nearest free site of a region.
On the final layout of signoff-whole-6 the spares are 3.00% of the design's
1,244,929 um2 of cells, which by then include the tree and repair buffers,
and the farthest cell is still 96.65 um from a group.
After signoff-whole-5 the ties were given out anew so that no tie net joins
two inputs of one gate (commit ``cdcc563``, see that record).

The spare check failed on a planted fault that takes out the group nearest
the middle of the core (``FAIL 277 cells are farther than 100.0 um from a gate
group, the farthest 128.62 um``).
A triple with a member missing and a member moved out of its band each failed
it by hand; these two have no planted fault.
Placement, stitching, the clock tree and routing ran with the spares, the
placed netlist proved equal to the RTL with them (``make equiv-placed``), and
the scan shift simulation of the final netlist passed with its report listing
the spare flip-flops apart from the chains.
Setup at placement was +0.052 ns with and without them.
