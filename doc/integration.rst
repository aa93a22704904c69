=============================
Blanes-CORR integration notes
=============================

Blanes-CORR is a radiation-tolerant 18-channel GNSS correlator in IHP SG13G2
with a 64-pad ring that keeps the previous part's CQFP-64 pinout.
It has three lanes of six channels.
The planned 24 channels (four lanes) are not reached at the planned size.
A four-lane part with 24 channels on a larger die is built from the same RTL
and is not yet released (section Four-lane part).
It takes 3-bit I and Q samples of L1 and L5 from the RF front end and gives
1 ms early, prompt and late I/Q dumps of each channel to a host over SPI.
The pins, registers and word layouts are given in the Blanes-CORR interface,
and the design behind them in the Blanes-CORR specification.
The figures below come from the layout of release 1.5, made from the RTL by
the whole flow and judged in its closing run ``signoff-whole-13``, and from
run ``figures-15``, which rebuilt the same layout (equal final DEF checksum)
and ran the checks whose figures the closing run's record does not give.
Each measured figure names its run (section Release 1.5).

Die and pad ring
================

Coordinates are in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Item
     - Extent
     - Note
   * - die
     - (0, 0) to (2476, 2476)
     - square
   * - seal ring
     - outer 70 um of each edge
     - the kit's seal ring
   * - bond pads
     - 70 to 140 um from each edge
     - 70 x 70 um on TopMetal2, one on each pad cell
   * - pad cells
     - 140 to 320 um from each edge
     - 80 x 180 um, 16 on each edge, with the kit's corner cells
   * - core ring
     - 5 to 30 um outside the core
     - ``VSS`` outside, ``VDD`` inside, 10 um wide, 5 um apart
   * - core
     - (362.88, 362.88) to (2110.56, 2113.02)
     - 1,747.68 x 1,750.14 um
   * - keep-out
     - (1660.56, 1663.02) to (2110.56, 2113.02)
     - the northeast 450 x 450 um of the core

The ring holds 35 signal pads, six core ``VDD`` and six core ``VSS`` pads, and
17 I/O supply pads.
The core runs at 1.2 V (1.08 V to 1.32 V over the corners) and the I/O
at 3.3 V.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Edge
     - Pads
     - Signals
     - Supply
   * - west
     - 1 to 16
     - ``core_clk``, ``samp_clk``, ``samp_data[11:0]``
     - one ``VDD``/``VSS`` pair
   * - south
     - 17 to 32
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - one core pair
   * - east
     - 33 to 48
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``err_corr``, ``err_uncorr``
     - two core pairs, five I/O supply pads
   * - north
     - 49 to 64
     - none
     - two core pairs, eleven I/O supply pads

Pads are numbered as the package pins, counter-clockwise seen from above,
with pad 1 at the north end of the west edge.
The Blanes-CORR pinout gives every pad with its side, name, direction, pad
cell, drive, board load, supply domain and bond pad centre.
It is generated from the final layout and checked against it by
``make pinout-check``.
The I/O supply pads alternate ``IOVDD`` and ``IOVSS`` and feed the I/O ring
around the die.
The north end of the east edge and the east end of the north edge, beside
the keep-out, hold supply pads only.

Supplies and power
==================

The core grid is fed from the twelve core pads alone, each joined to the core
ring by a strap across its rail, drawn as three fingers of 16.49 to
18.34 um, 5 um apart, each with its own via arrays, since the kit asks for
slits in TopMetal1 and TopMetal2 wider than 30 um.
Where a core strap of the pad's net on the same layer reaches into the gap
between two fingers, the gap is closed over that depth alone, at most 25 um
(ten such bridges on seven straps).
The currents below come from the sign-off command's static drop analysis of
the final layout at the peak workload (all channels tracking noise-like
samples while the scrubber and dump reads run), read by ``make ir-em`` in run
``figures-15``.
The pads of each rail carry the rail's whole current.
The analysis solves the grid at 1.25 times the workload's power, and the
workload column is its current divided by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - Pad
     - Pin
     - Edge
     - Workload (mA)
     - 1.25 x workload (mA)
   * - 8
     - ``VSS``
     - west
     - 12.2
     - 15.25
   * - 9
     - ``VDD``
     - west
     - 9.0
     - 11.26
   * - 24
     - ``VDD``
     - south
     - 14.1
     - 17.62
   * - 25
     - ``VSS``
     - south
     - 14.7
     - 18.41
   * - 36
     - ``VDD``
     - east
     - 10.4
     - 13.06
   * - 37
     - ``VSS``
     - east
     - 10.2
     - 12.73
   * - 42
     - ``VDD``
     - east
     - 11.4
     - 14.20
   * - 43
     - ``VSS``
     - east
     - 7.5
     - 9.36
   * - 54
     - ``VSS``
     - north
     - 7.9
     - 9.93
   * - 55
     - ``VDD``
     - north
     - 9.0
     - 11.26
   * - 59
     - ``VSS``
     - north
     - 11.5
     - 14.34
   * - 60
     - ``VDD``
     - north
     - 10.1
     - 12.61

