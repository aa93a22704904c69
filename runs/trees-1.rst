trees-1: clock, scan enable and reset trees per copy
===================================================

The copy trees of the specification (Protection, Copy trees), built on the
placement of route-regions and judged on the stitched database, after the
clock tree and on the final layout with sign-off's parasitics
(``signoff run ... --only slack,clocks,electrical``).
Commits ``226cd3f`` to ``727559d`` (clock and scan enable), ``07d2f34`` and
``938d272`` (reset).

Roots
-----

Each copy register that its own gate does not clock gets a clock root buffer
of its copy, one for each unit, clock and place: a place is a group of the
copy's registers joined through neighbouring 200 um squares.
A single root for each copy and clock would need a trunk of one copy across
the die, and one root for each unit ran a register file leaf 800 um from the
shared band to the SPI strip, with 165 ps of clock slew at typical against
the 150 ps limit.
Each unit's copy also gets a scan enable root, and each copy's reset tree
starts at the bypass mux of its reset synchronizer.
The tree builder spends no skew on timing: with timing on it had slowed one
lane 1 copy root by about 130 ps with half-size buffers.

Final layout (``make copy-trees-final``, the layout of signoff-whole-6)::

   copy trees, clock: roots of copies 0, 1 and 2 20, 20, 20, buffers at or below them 407, 403, 434, 460 cells in the shared part
   copy trees, scan enable: roots of copies 0, 1 and 2 13, 13, 13, buffers at or below them 455, 457, 472, 321 cells in the shared part
   copy trees, reset: roots of copies 0, 1 and 2 1, 1, 1, buffers at or below them 284, 274, 295, 35 cells in the shared part
   FIGURE copy_tree_roots 102
   FIGURE copy_tree_buffers 3481
   copy trees, reset: 6 pins of the reset vote for registers kept once below the copies' reset roots
   FIGURE copy_tree_min_distance_um 11.340
   PASS every copy's tree below its roots serves that copy alone, at least 10.0 um from the other copies

The clock roots count the nine lane copy gates among the 60.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Same placement, 1.0's trees
     - Per-copy trees
   * - Roots, joined nets, copy pins on the shared part, tree cell pairs
       under 10 um, closest (clock and scan enable)
     - 9, 6, 8,874, 2,060, 0 um
     - 96, 0, 0, 0, 11.34 um
   * - Reset buffers of different copies under 10 um (stitched trial)
     - 2,242 tree cell pairs
     - 0
   * - Clock slew at typical (sign-off)
     - 65.9 ps
     - 68.8 ps
   * - Sign-off setup, func slow
     - +0.088 ns
     - +0.091 ns
   * - Sign-off hold, fast
     - +0.060 ns
     - +0.066 ns
   * - Global route overflow after repair
     - 22 tracks
     - 28 tracks, cleared by detailed routing

The middle column and the sign-off figures are those of the first trees run
(clock and scan enable), on the placement at density 0.56.
The overflow sits at the tops of lane 0's dump macro and lane 1's state
macro, where 4 of about 515 crossing nets are tree nets; global routing of the
stitched databases without timing gave 9 tracks with the trees and 17 without,
so the rise follows the clock tree stage's repair rather than the trees.

Copy skew
---------

``make copy-skew-final`` gives, for each of the 2,233 same-bit triples, the
spread of clock arrival over its three registers, on the final layout of
signoff-whole-6 with its parasitics::

   func slow: 2233 triples, worst 213.6 ps, median 82.3 ps, 90% within 163.0 ps, 99% within 201.7 ps
   func fast: 2233 triples, worst 94.9 ps, median 33.3 ps, 90% within 71.1 ps, 99% within 90.0 ps
   func: worst hold slack at the copies' data inputs 0.173 ns (lane_slice[2].u_lane.copy[0].core/accumulators.q[92]$_DFF_P_/D), both corners

The mean insertion delays of copies 0, 1 and 2 are 2.389, 2.324 and 2.352 ns
at slow.
The first trees run gave 175 ps worst and 38.9 ps median; the layout of
signoff-whole-5 gave 309.5 ps worst, at the block sequencer, whose copy 1 was
clocked 0.30 ns before copies 0 and 2.
The spread moves with the placement, because the tree buffers are moved into
their bands after the tree is built, and sign-off times it on every path
between copies.
The hold margin of the whole design in signoff-whole-6 is +0.054 ns in
``func``, ``bist`` and ``shift`` at the fast corner and +0.290 ns at slow.

Not done
--------

The roots' insertion delays are not equalized after the tree buffers move
into their bands, and the copy skew has no limit in the checks.
