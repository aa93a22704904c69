route-bands: copy separation designed in at placement
=====================================================

``make final THREADS=8`` at commit 2507510 (RTL of commit f5e0774): the
layout of route-l3-2 with the copies' registers placed in row bands, the
scrubber's corrected word among the copies, and a scan enable tree whose
leaves each serve one copy.
The run took about 10 minutes from synthesis to the filled GDS.

.. image:: route-bands-copies.png
   :width: 300

The picture shows lane 1's column from the core's south edge to the sample
buffer: the registers of copy 0 in red, copy 1 in green and copy 2 in blue,
the lanes' other cells in grey and the macros in dark blue.
It is drawn by ``make picture-copies PICTURE_COPIES=runs/route-bands-copies.png``
from the final database.

Cause
-----

On route-l3 and route-l3-2 the placer pulled the three copies of a bit
together, since they feed each other's voters every cycle.
On the final layout of route-l3-2, 4,420 of the 6,444 same-bit pairs that the
specification's list of copies gives (Protection, Copy separation in
placement) stood closer than 10 um, and 1,286 abutted.

Method
------

After global placement each register and clock gate of copy ``k`` moves to
the nearest free site in rows of copy ``k``'s bands, which repeat every 18
rows (three rows a copy, three empty rows between), and is held there.
Legalization, repair, scan stitching, the clock tree and routing then move
only the other cells, and every stage stops if a copy register has left its
band.
A trial of the method on the route-l3-2 netlist was reviewed before the first
recorded run, and the six findings stand as rows T1 to T6 of the design
review table.
Three of them changed the flow:

* the scrubber's ``corrected_data`` joined the copies (6,444 to 6,615
  registers),
* the scan enable tree's leaf level clusters each copy apart, since 933 leaf
  nets of the trial reached two or three copies,
* both checks require every bit once in each of copies 0, 1 and 2.

Two further runs were needed for the scan enable tree.
Setup repair at the clock tree stage removed leaf buffers and joined copies
on 8 nets again, and holding the whole tree fixed left the shift mode's hold
at -0.137 ns (slow) and -0.087 ns (fast) after the clock tree, because hold
repair could not add delay on it.
Only the leaf buffers are now held, which gives 0 shared nets and met hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-l3-2
     - route-bands
   * - Same-bit pairs under 10 um (final database)
     - 4,420 of 6,444
     - 0 of 6,615
   * - Closest same-bit pair
     - 0 um
     - 11.34 um
   * - Median same-bit gap
     - 7.56 um
     - 18.90 um
   * - Scan enable leaf nets reaching two copies
     - not measured
     - 0
   * - Setup WNS after the clock tree, func slow
     - +0.164 ns
     - +0.162 ns
   * - TNS after the clock tree
     - 0
     - 0
   * - Hold WNS after the clock tree, fast
     - +0.059 ns (shift)
     - +0.101 ns
   * - Setup WNS at placement, ideal clocks
     - +0.050 ns
     - +0.012 ns
   * - Global route overflow, cleared by detailed routing
     - 6 tracks, at most 2 on one edge
     - 7 tracks, at most 2 on one edge
   * - Detailed route violations
     - 0
     - 0
   * - Wire length
     - 4,974,694 um
     - 5,076,537 um
   * - Design area after the clock tree
     - 1,616,310 um2
     - 1,616,246 um2
   * - Placed utilization (``make check-floorplan``)
     - 55.4%
     - 55.6%

The band step moves the 6,615 registers 15.8 um on average and 119.8 um at
most.
Every same-bit pair now stands 11.34 um or more apart
(``make copy-distance-final``): 57% between 10 and 20 um, 40% between 20 and
50 um and none beyond 200 um.
The one-cycle vote-and-add and the state word path were not changed, and the
worst setup path remains the ``spi_cs_n`` to ``spi_miso`` enable path.

Scan: four chains of 2,050, 2,050, 2,049 and 2,049 flops with four lockup
latches. ``scan_en`` reaches 8,198 flops and 10 clock gates through 1,177
buffers in four levels, of which 1,028 are leaves.

What was not done
-----------------

The placement leaves each lane's logic free. The macros stand in their
planned columns, but lane 1's logic lies mostly in lane 0's column and
lane 0's above it, as on route-l3-2. A trial with one placement region per
lane column stopped at detailed placement, because the band step does not yet
keep a register inside its lane's region, and it was not pursued.
The clock leaves of copies without a gate of their own, the upper levels of
the scan enable tree and the cells that drive each copy's registers are not
separated (review rows T2 to T4).