At 1.25 times the workload's power the worst static drop is 0.586% on
``VDD`` and 0.621% on ``VSS``, against 2% per rail, and the worst strap,
via and pad connection carry 0.497 (a Metal1 rail), 0.379 (a TopVia2 cut of
a pad strap) and 0.059 (a pad strap's finger) of 70% of the technology LEF's
DC limits (``signoff-whole-13``; report ``blanes_corr_ir_em.rpt`` of
``figures-15``).

The power of the peak workload comes from the sign-off power check on the
final netlist, with extracted wires and the workload's activity.
The totals are those of ``signoff-whole-13``: the typical corner from its
power check, the slow and fast corners from the same check run alone with
its corner changed (``make power-corners``, in the same run).
The parts come from the same checks in ``figures-15``, whose totals are the
same.
Glitch power is left out, because the activity comes from a simulation
without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Corner
     - Total (mW)
     - Clock (mW)
     - Macros (mW)
     - Pads (mW)
     - Leakage (mW)
     - Run
   * - slow (1.08 V, 125 C)
     - 63.28
     - 17.5
     - 1.7
     - 0.1
     - 0.08
     - ``signoff-whole-13``, ``figures-15``
   * - typical (1.2 V, 25 C)
     - 76.98
     - 21.5
     - 1.9
     - 0.2
     - 0.02
     - ``signoff-whole-13``, ``figures-15``
   * - fast (1.32 V, -40 C)
     - 94.59
     - 26.2
     - 3.4
     - 0.2
     - 0.04
     - ``signoff-whole-13``, ``figures-15``

The core rail carries 76.8 mW of the typical figure, and the pads' own
power is the rest.
The drop and the pad currents above are taken at 1.25 times the core rail's
share, 96.0 mW.
The pads' power reads 0.2 mW where release 1.0 read 1.6 mW, and the cause
was not examined.

Keep-out for the analog group
=============================

The keep-out is left empty for the dose monitor and ESD clamp that the
analog group adds.
It holds no cells, no routing and no power straps on any layer from
``Cont`` to ``TopMetal2``, and no signal of the core reaches it.
The LEF view obstructs it on every metal layer.
The core grid's straps stop at its edges, and the core ring carries the
current of the supply pads beside it.

The core ring runs along the keep-out's north and east sides, outside the
core, and is where the analog block takes its core supply.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Net
     - Side
     - Layer
     - Extent
   * - ``VDD``
     - east
     - TopMetal1
     - x 2115.56 to 2125.56
   * - ``VDD``
     - north
     - TopMetal2
     - y 2118.02 to 2128.02
   * - ``VSS``
     - east
     - TopMetal1
     - x 2130.56 to 2140.56
   * - ``VSS``
     - north
     - TopMetal2
     - y 2133.02 to 2143.02

A strap to ``VSS`` must cross the ``VDD`` ring on the other top metal.
The nearest core pads are 42 and 43 on the east edge and 54 and 55 on the
north edge.
The I/O supplies lie in the pad cells' rails beyond the core ring, next to the
I/O supply pads 44 to 53.
The GDS holds floating density fill in the keep-out as everywhere else inside
the seal ring, because the density rules are judged on every window of the
die.
That fill must be removed where the dose monitor and clamp are drawn, and
the density of the windows over them checked again.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 132.99 MHz
     - the front end's synthesizer, 13 x 10.23 MHz, or the tester at 20 MHz
       in scan
   * - ``samp_clk``
     - 20.46 MHz
     - forwarded by the front end with ``samp_data``, 2 x 10.23 MHz
   * - ``spi_sck``
     - up to 20 MHz
     - the host, idle low between frames

``core_clk`` and ``samp_clk`` must come from one reference.
The lanes need 3,265 of the 3,328 core cycles of a block (six passes and one
idle cycle), so a core clock more than 1.9% slow against the sample clock
makes the lanes overrun.
Their phase relation is free.
``core_clk`` must run for the reset to be released and for each SPI command,
and ``samp_clk`` must run for a sample-path reset to be released.
The front end launches ``samp_data`` between 2 ns and 22 ns after each
rising edge of ``samp_clk``.

Board drivers and loads
=======================

The timing of every pin assumes a board driver equal to the kit's
``sg13g2_buf_4`` at each input and a load of 10 pF at each output.
Every output pad drives 16 mA, and ``spi_miso`` is tri-state.
The pinout lists them pin by pin.
The 10 pF on ``spi_miso`` lies beyond the kit's pad tables (see
`Known limits`_).

Reset and bring-up
==================

