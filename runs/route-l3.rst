route-l3: scan chains, clock tree, routing and GDS
==================================================

``make final THREADS=8`` takes the placed design of place-l3 (at a placement
density of 0.56 instead of 0.62) through scan stitching, the clock tree,
routing and the finishing steps to ``build/flow/7_final.gds`` in 10 minutes
on eight threads, synthesis included.

.. image:: route-l3.png
   :width: 400

The picture is made by ``make picture-final PICTURE=runs/route-l3.png
PICTURE_RESOLUTION=4`` from the final DEF.

Scan: four chains of 2,050, 2,050, 2,049 and 2,049 flops, stitched by location
after placement, with two lockup latches where chain 0 leaves the sample tree
and chain 3 enters the SPI tree; no chain ends on a synchronizer's first stage.
``scan_en`` reaches the 8,198 flops and 10 clock gates through a four-level
buffer tree. The scan shift simulation (``make scan-shift`` on the final
netlist) passes a walking one through every chain: 24,614 passed, 0 failed.

Clock tree: leaf clusters of 8 and a skew bound of 0.15 ns; each SRAM clock
is taken from the tree net that makes it arrive about 0.5 ns before the
register mean (0.44 to 0.54 ns measured).

.. list-table:: Timing at the clock tree stage, estimated wires (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, bist
     - +0.091
     - +3.276
     - +0.275
     - +0.100
   * - shift
     - +2.591
     - +5.966
     - +0.275
     - +0.100

Routing: global route ends with 2 tracks of overflow on 2 gcell edges in the
middle lane column, which detailed routing clears: 0 violations, 0 antenna
violations, 6,449,292 um of wire and 590,250 vias. The flow's own report
after routing reads -3.263 ns on the port-to-port path from ``spi_cs_n`` to the
``spi_miso`` pad's enable, because its extraction puts about 1.85 pF on every
port net; the sign-off command's extraction does not, and passes that path.

Finishing: filler cells without decap, the seal ring, the GDS merged with the
kit's cells, macros and pads, and metal fill on the metal layers only, since
the kit's fill of Activ and poly did not finish in time at this die size.

The first whole sign-off run on this layout stopped at once in every check
that reads the final netlist::

   ERROR rtl          0 of 1 items passed, 29 s
         error run: yosys exited with 1: ... Cannot add cell
         `\lane_slice[0].u_lane.dump_ram.u_macro_clock' because a signal with
         the same name was already created

The clock tree's SRAM buffers, like the scan enable buffers, had their nets'
names. Both now carry a ``_buffer`` suffix; the layout is otherwise unchanged.
