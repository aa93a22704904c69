=============================
Blanes-CORR integration notes
=============================

Blanes-CORR is a radiation-tolerant 18-channel GNSS correlator in IHP SG13G2
with a 64-pad ring that keeps the previous part's CQFP-64 pinout.
It has three lanes of six channels.
The planned 24 channels (four lanes) are not reached at the planned size, and
four lanes remain a parameter setting for a larger die.
It takes 3-bit I and Q samples of L1 and L5 from the RF front end and gives
1 ms early, prompt and late I/Q dumps of each channel to a host over SPI.
The pins, registers and word layouts are given in the Blanes-CORR interface,
and the design behind them in the Blanes-CORR specification.

Pad ring and pinout
===================

The ring has 16 pads on each edge: 35 signal pads, six core ``VDD`` and six
core ``VSS`` pads, and 17 I/O supply pads.
The core runs at 1.2 V (1.08 V to 1.32 V over the corners) and the I/O
at 3.3 V.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Signals
     - Supply
   * - west
     - ``core_clk``, ``samp_clk``, ``samp_data[11:0]``
     - one ``VDD``/``VSS`` pair
   * - east
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``err_corr``, ``err_uncorr``
     - two core pairs, five I/O supply pads
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - one core pair
   * - north
     - none
     - two core pairs, twelve I/O supply pads

The I/O supply pads alternate ``IOVDD`` and ``IOVSS`` and feed the I/O ring
around the die.
The north end of the east edge and the east end of the north edge, beside
the keep-out, hold supply pads only, and one core pair of the north edge
stands beside the keep-out.
The position of each pad is listed in the pinout table delivered with the
hand-off views.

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
     - the front end's synthesizer, 13 x 10.23 MHz, or the tester at up to
       20 MHz in scan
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

Reset and bring-up
==================

``rst_n`` asserts asynchronously and may be pulsed without clocks, but its
release needs ``core_clk`` and ``samp_clk`` running.
``test_mode``, ``scan_en`` and ``bist_en`` are held low for normal operation.
A typical bring-up takes these steps:

1. Hold ``rst_n`` low while the supplies and clocks settle, then release it.
   The memories are initialized in about 0.5 us.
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
and code phases at zero on the first sample taken after the release.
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
The code word is the chip rate, Doppler included, nominally ``0x0CCCCCCD`` for L1 C/A and
``0x80000000`` for L5.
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
For each channel it keeps the number ``n`` of the next epoch it expects and
reads the three words of bank ``n[0]`` at dump address
``0x2000 + lane * 0x40 + n[0] * 32 + slot * 3 + k``.
A word whose epoch field equals ``n[7:0]`` belongs to epoch ``n``.
A word with an older number means the epoch has not closed yet, and the host
reads again later.
The bank is rewritten two epochs later, so the host has about 2 ms to read a
dump.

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
It reads ERR, ERR_LOG and CH_ERR, rewrites words 1, 2 and 0 of each channel
set in CH_ERR, which restarts them, then clears ERR and ERR_LOG, and last
clears ``IRQ_STATUS.ERROR``.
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

During BIST the registers can be read over SPI, and memory accesses are
refused.
Every response then has INIT set, and READY shows as usual.

Scan
====

Scan uses four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``, balanced to
within one flop.
With ``test_mode`` high, ``core_clk`` from the pad clocks the core, sample and
SPI trees, and ``rst_n`` drives the resets directly.
``scan_en`` high shifts at up to 20 MHz and ``scan_en`` low captures.
The scan pins are timed at 20 ns input and output delay against ``core_clk``.
``samp_clk`` and ``spi_sck`` are not used in scan and are held low.
Chain lengths and order come with the scan-inserted netlist.
Each chain starts on core flops and ends on a core flop with a reset, so
``scan_out`` is known after reset in every mode, although it is read only in
shift.

Keep-out for the analog group
=============================

The northeast 450 x 450 um of the core is left empty for the dose monitor and
ESD clamp that the analog group adds.
It holds no cells, routing or power straps on any layer.
The core ring runs along its north and east sides, outside the core.
No signal of the core reaches the keep-out.
The LEF view carries it as a blockage.
The GDS holds density fill in the keep-out as everywhere else inside the seal
ring, because the density rules are judged on every window of the die.
The fill there is floating, and must be removed where the dose monitor and
clamp are drawn, with the density of the windows over them checked again.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the routed
database (``build/flow/7_final.odb``) and the final GDS.
Each view, corner and mode is written in a session of its own, because a
model written with several corners loaded takes the slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Made from
     - Use
   * - ``blanes_corr.gds``
     - the final GDS with seal ring and density fill, copied
     - tape-out, and the analog group's additions in the keep-out
   * - ``blanes_corr.v``
     - the routed netlist with stitched scan chains, without fill cells,
       antenna diodes, bond pads and pad-ring fillers, copied
     - gate-level simulation, equivalence and test patterns
   * - ``blanes_corr.lef``
     - an abstract of the routed database, with each pin on its TopMetal2
       bond pad and obstructions over the used metal and the whole keep-out
     - placing the die in a larger assembly
   * - ``blanes_corr_slow.lib``, ``blanes_corr_typ.lib``,
       ``blanes_corr_fast.lib``
     - a timing model of one corner, with only that corner's cell, pad and
       SRAM libraries loaded, the ``func`` constraints without the board's
       driving cell, propagated clocks and extracted wires
     - timing the die as one cell at the board or a parent level
   * - ``blanes_corr.spef``
     - extraction of every routed net with coupling capacitance
     - timing ``blanes_corr.v`` at any corner
   * - ``blanes_corr_func.sdc``, ``blanes_corr_shift.sdc``,
       ``blanes_corr_bist.sdc``
     - the mode's constraints read on the routed design, with propagated
       clocks
     - timing ``blanes_corr.v`` with the SPEF in each mode
   * - Blanes-CORR pinout
     - ``make pinout``, from the final DEF and the pad cells
     - bonding and board design

The platform has one set of extraction rules, at nominal RC, and the SPEF
and all three models use it unscaled.
Sign-off times the slow corner with more wire capacitance and the fast
corner with less, so on wire-heavy paths the slow model is slightly
optimistic and the fast model slightly pessimistic.
The setup and hold arcs of the inputs and the clock pins' limits include
the 5% derates of the constraints, but the clock-to-output arcs do not.
The models also leave out the exceptions that end at ports (the two-cycle
status levels, the 50 ns bound from ``core_clk`` to ``spi_miso`` and the
false paths to ``scan_out``), so these must come from the parent's
constraints, as they stand in the SDC views.
The models give ``IOVDD`` the core voltage of their corner, which a
power-aware reader must correct.

After writing the views, ``make handoff`` checks that the LEF holds every
pin on its layer and obstructs the keep-out, that every model holds all
ports, that every input and output with a budget in ``func`` has its setup,
hold or clock-to-output arcs, and that the SPEF holds every routed net.
It also reads the clock-to-output of ``spi_miso`` at 10 pF in each model
and fails unless it falls from the slow through the typical to the fast
corner.

The IR drop and electromigration reports at 1.25 times the peak workload's
power (``make ir-em``) and the BIST run on the final netlist
(``make bist-netlist BIST_NETLIST=build/flow/7_final.v``) are handed over
with these views.

The README's table of targets and results gives the measured figures with
their runs and states whether the design is signed off.