``rst_n`` asserts asynchronously and may be pulsed without clocks, but its
release needs ``core_clk`` and ``samp_clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain
     - Release of ``rst_n``
     - Then
   * - core
     - through three two-stage synchronizers, one per copy, on ``core_clk``
     - memory initialization for 64 cycles, about 0.5 us
   * - sample
     - through one two-stage synchronizer, two or three ``samp_clk`` edges
       after the pin rises
     - samples are taken, no block starts before initialization ends
   * - SPI
     - at once, with ``spi_sck`` low until at least 30 ns after the pin
       rises
     - frames answer with ``INIT`` set until initialization ends

``test_mode``, ``scan_en`` and ``bist_en`` are held low for normal operation.
A typical bring-up takes these steps:

1. Hold ``rst_n`` low while the supplies and clocks settle, then release it.
2. Send a READ of ID, followed by a NOP, and repeat until the NOP's response
   has READY = 1 and INIT = 0.
   Frames must be at least 0.5 us apart.
   ID reads ``0x0003_424C_4352`` with three lanes.
3. Write ``0x3`` to CONTROL to set ``SAMPLE_RESET`` with the scrubber
   enabled, and read STATUS until BLOCK_ACTIVE is 0.
4. For each channel to be used, write CARRIER_FREQ (word 1), CODE_FREQ
   (word 2) and then SETUP (word 0) with ``enable`` = 1, and read each back.
   Channels left alone keep the zero word and stay disabled.
5. Clear ERR (write ``0x1FF``) and IRQ_STATUS (write ``0x7``), and set
   IRQ_ENABLE, usually to ``0x3`` for EPOCH and ERROR.
6. Write ``0x2`` to CONTROL to release ``SAMPLE_RESET``, and read STATUS
   until SAMPLE_RESET_ACTIVE is 0.

Every configured channel then restarts at its first swap, with its carrier
and code phases at zero on sample 0 of the first block after the release
(Blanes-CORR interface, section Sample port).
That sample is the host's time reference for all channels.

A ``SETUP`` write restarts a channel, for example to change its signal or
PRN.
A write of CARRIER_FREQ or CODE_FREQ alone retunes a running channel without
a restart, and takes effect at the channel's next swap, within one block
(25 us).

Channel words
=============

A frequency word is the frequency divided by 20.46 MHz, times 2^32, modulo
2^32.
The carrier word is the residual carrier frequency of the wanted signal in the
front end's output, Doppler included, and a negative frequency is written as
its two's complement.
The code word is the chip rate, Doppler included, nominally ``0x0CCCCCCD`` for
L1 C/A and ``0x80000000`` for L5.
The code init field of SETUP holds the initial state of G2 (C/A) or XB (L5)
for the wanted PRN as the GPS signal specifications list it, with stage 1 in
the field's lowest bit.

The SPI shift register and the held frame are not triplicated, so the host
reads back each setup and frequency write.

Dump reads
==========

Each channel writes its early, prompt and late dumps at the end of every code
epoch (1 ms for both L1 C/A and L5) and sets ``IRQ_STATUS.EPOCH``.
The channels' epochs are not aligned with each other, so the host reads on a
schedule rather than on each interrupt.
For each channel it keeps the number ``n`` of the next epoch it expects, 0
after a restart, and reads the three words of bank ``n[0]`` at dump address
``0x2000 + lane * 0x40 + n[0] * 32 + slot * 3 + k``.
From epoch 2 on, a word whose epoch field equals ``n[7:0]`` belongs to epoch
``n``.
A word with an older number means the epoch has not closed yet, and the host
reads again later.
The bank is rewritten two epochs later, so the host has about 2 ms to read a
dump.

Epochs 0 and 1 need one more check, because until the new run overwrites
them the banks hold the zero words of the memory initialization or the
former run's dumps, whose epoch field can also read 0 or 1.
The host takes the words of epoch ``n`` = 0 or 1 only once word 4 of the
channel (CODE_PHASE, epoch count in ``[47:32]``) shows a count above ``n``.
Word 4 holds the new run's count from 30 us after the end of the ``SETUP``
frame while blocks arrive, and at bring-up from 50 us after the end of the
frame that clears ``SAMPLE_RESET``.
A read of word 4 before then can return the former run's count.

The reads are pipelined, since each frame carries the next READ and returns
the previous one's data.
Reading the 18 x 3 = 54 dump words takes 55 frames of 72 bits.
With the 0.5 us gap between frames, that is 55 x 4.1 us = 226 us of each
millisecond at 20 MHz, about 23% of the link.
Writing both frequency words of all channels each millisecond adds 36 frames
(148 us), which leaves about 60% of the link free.

Errors and interrupts
=====================

