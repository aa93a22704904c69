place-l3: first placement at three lanes
========================================

The flow (``make place report``) derives the outline from the netlist at 53%
utilization, places the pad ring and the eight macros by query, builds the
grid, swaps every flop for its scan twin and places the cells.

.. image:: place-l3.png
   :width: 400

The picture is made by ``make picture PICTURE=runs/place-l3.png
PICTURE_RESOLUTION=4`` from the placed DEF.

Outline: core side = sqrt((1,109,533 + 401,912) / 0.53 + 450^2) = 1,747.7 um,
core 1,747.68 x 1,750.14 um, die 2,476 um square. Placed utilization is 55.4%
(cells 1,182,662 um2, macros 401,912 um2, core less keep-out 2,860,385 um2).

The first placement (place-l3-first) missed by 0.096 ns on one path, the
port-to-port path from ``spi_cs_n`` through an inverter to the enable of the
``spi_miso`` tri-state pad::

   setup WNS -0.096 ns, TNS -0.096 ns, hold WNS -0.516 ns

The pad's enable alone takes 4.69 ns into 10 pF, inside a budget of
50 - 20 - 22.5 = 7.5 ns. The two pads stood apart on the east edge, and the
inverter landed 136 um from the pads because the rows beside lane 2's dump
macro are cut. The fix put the two pads side by side above that macro and
drives the enable straight from the input pad through one inverter placed
between them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - func
     - -0.096
     - +0.102
   * - bist
     - not reported
     - +0.102
   * - shift
     - not reported
     - +2.602

The core clock's worst path has 0.70 ns. Hold at placement is -0.513 ns in
every mode, on the sample buffer's address and data inputs (the macro's hold
time is 0.74 ns); it is left to hold repair after the clock tree.

Global routing at placement, with the reduced layer capacities the flow
uses, reports 792 tracks of overflow on 689 gcell edges, mostly Metal1 and
Metal2 beside the lane macros' pin faces. Every such edge still has free real
tracks; routing is the next stage's work.

Checks on this placement: the flow checks (constraints in all three modes
match, no unconstrained endpoint, macros legal, supplies connected) pass; the
floorplan check passes; the placed netlist is equivalent to the RTL in
functional mode (23 s); the early sign-off passes lock, sdc, constrained and
exceptions. The smallest distance between same-bit registers of different
copies is 0 um (22% of the 6,060 pairs abut), which the specification leaves
open until a distance is set from radiation data.
