balance-1: copy trees balanced to one insertion delay
=====================================================

The copies' clock trees of release 1.1 were built to one insertion delay by
the tree builder, but each copy's tree is built below its own root and its
cells then move into the copy's bands.
On the final layout of signoff-whole-6 the three copies of a bit were clocked
82.3 ps apart at the median and 213.6 ps at worst at the slow corner
(``make copy-skew-final``).
A lane's three gated trees of 489 registers each were up to 135 ps apart in
their mean arrival, and lane 0's copy 0 tree had one level more than its
copies 1 and 2.

Subtracting each root's mean arrival on the estimated wires of the release
1.1 clock tree stage left 125.3 ps worst and 37.4 ps median, so evening the
roots' means is worth about half the spread, and the rest lies inside the
trees.
The method is given in the Blanes-CORR specification, section Copy trees, and
``flow/balance.tcl`` runs it in the clock tree stage and again in the ECO
stage.

Attempts
--------

Each layout was built with ``make final THREADS=4`` from the stitched
database of release 1.1 and judged with ``signoff run ... --only slack`` and
``scripts/copy_skew.tcl`` on that run's parasitics.
Spreads are worst / median / 90% / 99% over the 2,233 triples, in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 14 16

   * - Layout
     - Slow corner
     - Fast corner
     - Setup, ns
     - Hold, ns
   * - release 1.1 (signoff-whole-6)
     - 213.6 / 82.3 / 163.0 / 201.7
     - 94.9 / 33.3 / 71.1 / 90.0
     - +0.076
     - +0.054
   * - A: a cell added below each early root (estimated, clock tree stage)
     - 210.4 / 53.2 / 137.4 / 189.0
     - 119.0 / 49.7 / 79.4 / 101.6
     - not run
     - not run
   * - C: head cells narrowed, slow corner only, clock tree stage only
     - 189.9 / 60.6 / 116.0 / 147.5
     - 80.6 / 32.7 / 55.1 / 73.7
     - +0.171
     - +0.042
   * - E: both corners, again in the ECO stage, summed gaps
     - 202.2 / 65.3 / 131.6 / 170.0
     - 73.1 / 19.5 / 41.3 / 65.9
     - +0.115
     - +0.054
   * - F: larger gap, overshoot refused (committed)
     - 195.9 / 61.1 / 114.7 / 152.0
     - 79.2 / 24.8 / 46.6 / 71.9
     - +0.170
     - +0.048

A added a buffer or delay cell at each early root's output and chose its
master where the root stood, but the band placement then moved the new cells
up to 194 um; against release 1.1's 220.9 / 95.2 ps at slow and
125.8 / 36.9 ps at fast on the same estimated wires, the fast corner's median
grew.
B placed the cells in their bands first, in the widest master; the nearest
free band sites were up to 582 um away in the full lane bands, the gated
roots of lane 1 stayed early, and the run was stopped at the clock tree
stage.
Narrowing cells in place (C onwards) moves nothing and adds no cell.
D refused any size with a slow slew above 150 ps inside the tree as well as
at the registers, which left five lane roots early, and was stopped at the
clock tree stage; the inner limit is 300 ps since.
E added the balance on the extracted wires of the ECO stage and judged a
size by the slow gap plus twice the fast gap.
Lane 2's copy 2 took a level that gained 20 ps at fast and put it 87 ps past
its group at slow, which made the widest triples.
F judges by the larger of the slow gap and 2.5 times the fast gap and refuses
a size that carries a root more than the threshold past its group's latest.

Log of F
--------

Clock tree stage (``build/flow/5_cts.log``)::

   balance: 20 groups of roots, 18 early, 29 tree cells resized
   balance: widest spread of the roots' mean arrivals in a group 113.0 ps at slow, 58.2 ps at fast before, 72.1 ps at slow, 29.0 ps at fast after

ECO stage on the extracted wires (``build/flow/6_eco.log``)::

   balance: lane_slice\[2\].u_lane.copy\[2\].core/gate.u_cell stays 66.6 ps early at slow and 41.4 ps at fast
   balance: lane_slice\[1\].u_lane.core_clk_copy0.root_2 stays 85.3 ps early at slow and 30.7 ps at fast
   balance: 20 groups of roots, 18 early, 21 tree cells resized
   balance: widest spread of the roots' mean arrivals in a group 85.3 ps at slow, 41.4 ps at fast before, 85.3 ps at slow, 31.3 ps at fast after

Lane 2's copy 2 gate stays 66.6 ps early after routing: each narrower size of
its top levels would carry it past its group, and the one root of a single
register in lane 1 finds no size within the slew limits that brings it
nearer.
The copy checks pass on layout F (``make copy-trees-final spares-final
copy-distance-final``): no cell moved, so the tree cells stand 11.34 um or
more apart as before.

Not done
--------

The spread inside each root's tree is not balanced; the widest triples of F
are lane 1 accumulator bits 196 ps apart at slow, where copy 1's leaf is
late and copy 2's early within their own trees.
A late root cannot be sped up, since a wider cell would need a new place in
the full bands.
The copy skew has no limit in the checks; sign-off times every path between
copies with it.