``err_corr`` reports a corrected error, which needs no action, since the
scrubber and the lanes' write-back repair memory words.
``err_uncorr`` needs the host's attention.
It reads ERR, ERR_LOG and CH_ERR, and rewrites words 1, 2 and 0 of each
channel set in CH_ERR, with ``enable`` = 1 in SETUP, which restarts it.
The restarted channel must run, because only a processed pass rewrites words
3 to 8, and a disabled channel's swap still checks them and would find the
bad word again at every block.
Once the channels have run one pass, 30 us after the end of the last
``SETUP`` frame while blocks arrive, the host clears ERR and ERR_LOG, and last
``IRQ_STATUS.ERROR``.
A channel that is to stay off is then disabled by a further ``SETUP`` write.

An uncorrectable dump word is left as it is by this response, since dump
words are read only and a disabled channel writes no dumps.
The scrubber reports it at every sweep (``ERR.SCRUB_UNCORR``), and CH_ERR
stays empty.
The host takes the lane, address and bank from ERR_LOG (bank ``address /
32``, slot ``(address mod 32) / 3``) and runs the owning channel, enabled and
with its frequency words set, until it has closed an epoch into that bank.
After a restart that is when word 4 shows a count above the bank number,
about 2 ms at most at the nominal code rate.
The host then clears the error registers as above.

An uncorrectable word at an address that holds no word (ERR_LOG address 9,
19, 29, 39, 49, 59 or 60 to 63 of a state macro, or 18 to 31 or 50 to 63 of a
dump macro) needs only the clear.
The scrubber writes the zero word there when it reports the word, so
``err_uncorr`` stays low after the clear, provided ``SCRUB_ENABLE`` is 1.

``ERR.OVERRUN`` means the sample stream was broken, and the host discards the
dumps closed in the blocks around it.
A bad sample word is reported in every pass by every lane, so the error
counters rise by several counts for one word.
``irq``, ``err_corr`` and ``err_uncorr`` are levels held until cleared over
SPI, and the host can read them asynchronously.
They change only on every second core cycle.

Memory BIST
===========

1. Hold ``rst_n`` low, set ``bist_en`` high with ``test_mode`` and
   ``scan_en`` low, and run ``core_clk`` at 132.99 MHz.
2. Release ``rst_n``.
   March C- runs on all eight macros in parallel, 2,560 operations on the
   256-word macros.
3. Wait for ``bist_done``, or poll the BIST register over SPI.
   ``bist_fail`` and BIST bit 1 report a mismatch, and BIST bits 9 to 2
   name the failing macros.
4. Hold ``rst_n`` low, clear ``bist_en`` and release ``rst_n`` to return to
   normal operation, which initializes the memories again.

``bist_done`` rises 2,571 core cycles after the release of ``rst_n``, which is
19.33 us at 132.99 MHz (simulation of the final netlist, run
``signoff-whole-13``).
During BIST the registers can be read over SPI, and memory accesses are
refused.
Every response then has INIT set, and READY shows as usual.

Scan
====

Scan uses four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``.
With ``test_mode`` high, ``core_clk`` from the pad clocks the core, sample and
SPI trees, and ``rst_n`` drives the resets directly.
The tester holds these levels:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Level
     - Reason
   * - ``test_mode``
     - 1
     - ``core_clk`` on all trees, reset synchronizers bypassed
   * - ``scan_en``
     - 1 to shift, 0 to capture
     - also the clock gates' test enable
   * - ``bist_en``
     - 0
     - memory BIST idle
   * - ``rst_n``
     - 1 after one low pulse
     - drives every register's reset in scan
   * - ``spi_cs_n``
     - 0
     - high resets the SPI frame flops asynchronously in every mode
   * - ``samp_clk``, ``spi_sck``
     - 0
     - not used in scan

The chains shift at up to 20 MHz, and the scan pins are timed at 20 ns input
and output delay against ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 14 26

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,051
     - 2 (to the sample tree and back)
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,050
     - none
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,050
     - none
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,050
     - 2 (to the SPI tree and back)

One load takes 2,052 shifts, 102.6 us at 20 MHz (``figures-15``, scan report).
The 84 spare flip-flops stand outside the chains with their scan enables
tied low, and the scan report lists them apart.
The order of every chain, its first and last flops and its lockup latches
come with the scan-inserted netlist in ``blanes_corr_scan_chains.txt`` and
``blanes_corr_scan.rpt``.
Each chain starts on core flops and ends on a core flop with a reset, so
``scan_out`` is known after reset in every mode, although it is read only in
shift.

Copy separation
===============

The outlines of registers that hold the same bit in different copies must be
at least 10 um apart in every placed database, so that one strike cannot
upset two copies of a bit.
The process has no published heavy-ion data, so 10 um is an assumed
separation.
It lies well above the few micrometres over which one strike at normal
incidence shares charge in bulk CMOS, and it is to be revisited when data
exist.
Strikes at grazing incidence are outside it.

