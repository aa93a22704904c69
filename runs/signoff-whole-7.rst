signoff-whole-7: first closing run of the balanced layout (failed, stopped)
==========================================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-7`` in
a fresh clone of commit ``6b02cf4`` with an empty ``build/``.
Its clock tree and ECO logs gave the same balance lines as layout F of
balance-1, and its slack the same figures.

The antenna check failed, and the run was stopped about 40 minutes in, with
DRC and LVS still running::

   FAIL  antenna      0 of 1 items passed, 125 s
           fail nets: 1 nets break an antenna rule: net5839 on Metal2 at
           lane_slice[1].u_lane.dump_ram.u_macro/A_ADDR[2] (ratio 238.15, at most 200.00)

``net5839`` runs 236 um down Metal2 from its driver into the pin.
The macro LEF gives ``A_ADDR[2]`` (and a few other pins of each macro) its
gate area on Metal3 only, while the port lies on Metal2.
The layout tool's antenna check and repair read the gate area as reached
from Metal3 up and found 0 violations after routing; sign-off counts it on
Metal2 as well.
Release 1.1 had no such Metal2 run into one of these pins.

The route, ECO and finish stages now enter the same gate area for Metal2 on
every SRAM pin that lacks it (``flow/antenna.tcl``), so the layout tool's
repair sees the run as sign-off does.
With that entry the layout tool's check of this layout reads the pin at a
ratio of 291.4 and finds two nets in violation.

Before it was stopped the run passed lock, design, size, placement, bench,
structure, grid, coverage, parasitics, slack (setup +0.170 ns, hold
+0.048 ns), corners, crossings (14 of 14), equiv, macros, power
(75.48 mW at typical) and ir; electrical was open on ``spi_miso`` as in
release 1.1.
Its faults check did not run; the 19 faults of this commit passed in a
faults run of their own on the working tree's build (``signoff run ...
--only faults``, 474 s).
