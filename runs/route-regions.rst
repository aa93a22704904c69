route-regions: lane regions at placement and global route
=========================================================

Placement trials of the lane regions on the RTL of release 1.0 (commit
``f5e0774``), with ``PLACE_INPUT`` set to the floorplan and grid database of
``make final``, judged at placement, after the clock tree and at global route
before detailed routing.
Commits ``268360f`` to ``cc8fc3f``.

Method
------

Global placement takes one region per lane over its column, one for the
shared logic across the band under the sample buffer with a strip by the
sample pads, and, from the second trial, one for the SPI slave in the strip
by the SPI pads (specification, Floorplan, Lane regions).
The copy band step keeps each register inside its region, and the regions are
then released, because the resizer and the detailed placer keep the cells of
no region out of every region and the regions cover the core.
A first trial that kept the regions found no room for 8,155 repair buffers,
moved cells up to 2,820 um in legalization and ended with -2.49 ns of setup at
placement.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Finding and change
   * - regions kept
     - repair found no room for buffers (``No room was found in the rows``);
       the regions are released after the band step
   * - regions released
     - every register inside its region, lanes 98.1 to 99.6% of their cell
       area inside; one capture register and three sample buffer capture
       registers had slipped out of their region, so every register is now
       held in its region by the band step
   * - first layout
     - the shared logic left the east strip empty and the SPI slave stood in
       the band about 700 um from its pads; repair put a ``buf_16`` between
       ``spi_cs_n``'s inverter and the ``spi_miso`` enable, +0.084 ns after
       the clock tree (1.0: +0.162); the SPI slave got the east strip as a
       region of its own (+0.106 ns)
   * - enable nets held
     - repair put two inverters before the pad enable at the clock tree
       stage; the enable nets are kept from repair after they are wired
       straight, +0.172 ns after the clock tree
   * - nearest site
     - the band step took the first row with a free site, and 12 sample
       buffer capture registers moved up to 948 um along a row (found by the
       review of the method); after the fix the capture registers of lane 0's
       dump macro still stood up to 142 um from their pins behind buffers,
       as in 1.0, because global placement puts them by their loads; they
       are now placed from their macro's pin, at most 32 um away
   * - synchronizers
     - four synchronizers, among them ``u_reset_control.u_samp_release_sync``
       at 234.6 um, had their stages more than 20 um apart; each second stage
       is now placed beside its first, at most 16.8 um away
   * - density 0.56
     - each region's cells spread evenly over its whole area: 6,102,849 um
       of routed wire, 20% over route-bands
   * - density 0.65
     - 5,759,693 um of routed wire, the same slack after the clock tree
       (+0.172 ns) and global route overflow cleared by detailed routing with
       0 violations; adopted

Placement at density 0.65 (``make check-floorplan``)::

   region    free um2  cells um2  density own cells own inside
   lane0       543121     318019    58.6%    307432      99.3%
   lane1       554132     321044    57.9%    306236      99.4%
   lane2       576578     320234    55.5%    309201      99.1%
   shared      453732     254994    56.2%    254961      94.3%
   spi          39997      15480    38.7%     14651      94.0%
   capture registers: 448, farthest 32.0 um from its macro pin (limit 50 um)
   synchronizers: 34, stages at most 16.8 um apart (limit 20 um)

The region densities count every placed cell, spares, tree and repair
buffers included.

Wire length
-----------

Half-perimeter wire length after the clock tree, by the regions that a net
joins (1.0's route-bands against the trial at density 0.56 with the SPI
region):

.. list-table::
   :header-rows: 1

   * - Nets
     - route-bands (um)
     - trial (um)
   * - within one lane
     - 3,078,978
     - 3,349,613
   * - within the shared logic
     - 591,368
     - 1,055,478
   * - SPI slave to shared logic
     - 27,783
     - 161,792
   * - lane to shared logic
     - 552,290
     - 597,981
   * - clock and scan
     - 334,043
     - 337,642
   * - all
     - 4,657,595
     - 5,601,976

The lanes stood as nearly square clouds in 1.0.
A lane region is about 384 um wide for the height of its macros and 540 um
above them, and 1,270 um tall, and wires that span a lane grow with its outline
(w + h against 2 sqrt(A), about 18% for this shape).
The shared logic spreads over a band 1,085 um wide, where 1.0 held it in a
cloud in the middle of the core, and the SPI slave's held frame and response
now cross 700 um to the host access logic.
A higher target density lets each region's cells stay nearer their
connections and took back a third of the rise.

Not done
--------

The region boxes were not varied beyond the lane top (1,240 and 1,270 um),
the strip widths and the SPI strip.