Placement keeps each copy's registers and clock gates in row bands of their
own, with three empty rows (11.34 um) between bands of different copies.
Below each copy's root, its clock gate or a root buffer, the clock tree, the
scan enable tree and the core reset tree serve that copy alone, and their
buffers stand in the copy's bands as its registers do.
In the final layout every same-bit pair of registers (6,702 pairs), and every
tree buffer (3,319 below 96 roots) against the other copies' tree buffers and
registers, stands at least 11.34 um apart (``signoff-whole-13``; pair and
buffer counts from ``figures-15``).
The shared parts of the trees above the roots (the pads, the clock trunks,
the upper scan enable tree and the ``rst_n`` net) and the cells that drive
each copy's registers are not separated.

Spare cells
===========

The core carries 140 gate groups on a grid of 13 x 13 tiles, every standard
cell within 100 um of one, and 28 triples of spare scan flip-flops, one
member in each copy's band, on its copy's clock and named under its copy.
``make handoff`` writes ``blanes_corr_spares.txt`` with the name, cell, copy,
place and region of every spare cell.
A metal-only change connects a group's gates and ties, or all three members
of a triple for a triplicated register.
The spares' inputs are tied low, the flip-flops' resets high, and their
outputs open.
The Blanes-CORR specification, section Spare cells, gives the grid and the
contents.

In release 1.5 no spare cell is in use.
Free for later changes are 2,100 gates (280 ``nand2``, 280 ``nor2``, 280
``inv``, 280 ``mux2``, 140 ``nand3``, 140 ``a21oi``, 140 ``o21ai``, 280
``xor2``, 140 ``xnor2``, 140 ``buf_4``), 868 ties and 28 triples of
flip-flops (24 in the lanes, 4 in the register file), 3,052 cells and
37,290 um2 in all, 3.01% of the design's cell area.
The farthest standard cell lies 97.33 um from a gate group
(``figures-15``, ``blanes_corr_spares.txt``).

Hand-off views
==============

``make handoff`` writes every file into ``build/handoff`` from the final
layout, and ``manifest.txt`` there names each file with its checksum, corner
or mode, the layout and run it came from and the commit.
Each timing view, corner and mode is written in a session of its own, because
a model written with several corners loaded takes the slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Made from
     - Use
   * - ``blanes_corr.gds``
     - the final GDS with seal ring and density fill, copied
     - tape-out, and the analog group's additions in the keep-out
   * - ``blanes_corr.v``
     - the routed netlist with stitched scan chains, bond pads and antenna
       diodes, without fill cells, taps and pad-ring fillers
     - gate-level timing with the SPEF, simulation and equivalence
   * - ``blanes_corr_scan.v``
     - the placed netlist with stitched scan chains, before the clock tree
     - test patterns
   * - ``blanes_corr.lef``
     - an abstract of the routed database, with each pin on its TopMetal2
       bond pad and obstructions over the used metal and the whole keep-out
     - placing the die in a larger assembly
   * - ``blanes_corr_slow.lib``, ``blanes_corr_typ.lib``,
       ``blanes_corr_fast.lib``
     - a timing model of one corner, with only that corner's cell, pad and
       SRAM libraries and SPEF loaded, the ``func`` constraints without the
       board's driving cell, and propagated clocks
     - timing the die as one cell at the board or a parent level
   * - ``blanes_corr_slow.spef``, ``blanes_corr_typ.spef``,
       ``blanes_corr_fast.spef``
     - extraction of every routed net with coupling capacitance, at the max,
       nominal and min RC corners
     - timing ``blanes_corr.v`` at the slow, typical and fast corners
   * - ``blanes_corr_func.sdc``, ``blanes_corr_shift.sdc``,
       ``blanes_corr_bist.sdc``
     - the mode's constraints read on the routed design, with propagated
       clocks
     - timing ``blanes_corr.v`` with the SPEF in each mode
   * - ``bondpad_70x70.lib``, ``bondpad_70x70.v``
     - the bond pad's one-pin timing view and model
     - linking ``blanes_corr.v``, which holds the bond pads
   * - ``pinout.rst``
     - the final DEF and the board settings of the constraints
     - bonding and board design
   * - ``blanes_corr_ir_em.rpt``
     - the whole sign-off run's drop analysis of the final layout, at 1.25
       times the workload's power
     - supply design
   * - ``blanes_corr_scan_chains.txt``, ``blanes_corr_scan.rpt``
     - the stitched chains and their shift simulation on the final netlist
     - test patterns and the tester's setup
   * - ``blanes_corr_bist_clean.log``, ``blanes_corr_bist_stuck.log``
     - BIST simulation of the final netlist with clean macros and with one
       stuck data bit
     - the BIST procedure and its result
   * - ``blanes_corr_spares.txt``
     - the spare check of the final layout
     - metal-only changes

