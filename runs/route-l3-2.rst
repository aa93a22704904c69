route-l3-2: the layout at RTL freeze
====================================

``make final THREADS=8`` on the RTL of commit f5e0774 with the flow of
commit 76d2f34 (buffers without a load removed at the floorplan, supply pad
straps, chains that start and end on core flops, the tiled fill): synthesis,
floorplan, scan flops, power grid, placement, stitching, clock tree, routing
and finishing in about 10 minutes on eight threads.

.. image:: route-l3-2.png
   :width: 400

The picture is made by ``make picture-final PICTURE=runs/route-l3-2.png
PICTURE_RESOLUTION=4`` from the final DEF.

Synthesis gives 65,581 logic cells (68,437 in all, 8,198 registers); the
floorplan removes 621 buffers that drive nothing and derives the same outline
as before, core 1,747.68 x 1,750.14 um and die 2,476 um, from 1,109,377 um2 of
cells with scan flops and 401,912 um2 of macros. Placement reaches 55.4% of
the core less the keep-out (``make check-floorplan``).

Scan: four chains of 2,050, 2,050, 2,049 and 2,049 flops with four lockup
latches; each chain starts on sixteen core flops and ends on a core flop with
a reset. ``scan_en`` reaches 8,198 flops and 10 clock gates through 1,175
buffers in four levels.

.. list-table:: Timing after the clock tree, estimated wires (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, bist
     - +0.164
     - +3.163
     - +0.206
     - +0.100
   * - shift
     - +2.664
     - +5.995
     - +0.244
     - +0.059

Routing: global routing leaves 6 gcell edges one track over, which detailed
routing clears: 0 violations, 0 antenna violations, 4,974,694 um of wire and
597,505 vias. The flow's own report after extraction still reads -3.189 ns on
the port-to-port path from ``spi_cs_n`` to the ``spi_miso`` enable, from the
1.85 pF that its extraction puts on every port net (route-l3); the sign-off
command's extraction passes that path.

The finishing step places filler cells, streams the GDS with seal ring and
runs ``flow/fill.py``, a tiled fill of Activ, GatPoly, Metal1 to Metal5 and
both top metals, in about 90 s.