The SPEF is extracted from the final DEF by the extractor that sign-off
runs, with the kit's rules file at nominal RC and the technology LEF's cut
resistance.
The slow and fast SPEF carry its capacitance scaled by 1.12 and 0.88 in their
``C_UNIT`` line, which are the max and min RC corners of sign-off.
The 35 nets between a pad and its bond pad or port have no wire, and the
SPEF, like sign-off's, leaves them out, since the pads' Liberty holds their
pins' capacitance.
The 2,324 open outputs of the spare cells have no parasitics either.
The setup and hold arcs of the inputs and the clock pins' limits include
the 5% derates of the constraints, but the clock-to-output arcs do not.
The models also leave out the exceptions that end at ports (the two-cycle
status levels, the 50 ns bound from ``core_clk`` to ``spi_miso`` and the
false paths to ``scan_out``), so these must come from the parent's
constraints, as they stand in the SDC views.
The models give ``IOVDD`` the core voltage of their corner, which a
power-aware reader must correct.
The supply bond pads appear in the netlist with their pin tied to a constant.

``make handoff`` then loads every view in fresh sessions as chip integration
does, and fails on any error and on any message of a missing cell, pin or
net.
The first session reads the die's LEF and its three models beside the kit's
and links a netlist holding one die.
The second links ``blanes_corr.v`` against the kit's libraries, reads the
three SPEF files and the three SDC files and checks that every driven net is
annotated.
The third links ``blanes_corr_scan.v`` and reads the ``shift`` constraints.
Their logs stay in ``build/handoff`` as ``load_abstract.log``,
``load_netlist.log`` and ``load_scan.log``.
Nine more sessions time ``blanes_corr.v`` with one SPEF and one SDC each, in
the timer that sign-off runs, and ``make handoff-check`` fails where a mode's
worst setup or hold slack at a corner differs from sign-off's on the same
layout by more than 10 ps.
Timing with several corners loaded in one session, or in the layout tool's
own timer, gives other figures (see ``handoff-4``).
The check also holds the LEF to every pin on its layer and an obstruction
over the keep-out, every model to all ports and the arcs of every port with a
budget in ``func``, and each SPEF to every routed net and no other.
The clock-to-output of ``spi_miso`` at 10 pF must fall from the slow through
the typical to the fast model.
The manifest gives the checksums of the GDS and DEF that sign-off's DRC, LVS
and timing read, beside those of the handed-over files.

Sign-off proves its own netlist, written from the same DEF, equal to the RTL.
``make equiv-handoff`` proves the handed-over ``blanes_corr.v`` and
``blanes_corr_scan.v`` equal to the RTL as well, with ``scan_en`` held low.
The scan output pads, which carry the chains' ends in these netlists and a
constant in the RTL, and the bond pads, which have no function, are left out
of the comparison.

Errata of release 1.2
=====================

A functional review of release 1.2 found three faults that a host sees at
the pins and one inconsistency (Blanes-CORR design review, rows X1 to X4).
Release 1.3 fixes X1 to X3 as a metal-only change, releases 1.4 and 1.5
hold the same fixes in their RTL, and all three keep X4 as it was.
On a part of release 1.2 the host avoids them as the table says.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - What the host sees on release 1.2
     - How software avoids it on release 1.2
   * - X1
     - An ``INJECT`` write that reaches the register file in the cycle in
       which an armed injection is applied is lost: ``INJECT`` reads 0 and
       nothing is injected. One that reaches it in the next cycle stays
       armed for good and is never applied, since the target's busy flag
       falls only when ``INJECT`` is cleared.
     - Write ``INJECT`` only when it reads 0, that is, after the previous
       injection was applied. To cancel an armed injection, write 0 and read
       back 0. If ``INJECT`` is still armed a block after its target should
       have taken it, write 0, then the injection again.
   * - X2
     - A ``SETUP`` write to a slot-0 channel (channels 0, 6 and 12) that is
       granted one or two cycles before a block's first pass is read by that
       pass without a restart: the channel runs one block with the new
       setup over its old carrier and code phase and epoch count, can close
       an epoch and dump with the old count, and restarts one block late.
     - After writing words 0 to 2 of a channel, wait two blocks (2 ms) and
       write word 0 again with the same value, then discard the channel's
       dumps and ``EPOCH`` interrupts until the block after that second
       write. The second write restarts the channel from the new setup.
   * - X3
     - A kind 4 injection is applied to the first word of the write-back.
       For 6 of the 36 slot and address bit pairs (slot 0 bit 2, slot 1 bit
       1, slot 3 bits 1 and 2, slot 4 bit 2, slot 5 bit 1) a later word of
       the same write-back overwrites the misplaced word: nothing is
       reported, and the channel runs on from the previous block's carrier
       phase.
     - Use kind 4 only with the other 30 pairs.
   * - X4
     - The lane's swap read of a state word with a wrong tag and one
       corrected bit sets both ``STATE_CORR`` and ``STATE_UNCORR``.
     - Such a word needs an upset in a misplaced word and no register access
       can make it. The host treats ``STATE_CORR`` beside ``STATE_UNCORR`` as
       part of the same event. Releases 1.3 to 1.5 behave the same.

Release 1.5
===========

Release 1.5 is commit ``936df97``, closed by the sign-off run
``signoff-whole-13`` from a clean checkout, with the kit's extra rule deck
in the DRC.
It keeps the RTL, constraints, floorplan, pad ring, outline, regions, copy
bands and spare-cell grid of release 1.4, and the register interface is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Part
     - Change
   * - pad straps
     - Each core supply pad's strap to the core ring is drawn as fingers on
       TopMetal1 and TopMetal2 (section Supplies and power), where release
       1.4 drew one strap as wide as the pad's rail (65 um), beyond the
       kit's 30 um bound for metal without slits.
   * - layout
     - The flow places and routes the core again from the RTL, so every
       layer differs from release 1.4's: 41,646 of the 83,610 standard cell
       instances stand where an instance of the same cell stood in release
       1.4, with the same orientation (``slits-1``).

The hand-off of release 1.5 has no list of changed masks and no record of a
change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (``signoff-whole-12``)
     - Release 1.5 (``signoff-whole-13``)
   * - Worst setup, every mode (slow corner)
     - +0.164 ns
     - +0.164 ns
   * - Worst hold, every mode (fast corner)
     - +0.059 ns
     - +0.043 ns
   * - Power of the peak workload: typical, slow, fast
     - 77.09, 63.38, 94.72 mW
     - 76.98, 63.28, 94.59 mW
   * - Cell area, spares included
     - 1,275,579 um2
     - 1,277,880 um2
   * - Routed wire
     - 5,948,573 um
     - 5,953,270 um
   * - Static drop at 1.25 x power, VDD and VSS
     - 0.594%, 0.622%
     - 0.586%, 0.621%
   * - Supply EM, worst against 70% of the LEF limit
     - 0.500
     - 0.497
   * - Worst core pad current at 1.25 x power
     - 18.8 mA
     - 18.4 mA
   * - Copy skew at slow: median, worst
     - 61.6, 234.6 ps
     - 55.5, 214.4 ps
   * - SPI side's release from ``rst_n``: slow, fast
     - +23.62, +26.53 ns
     - +24.06, +26.70 ns
   * - Scan chains
     - 2,051, 2,050, 2,050, 2,050 flops
     - 2,051, 2,050, 2,050, 2,050 flops
   * - Spare cells in use
     - none
     - none

Release 1.4
===========

Release 1.4 is commit ``2d3aa06``, closed by the sign-off run
``signoff-whole-12`` from a clean checkout.
It is laid out again from the RTL by the whole flow, with the floorplan, pad
ring, outline, regions, copy bands and spare-cell grid of release 1.2.
The register interface is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Part
     - Change
   * - scrubber
     - A word with an error at an address that holds no word (word 9 of
       every slot and words 60 to 63 of a state macro, words 18 to 31 of
       each bank of a dump macro) is replaced by that address's zero word.
       A misplaced or twice-upset word there is therefore reported once, and
       the host's clear ends the report (section Errors and interrupts).
       Releases 1.2 and 1.3 leave such a word in place, and the scrubber
       reports it again at every sweep until ``rst_n``.
   * - constraints
     - The SPI side's release from ``rst_n`` is timed as recovery at the
       first ``spi_sck`` edge that the interface allows, 30 ns after
       ``rst_n`` rises, with the ``spi_sck`` tree counted.
       ``make spi-reset`` gives a worst slack of +23.62 ns at the slow
       corner and +26.53 ns at the fast corner, in ``func`` and ``bist``.
   * - layout
     - A buffer stands beside the input pads of ``bist_en`` and
       ``test_mode``, and no lockup latch follows a synchronizer's first
       stage in the scan chains.

Release 1.3 (commit ``38533ce``, run ``signoff-whole-10``) was release 1.2's
layout with the fixes of X1 to X3 made by spare cells and metal only
(Blanes-CORR specification, section Metal-only changes).
Release 1.4 holds those fixes in its RTL, with the behaviour given in the
Blanes-CORR interface (sections Error injection and Requests that meet), and
no spare cell is in use.
The metal-only change (``eco/``) stays in the tree outside the build and
builds at commit ``97998a3`` and before.
The hand-off of release 1.4 has no list of changed masks and no record of a
change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``signoff-whole-10``)
     - Release 1.4 (``signoff-whole-12``)
   * - Worst setup, every mode (slow corner)
     - +0.170 ns
     - +0.164 ns
   * - Worst hold, every mode (fast corner)
     - +0.047 ns
     - +0.059 ns
   * - Power of the peak workload: typical, slow, fast
     - 75.68, 62.25, 93.01 mW
     - 77.09, 63.38, 94.72 mW
   * - Cell area, spares included
     - 1,274,425 um2
     - 1,275,579 um2
   * - Routed wire
     - 5,936,972 um
     - 5,948,573 um
   * - Static drop at 1.25 x power, VDD and VSS
     - 0.586%, 0.601%
     - 0.594%, 0.622%
   * - Supply EM, worst against 70% of the LEF limit
     - 0.473
     - 0.500
   * - Copy skew at slow: median, worst
     - 61.0, 194.0 ps
     - 61.6, 234.6 ps
   * - Scan chains
     - 2,050, 2,050, 2,050, 2,051 flops
     - 2,051, 2,050, 2,050, 2,050 flops
   * - Spare cells in use
     - 156 gates and one triple
     - none

Four-lane part
==============

The four-lane part, ``blanes_corr24``, has 24 channels and ten SRAM macros on
a 2,684 um square die in the same 64-pad ring and CQFP-64 pinout, with the
same pins, pad cells, commands and register addresses.
It has reached its first full pass (run ``signoff-24-1``), is not signed off
and must not be taped out; this section lists what a chip team should
expect to change.
That pass predates the changes of releases 1.4 and 1.5, which the four-lane
part takes in its next run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Three lanes (release 1.5)
     - Four lanes (first full pass)
   * - die
     - 2,476 um square
     - 2,684 um square
   * - pad pitch, pad 1's bond pad
     - 114.75 um, y = 2,099 um
     - 127.75 um, y = 2,300 um
   * - pinout table
     - Blanes-CORR pinout (``doc/pinout.rst``)
     - the four-lane pinout (``doc/pinout_blanes_corr24.rst``)
   * - ID register
     - ``0x0003_424C_4352``
     - ``0x0004_424C_4352``
   * - BIST macros and fail bits
     - 8, bits 9 to 2
     - 10, bits 11 to 2
   * - dump reads a millisecond
     - 54 words, 55 frames (226 us)
     - 72 words, 73 frames (299 us)
   * - typical power of the workload
     - 77.0 mW
     - 99.6 mW
   * - worst core pad current at 1.25 times that power
     - 18.4 mA
     - 28.0 mA
   * - hand-off views
     - ``blanes_corr*`` in ``build/handoff``
     - ``blanes_corr24*`` in ``build/blanes_corr24/handoff``

``make handoff PART=blanes_corr24`` writes the four-lane views, which keep
the top module and cell names of the three-lane part.
The Blanes-CORR interface gives every field that follows the lane count for
both parts, and the Blanes-CORR specification, section Four-lane part, the
outline, floorplan and grid.

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - ``spi_miso`` load
     - The board's 10 pF and the pad's own pin give 10.25 pF, beyond the
       10 pF end of the tables of every tri-state pad in the kit.
       The kit's netlist of the pad, simulated into 10.25 pF, is 0.02 to
       0.04 ns slower than into 10 pF, and ``spi_miso`` keeps +0.165 ns on
       its enable path at the slow corner with the table's delay plus that
       increase (``figures-15``, ``make miso-pad``).
   * - mutants
     - 14 of 30 mutants of the whole design and 8 of 20 of the control logic
       are caught (``mutants-3``, and again in ``signoff-whole-12`` on release
       1.4's RTL and testbench, which release 1.5 keeps).
       Twenty survivors lie in one copy of triplicated logic, which the voters
       mask at every pin by design. Seven of the other eight are out of reach
       of the pins by reading of the RTL, and each has an assertion of the
       reason.
   * - signal layers
     - The sign-off routing check counts the 35 bond pad pins on TopMetal2 as
       signal wires above Metal5.
       ``make check-top-layer`` finds no signal or clock wire, via or port
       shape above Metal5 besides those pins.
   * - copy skew
     - The copies' roots are balanced to one mean insertion delay after the
       clock tree and again on the extracted wires, but the spread inside
       each root's tree remains (``balance-1``). The three copies of a bit
       are clocked 55.5 ps apart at the median and 214.4 ps at worst at the
       slow corner (``signoff-whole-13``; 22.8 and 94.4 ps at fast,
       ``figures-15``), which sign-off times on every path between
       copies.
   * - shared tree parts
     - The clock trunks, the scan enable tree above the copy roots and the
       ``rst_n`` net reach all three copies, and the cells that drive each
       copy's registers are not separated.
   * - sign-off equivalence
     - Sign-off's equivalence check passes, but 3,441 of its 26,585 compare
       points (the first it names is ``A_DIN[57]`` of lane 2's state macro)
       rest on 20,000 random cycles rather than a proof
       (``figures-15``; 3,441 in ``signoff-whole-12`` and 3,441 to 3,446
       in the closing runs of releases 1.1 to 1.3). The project's own
       equivalence runs on the placed and the handed-over netlists end in a
       full proof, with scan held off.

The README's table of targets and results gives the measured figures with
their runs and states whether the design is signed off.
