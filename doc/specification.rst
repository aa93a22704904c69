=========================
Blanes-CORR specification
=========================

Blanes-CORR is a radiation-tolerant GNSS baseband correlator in IHP SG13G2.
It takes a 12-bit sample stream from the RF front end at 20.46 MS/s,
correlates it in ``LANES`` triplicated lanes of six time-shared channels each,
and gives 1 ms early, prompt and late I/Q dumps to a host over SPI.
``LANES`` is 3 in the released part, which has 18 channels and was set from
the cell count of the first synthesis (see `Lane count`_).
The four-lane part, ``blanes_corr24``, has 24 channels and is built from the
same RTL (see `Four-lane part`_).
Channel ``ch`` is slot ``ch mod 6`` of lane ``ch / 6``.

The design is one level, ``blanes_corr``, with a 64-pad ring around one flat
core and ``2 * LANES + 2`` SRAM macros, eight in the three-lane part and ten
in the four-lane part.
The core clock is 132.99 MHz.
The pins, registers and memory word layouts are given in the Blanes-CORR
interface, and the pad ring, bring-up and host procedures in the Blanes-CORR
integration notes.

Design
======

Data flow
---------

Samples enter on ``samp_clk``.
The capture stage registers each 12-bit sample, pairs an even and an odd
sample into a 24-bit word, adds six check bits of a (30,24) Hsiao code and
writes the codeword into an eight-entry asynchronous FIFO.
In the core domain the block writer pops the FIFO and writes 256 words, one
block of 512 samples, into the half of a ping-pong sample buffer that is being
filled.
After word 255 it marks the block ready and switches halves.

The block sequencer starts a block when one is ready and the lanes are idle.
A block is processed in six passes, one per slot, with all lanes in
lockstep.
In a pass each lane loads the state of one channel from its state macro into
three register copies, runs all 512 samples of the block through that channel
at one sample a cycle, and writes the changed state words back.
At each code epoch it writes the channel's three accumulator pairs into its
dump macro.
The sample distribution reads one sample word every second cycle at an address
common to all lanes and delivers it through pipelines of equal depth to each
lane copy.
The sample codeword stays encoded until it reaches the lane, and each of the
``3 * LANES`` lane copies decodes it separately, so no decoder feeds more than
one copy.

The host writes channel setup and frequency words into the state macros and
reads dumps from the dump macros over SPI.
A background scrubber reads all state and dump words and writes back the
corrected codeword where it finds a single-bit error.
A memory BIST controller drives the macros' BIST ports in the ``bist`` mode.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Job
   * - sample capture
     - ``samp_clk``
     - registers samples, pairs them, encodes (30,24), writes the FIFO
   * - block writer
     - ``core_clk``
     - writes FIFO words into the sample buffer half being filled, marks a
       block ready after word 255
   * - sample buffer
     - ``core_clk``
     - two 256x32 macros, one read by the lanes while the writer fills the
       other
   * - sample distribution
     - ``core_clk``
     - one read every second cycle, equal pipeline depth to all lane copies
   * - block sequencer
     - ``core_clk``
     - triplicated, one for all lanes, starts blocks and passes, measures
       passes
   * - lane (each of ``LANES``)
     - ``core_clk``
     - three copies of the channel datapath, its state and dump macros, the
       port arbiters
   * - scrubber
     - ``core_clk``
     - walks the state and dump words, writes back corrected words
   * - SPI slave
     - ``spi_sck``
     - receives frames, holds the command, shows the stored response
   * - register file
     - ``core_clk``
     - performs SPI commands, holds control, status, error and injection
       registers
   * - memory BIST
     - ``core_clk``
     - March C- through the macros' BIST ports

Real-time behaviour
-------------------

The lanes process one block while the writer fills the next, so a dump is
written within two block times (about 50 us) of the last sample it contains
reaching the pins.
A block overrun occurs if the writer completes a block while the lanes still
process the previous one.
It cannot happen at the specified clock rates (see `Block and pass timing`_).
If it does, ``ERR.OVERRUN`` is set and the finished block stays ready, and the
lanes take it next, one idle cycle after their current block ends.
The writer drops the sample words that arrive until the buffer being read is
free.
The buffer is free in the lanes' idle cycle after their block, cycle 3,264
from the block's first pass start, when the block sequencer's active flag
is low.
The first word that the writer takes from the FIFO in that cycle or later is
word 0 of the refilled block, and every word taken before it is dropped
(run ``scrub-rate-1``, overrun mode).
The sample stream thus has a gap, and the dumps closed around an overrun
cannot be trusted.

Lane count
----------

``LANES`` sets the size of the part more than anything else.
The plan fixed it at first synthesis as the value whose cell count comes
nearest the planned 33,000 cells.
The counts below are logic cells without buffers and ties, from synthesis at
the slow corner (run ``synth-lanes``, synthesis script at commit ``ccca3b2``).
The figures for 4 and 5 lanes come from the same script on the RTL one commit
earlier, which differs only in the top-level sample path.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``LANES``
     - Channels
     - Logic cells
   * - 3
     - 18
     - 65,676 (68,501 cells in all, 8,198 registers)
   * - 4
     - 24
     - 84,073
   * - 5
     - 30
     - 103,305

The first estimate of 33,000 cells for four lanes did not count the
triplicated lanes' voters, the kept copies and the Hsiao encoders and decoders
of every copy, which together make about twice that size.
The requirements accept 3 to 5 lanes once trial synthesis gives the area, and
set the channel count at six times the lane count.
Three lanes come nearest the plan, so the part has 6 x 3 = 18 channels, which
is the specification's channel count at ``LANES`` = 3.
The planned size is corrected to the first synthesis' count at three lanes,
65,676 logic cells.
``LANES`` = 4, whose 84,073 cells stay within the sign-off ceiling of 99,000
cells, is the four-lane part on a larger die (`Four-lane part`_).
The define ``BLANES_LANES`` of each part's design file sets the RTL's
``LANES`` default, and no tool overrides it.

Clocks
======

The three clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``core_clk``
     - 132.99 MHz
     - 7.519 ns
     - pad, from the front end's synthesizer, 13 x 10.23 MHz
   * - ``samp_clk``
     - 20.46 MHz
     - 48.876 ns
     - pad, forwarded with the samples, 2 x 10.23 MHz
   * - ``spi_sck``
     - up to 20 MHz
     - 50 ns or more
     - pad, from the host, idle low

Both ``core_clk`` and ``samp_clk`` come from one synthesizer, so a sample lasts
exactly 13 / 2 = 6.5 core cycles and a block of 512 samples lasts exactly
3,328 core cycles (25.02 us).
Their phase is unknown, so they are timed as asynchronous and each transfer
between them goes through a synchronizing structure.

Setup uncertainty is 3% of each period (0.23 ns on ``core_clk``, 1.466 ns on
``samp_clk``, 1.5 ns on ``spi_sck``) and hold uncertainty is 50 ps.
All modes close timing at the slow corner (1.08 V, 125 C) and holds at the
fast corner.

With ``test_mode`` high, clock muxes put the ``core_clk`` pad on the sample and
SPI clock trees.
Each SRAM clock is given about 0.5 ns of early arrival by the tree, because the
macros' read access is 5.2 ns at the slow corner (macro Liberty).
The read data then has 7.519 + 0.5 - 0.23 - 5.2 = 2.59 ns for the wire and the
setup of the capture register beside the macro.
Clock gates stand behind the ``clock_gate`` wrapper, one for each register
copy.
Below each copy's gate or root buffer the clock tree serves that copy alone,
and the copies' roots are balanced to one mean insertion delay (see
`Copy trees`_).

The levels on ``irq``, ``err_corr``, ``err_uncorr``, ``bist_done`` and
``bist_fail`` change only on every second core cycle, at a free-running phase
held in the register file.
Their path from the level registers to the pins is therefore a true two-cycle
path, and the constraints time it as one.

Resets
======

Each clock domain has a reset of its own.
No port accepts a transfer while the logic behind it is in reset or in the
memory initialization.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Scope
     - Effect
   * - ``rst_n`` low
     - all domains
     - asserted asynchronously, released through three core reset
       synchronizers (one per copy index), one sample-domain synchronizer, and
       directly in the SPI domain
   * - ``CONTROL.SAMPLE_RESET`` = 1
     - sample path in both domains
     - holds capture, pair select and the FIFO write side in reset, and holds
       the FIFO read side and block writer at word 0 of the buffer half being
       filled
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register and MISO enable
     - asserted asynchronously, released by the falling edge of ``spi_cs_n``

A core reset
------------

``rst_n`` low resets all registers of all domains.
It also holds the SPI bit counter and shift register in reset whatever
``spi_cs_n`` does, so a frame sent while ``rst_n`` is low is lost and the next
frame shows READY = 0.
The macros keep their contents.
The outputs ``irq``, ``err_corr``, ``err_uncorr``, ``bist_done`` and
``bist_fail`` go low.
When ``rst_n`` rises, each core copy leaves reset through a separate two-stage
synchronizer, the sample domain through one more, and the SPI domain at once.

The SPI domain has no release synchronizer, since its clock runs only in a
frame.
Its flops under ``rst_n`` (the bit counter, shift register and MISO flop, the
held command, the request toggle, the response flags, ``frame_match`` and the
synchronizers of the acknowledge toggle, busy and BIST flags) leave reset
straight from the pin.
The first rising ``spi_sck`` edge must therefore come at least 30 ns after
``rst_n`` rises (Blanes-CORR interface, section Timing), so that the release
has reached these flops before it.
An earlier edge can meet the release, and the frame is then lost.
The request toggle moves only on the 72nd edge of a frame, and the acknowledge
toggle it follows is itself held by the core reset.

After the release the memory initialization runs for 64 cycles (see
`Memory initialization`_).
Until it ends, SPI frames are discarded and reported with ``INIT`` set.
The sample port takes samples as soon as the sample domain is released, and
the writer fills the buffer, but no block starts before initialization ends.

The core has three reset synchronizers, one per copy index, each driving the
reset tree of one copy of each triplicated register.
Registers that are built once (the sample buffer ports, the sample
distribution, the block writer's word, host access, the scrubber and the BIST
controller) take the majority of the three synchronized resets.
An upset in one synchronizer chain resets one copy only, and none of the
registers built once.
The voters still see two good copies, and the reset copy takes the voted value
at its first clock edge after release.
Its initialization sequencer, also voted, follows the other two copies, so no
initialization starts.
With ``test_mode`` high the reset synchronizers are bypassed and ``rst_n``
drives the resets directly.

A sample-path reset
-------------------

Writing 1 to ``CONTROL.SAMPLE_RESET`` holds the sample domain in reset and
stops the core side of the sample path at word 0 of the buffer half being
filled.
The partly written block is dropped and never marked ready.
Samples presented meanwhile are dropped.
The lanes, registers, memories and the SPI are not affected.
The lanes finish any block in progress, and a block already marked ready is
still processed.

The core side follows the control bit one cycle after the write.
Writing 0 releases the core side first and the sample side two or three
``samp_clk`` edges later.
``STATUS.SAMPLE_RESET_ACTIVE`` comes from a flop of the sample domain,
synchronized back to the core.
It therefore falls no earlier than two ``samp_clk`` edges after the release,
and it stays 1 while ``samp_clk`` is stopped.
Sample 0 (even) of the new block is the sample on the third rising
``samp_clk`` edge after the core's clear of ``SAMPLE_RESET``, or on the fourth
where the clear falls just before the first edge.
The first edge sets the synchronizer's first stage, the second releases the
sample side, and the third takes the even sample.
The lanes resume at the first whole block.

An SPI frame reset
------------------

``spi_cs_n`` high resets only the SPI bit counter, the shift register and the
MISO enable, asynchronously, and the falling edge releases them.
A frame with fewer than 72 rising ``spi_sck`` edges is dropped without effect.
The held command, both toggles and their synchronizers are reset by ``rst_n``
alone, so a write whose ``spi_cs_n`` rises before the core has taken the
command is still performed once.

Access in the first cycle after a reset
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset ending
     - Access
     - Outcome
   * - ``rst_n``
     - sample on the third rising ``samp_clk`` edge after ``rst_n`` rises,
       or the fourth where the rise falls just before the first edge
     - sample 0 (even) of the first block
   * - ``rst_n``
     - SPI frame with its first rising ``spi_sck`` edge 30 ns after
       ``rst_n`` rises
     - All 72 bits are received.
       The command is performed, because at 20 MHz the frame ends 3.6 us
       later, after initialization (about 0.5 us).
       A frame ending before then is discarded with ``INIT`` set.
   * - ``SAMPLE_RESET``
     - sample on the third rising ``samp_clk`` edge after the core's clear
       of ``SAMPLE_RESET``, or the fourth where the clear falls just before
       the first edge
     - sample 0 (even) of a new block
   * - ``spi_cs_n``
     - first rising ``spi_sck`` edge 30 ns after the fall of ``spi_cs_n``
     - taken as bit 71 of a new frame

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - sample words into the core
     - Asynchronous FIFO of eight 30-bit entries with Gray pointers.
       Both pointers and the pair select are triplicated with voted feedback.
       The three Gray pointers cross each way through separate two-stage
       synchronizers and are voted after them.
   * - SPI command into the core
     - held frame qualified by a request toggle through a two-stage
       synchronizer
   * - response back to the SPI domain
     - held response qualified by an acknowledge toggle
   * - ``SAMPLE_RESET`` to the sample domain and its release back
     - two-stage synchronizers each way
   * - ``rst_n``
     - three core reset synchronizers, one sample-domain reset synchronizer
   * - ``test_mode``, ``scan_en``, ``bist_en``
     - Static in functional and BIST operation, with ``bist_en`` set while
       ``rst_n`` is low.
       ``scan_en`` switches between shift and capture in scan only.

Gray coding keeps the vote of three synchronized pointers valid.
One pointer step changes one bit, so each voted bit is either the old or the
new value and the vote is either the old or the new pointer.
The FIFO receives a word every two ``samp_clk`` cycles (13 core cycles), and
the writer pops each word a few core cycles after it arrives, so the FIFO
holds no more than two words in normal operation.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Quantity
     - Format
     - Unit
   * - sample value
     - 3-bit two's complement
     - -4 to 3
   * - carrier phase
     - 32-bit unsigned
     - 2^-32 cycle
   * - carrier frequency
     - 32-bit, modulo 2^32
     - 2^-32 cycle per sample (4.764 mHz)
   * - code phase
     - 32-bit unsigned
     - 2^-32 chip
   * - code frequency
     - 32-bit unsigned
     - 2^-32 chip per sample (4.764 mHz of chip rate)
   * - chip index
     - 14-bit unsigned
     - chips from the code epoch, 0 to 1022 (C/A) or 10229 (L5)
   * - epoch count
     - 16-bit unsigned, wrapping
     - code epochs since the channel's restart
   * - accumulator
     - 20-bit two's complement, wrapping
     - sum of mixer products
   * - time
     - integer
     - core cycles of 7.519 ns

A frequency word is the frequency divided by 20.46 MHz, times 2^32.
The nominal code frequency is ``0x0CCCCCCD`` for L1 C/A (1.023 Mchip/s) and
``0x80000000`` for L5 (10.23 Mchip/s).

The mixer outputs lie in -12 to 12, because ``|cos| + |sin|`` is 3 for each
carrier index and a sample is at most 4 in magnitude.
A 1 ms epoch holds 20,460 samples, so an accumulator reaches at most
20,460 x 12 = 245,520, below the 2^19 - 1 = 524,287 that a 20-bit value holds.
An epoch could last 43,690 samples (2.1 ms) before an accumulator wraps.

Lane arithmetic
===============

This section is bit-exact.
The reference model implements it, and the testbench compares each dump
against it.

Per sample
----------

A channel with ``system`` = 0 uses the L1 I and Q samples, and one with
``system`` = 1 the L5 I and Q samples.
For each sample (``sI``, ``sQ``) the lane performs these steps:

1. Carrier index ``c = carrier_phase[31:29]``.
   ``cos = [2, 1, -1, -2, -2, -1, 1, 2][c]`` and
   ``sin = [1, 2, 2, 1, -1, -2, -2, -1][c]``.
2. Mixer: ``mI = sI*cos + sQ*sin`` and ``mQ = sQ*cos - sI*sin``.
3. Chips, where bit value 0 stands for +1 and 1 for -1.
   ``prompt`` is the output of the current code generator state, ``next`` is
   the output of the state the generator would step to (including the resets
   of `Code generators`_), and ``prev`` is the stored previous chip bit.
   With ``half = code_phase[31]``, ``early = half ? next : prompt`` and
   ``late = half ? prompt : prev``.
   Early and late thus sit half a chip either side of prompt.
4. Products: ``E = (early ? -1 : +1) * (mI, mQ)``, and ``P`` and ``L``
   likewise with ``prompt`` and ``late``.
5. Accumulate: each of the six accumulators adds its product, 20-bit
   two's complement, wrapping.
6. Update: ``carrier_phase += carrier_freq`` modulo 2^32, and
   ``{carry, code_phase} = code_phase + code_freq`` in 33 bits.
   On ``carry``, ``prev`` takes ``prompt``, the generator steps to the next
   chip, and the chip index increments, wrapping to 0 at the code length
   (1023 for C/A, 10230 for L5).
7. Epoch: if the chip index has wrapped to 0, the accumulator values after
   step 5 are the dump of epoch ``epoch_count``.
   They are written to bank ``epoch_count[0]`` of the lane's dump macro with
   ``epoch_count[7:0]`` in the epoch field, the accumulators restart at 0 for
   the next sample, ``epoch_count`` increments (16-bit, wrapping) and
   ``IRQ_STATUS.EPOCH`` is set.

Code generators
---------------

Register bit 0 is stage 1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Code
     - Output and step
     - At the wrap to chip 0
   * - L1 C/A
     - Output ``G1[9] ^ G2[9]``, length 1023.

       ``G1 <= {G1[8:0], G1[2]^G1[9]}``

       ``G2 <= {G2[8:0], G2[1]^G2[2]^G2[5]^G2[7]^G2[8]^G2[9]}``
     - ``G1`` all ones, ``G2`` = code init ``[11:2]`` of the setup word
   * - L5 I
     - Output ``XA[12] ^ XB[12]``, length 10230.

       ``XA <= {XA[11:0], XA[8]^XA[9]^XA[11]^XA[12]}``

       ``XB <= {XB[11:0], XB[0]^XB[2]^XB[3]^XB[5]^XB[6]^XB[7]^XB[11]^XB[12]}``

       ``XA`` is set to all ones when the new chip index is 8190.
     - ``XA`` all ones, ``XB`` = code init ``[14:2]`` of the setup word

The state word ``CODE_STATE`` holds the C/A registers in ``A`` (``G1``) and
``B`` (``G2``), and the L5 registers in ``A`` (``XA``) and ``B`` (``XB``).

Channel restart, skip and suspension
------------------------------------

An SPI write of a channel's ``SETUP`` word sets its restart-pending bit
three cycles after the write is granted.
The lane samples the bit in cycle 2 of the channel's pass, in time for the
first state word loaded in cycle 3, and clears it.
A write granted in the cycle before the pass start, the last that the swap's
read of word 0 finds, thus also restarts the channel at that pass.
At the channel's next swap the lane ignores the stored lane-owned words and
starts from ``carrier_phase`` 0, ``code_phase`` 0, ``epoch_count`` 0, ``A``
all ones, ``B`` = code init, chip index 0, previous chip 0 and accumulators 0.
It clears restart-pending and ``CH_ERR`` for the channel.

A channel with ``enable`` = 0 is skipped.
It accumulates nothing and writes no dumps and no state.
Its swap still reads and checks its words, so a bad word is reported and
suspends the channel, with its ``CH_ERR`` bit set.

A channel is suspended when its swap-in read finds an uncorrectable word among
its SPI-owned words 0 to 2, or among its lane-owned words 3 to 8 when it is
not restarting.
The lane sets ``CH_ERR[ch]`` and ``ERR.STATE_UNCORR``, and from then on
neither accumulates, writes dumps nor writes back for the channel.
The lane keeps the suspension in a voted bit for each slot and reports it
once, at the swap that finds the word.
A suspended channel's later swaps report nothing until it restarts.
A suspended channel restarts only through a ``SETUP`` write.
The lane-owned words of a restarting channel are ignored, so errors in them
are not reported.
Without this rule the lane would run a block from the bad state and write it
back as valid codewords with new check bits, and the scrubber and later reads
would find nothing wrong.

A pass processes all 512 samples of the block in order, and a restarted
channel begins with sample 0 of a block.

The first pass after a restart writes the new run's epoch count into word 4
in cycle 537, if the channel is enabled, and until then word 4 holds the
former run's count.
While blocks arrive, the latest case is a ``SETUP`` write that reaches the
state macro at cycle 9 of its own slot's pass, the first cycle after the
swap window.
It restarts the channel a block later, so word 4 is written
3,328 - 9 + 538 = 3,857 cycles after the grant, and the frame's own command
time adds up to 60 cycles.
Run ``scrub-rate-1`` measured at most 3,877 cycles (29.2 us) from the end of
the frame, so word 4 holds the new run's count from 30 us after it.
At bring-up the channels are set up while ``SAMPLE_RESET`` holds, and they
restart in the first whole block after it is cleared.
That block needs its 512 samples (3,328 cycles) after the sample side's
release, and slot 5 writes word 4 in its sixth pass,
5 x 544 + 538 = 3,258 cycles after the block starts.
Run ``scrub-rate-1`` measured 6,598 cycles (49.6 us) from the end of the
frame that clears ``SAMPLE_RESET`` to that write, so word 4 of every channel
holds the new run's count from 50 us after it.

Error-correcting codes
======================

Sample code (30,24)
-------------------

The sample word ``data[23:0] = {odd[11:0], even[11:0]}`` carries six check
bits.
Data bit ``i`` has column ``col[i]``: the 20 weight-3 six-bit values in
increasing order (7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35, 37, 38, 41, 42,
44, 49, 50, 52, 56), then the first four weight-5 values (31, 47, 55, 59).
Check bit ``j`` is the XOR of the data bits whose column has bit ``j`` set.
The codeword is ``{check[5:0], data[23:0]}`` and the sample RAM word is
``{2'b00, codeword[29:0]}``.

The syndrome is the recomputed check XOR the stored check.
A zero syndrome is clean.
A syndrome equal to ``col[i]`` flips data bit ``i`` back.
A weight-1 syndrome marks a check bit, leaves the data as read and counts as
corrected.
Any other syndrome is uncorrectable and the data is used as read.

Every lane decodes each sample word in every pass, and how often a bad word
is reported is given in the Blanes-CORR interface, section ERR.

State and dump code (64,57)
---------------------------

Data bit ``i`` (0 to 56) has column ``col[i]``: the 35 weight-3 seven-bit
values in increasing order, then the 21 weight-5 values in increasing order,
then 127.
Check bit ``j`` (0 to 6) is the XOR of the data bits whose column has bit
``j`` set, and the codeword is ``{check[6:0], data[56:0]}``.
Together with the seven weight-1 check columns these are all 64 odd-weight
seven-bit values, so every odd syndrome names exactly one bit.

A zero syndrome is clean.
An odd syndrome is a single-bit error and is corrected (data bit ``i`` for
``col[i]``, check bit ``j`` for ``1 << j``).
An even nonzero syndrome is uncorrectable.

The data field is ``{tag[5:0], 3'b000, payload[47:0]}``, where the tag in bits
56 to 51 is the word's own six-bit macro address.
After correction, a tag that differs from the address read makes the word
uncorrectable.
The scrubber and SPI reads then report it as uncorrectable only, while the
lane's swap read also reports a bit that it corrected in it (Blanes-CORR
interface, section ERR).
A word that an upset address or write-enable voter puts at the wrong address
therefore reads as uncorrectable rather than clean.
The zero word of address ``a`` has data ``{a, 51'b0}`` and its check bits.

Block and pass timing
=====================

Budget
------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Cycles
     - Derivation
   * - block
     - 3,328
     - 512 samples at 6.5 core cycles each
   * - pass (``PASS_CYCLES``)
     - 544
     - 16 to the first sample, 512 samples, 8 to drain, 6 write-back,
       2 to the next pass
   * - six passes
     - 3,264
     - 6 x 544, leaving 64 cycles (1.9%) of each block
   * - blocks back to back
     - 3,265
     - six passes and one idle cycle between blocks
   * - limit on one pass
     - 550
     - 6 x 550 = 3,300 still fits in 3,328
   * - pass as ``PASS_MAX`` counts it
     - 542
     - pass start to the last lane's ``pass_done`` on cycle 541, both
       counted
   * - state word latency
     - 5
     - limit from request to all three copies, 3 as built (see
       `State word latency`_)

The pass figure includes the state swap.
``PASS_MAX`` keeps the longest measured pass since it was cleared, and the
sustained workload reads it and reports ``FIGURE pass_cycles``.
The limit of 550 leaves 8 cycles above the 542 that the schedule gives.
The measured figure and its run are kept in the README's table of targets and
results.

Pass schedule
-------------

Cycle ``c`` counts from the pass start.
The constants are those of the package ``blanes_pkg``.
``SAMPLE_START`` and the internal pipeline may move, provided the pass stays
within 550 cycles and the state word latency within 5.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Action
   * - 0 to 8
     - read requests of words 0 to 8 of the pass's slot (``READ_START``)
   * - 2
     - restart-pending of the slot's channel sampled, and cleared in the
       register file in cycle 3 (``RESTART_SAMPLE``)
   * - 11
     - the last state word is loaded into all three copies (13 at the
       latest)
   * - 16 to 527
     - sample ``n`` is used by all lane copies at ``c = SAMPLE_START + n``
       (``SAMPLE_START`` = 16)
   * - 528 to 535
     - pipeline drain and encoding
   * - 536 to 541
     - write-back of words 3 to 8 of the slot (``WRITE_START``), only if the
       channel was processed and not suspended, with ``pass_done`` on 541.
       An address-flip injection takes the last word, word 8 on 541.
   * - 544
     - next pass start

A channel's whole pass, swap included, lies inside its 544 cycles, so the
last pass of a block needs nothing from the next block.
Sample RAM word ``k`` is read so that its codeword stands at each lane copy's
input during cycles ``SAMPLE_START + 2k`` and ``SAMPLE_START + 2k + 1``.
The lane takes the even sample (``[11:0]``) in the first of these cycles and
the odd sample (``[23:12]``) in the second.

State word latency
------------------

A state word read is requested in cycle ``c``.
The request reaches the macro pins in cycle ``c + 1``, and the capture
register beside the macro puts the word on the read port in cycle ``c + 3``.
Each copy decodes it in that cycle and loads it at the end of it.
Every copy thus holds the word 3 cycles after its request, within the limit
of 5.
The unit bench ``tests/cases/state_latency`` measured 972 loads, all at
3 cycles.
The bound holds only because the swap never waits for the port.

Swap window and arbitration
---------------------------

Each macro port has one arbiter.
The priority is lane swap, then lane dump write, then SPI, then scrubber.
A granted scrubber read, check and write-back holds the port until its write,
or its decision not to write, is done.

The state macro of each lane is closed to the SPI from five cycles before
the write-back (``c`` = 531) until the last read request of the next pass
(``c`` = 8), and after the last pass of a block until the block ends.
A read, check and write-back needs 8 cycles from its read grant to its write,
so the scrubber is granted a state macro only at ``c`` = 9 to 523 of a pass.
It never holds the port when the window closes at ``c`` = 531.
Between blocks, while the lanes are idle, both may use the port.
The lane's own accesses always win, and the swap also goes ahead of a
scrubber that holds the port.
At the first pass of a block a scrubber operation in progress is thus
overtaken by the swap's reads and writes back after them, and no other write
can reach its word in between, because the swap only reads and the SPI is
shut out.
The swap never waits, so all lanes swap in the same cycles.

The dump macro is never closed.
A dump write goes ahead of the SPI and of a waiting scrubber, but it waits for
a scrubber that already holds the port.
The outcome wherever requests meet is listed in the Blanes-CORR interface,
section Requests that meet.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Instance
     - Macro
     - Words
     - Contents
   * - ``sample_ram[0:1]``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - one block, two samples and six check bits a word
   * - ``lane[i].state_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64
     - six channels of ten words
   * - ``lane[i].dump_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64
     - two banks of six channels of three words

``A_DLY`` is tied high and the bit mask is all ones on functional writes.
Read data goes into a capture register beside the macro with no logic before
it.
The wrappers ``sram_256x32`` and ``sram_64x64`` hold the macros and their
capture registers.

Memory initialization
---------------------

After each release of ``rst_n`` with ``bist_en`` low, each lane writes the
zero word of address ``a`` to ``a`` = 0 to 63 of its state and dump macros.
All macros are written in parallel, so initialization takes 64 cycles.
Until all lanes have finished, the block sequencer, the scrubber and SPI
accesses wait.
Without it the scrubber's first sweep would find even syndromes in about half
of the unused words of random power-up contents, and a new channel would start
from random state.

Scrubber
--------

The scrubber runs while ``CONTROL.SCRUB_ENABLE`` is 1, which is its reset
value.
It walks the macros in the order state 0, dump 0, state 1, dump 1 and so on,
words 0 to 63 of each, and starts again.
For each word it reads, decodes and acts:

* A clean word needs no action.
* For a single-bit error it writes back the corrected codeword, counts it and
  sets ``ERR.SCRUB_CORR``.
* For an uncorrectable word, including a tag mismatch, it logs and counts it
  and sets ``ERR.SCRUB_UNCORR``, and writes nothing.

An address that holds no word (word 9 of every slot and words 60 to 63 of a
state macro, words 18 to 31 of each 32-word bank of a dump macro) is an
exception.
There the scrubber writes the zero word of the address, the word that the
memory initialization writes there, for a single-bit error and for an
uncorrectable word alike, since that is the only legal content of the address.
It reports the find as above.

The scrubber thus reports a find at an unused address once, while a bad word
at a used address stays until its owner rewrites it (see
`Uncorrectable state`_).

The corrected word is held in three copies, each with a Hsiao encoder,
and the three codewords are voted bit by bit before the macro.
An upset in the scrubber's address between read and write-back puts a word
with the wrong tag at another address, which then reads as uncorrectable.
Clearing ``SCRUB_ENABLE`` lets a read, check and write-back in progress finish.
The sample buffer is not scrubbed, since it is rewritten every two blocks.

A clean word takes 8 cycles: the request, two cycles to the registered grant,
two of read latency, the decode, the decision and the step to the next word.
A sweep of the ``2 * LANES * 64`` words thus takes 3,072 cycles (23.1 us) with
three lanes and 4,096 (30.8 us) with four while the lanes are idle.
While they run, the swap windows of the state macros hold the scrubber back.
With every channel running and SPI dump reads back to back, a sweep of clean
words took at most 3,146 cycles (23.7 us) with three lanes and 4,193
(31.5 us) with four (run ``scrub-rate-1``).
A corrected word adds its write-back, which that run did not measure.

Error injection
---------------

The ``INJECT`` register is held in the register file's three copies, and the
target unit flips bits or an address of its next target write (see the
Blanes-CORR interface, section Error injection).
The unit raises a done pulse in the cycle after the application, and the
register file clears ``INJECT`` at the end of that cycle.
A host write in the cycle of the application has then already replaced the
applied injection, so each register file copy keeps a flag of a write to
``INJECT`` in the previous cycle and ignores the done pulse while the flag is
set.
The unit's busy flag lasts only the cycle of the done pulse.
It keeps the unit from applying the old injection a second time before the
clear, and lets a new injection written in that cycle or the one before be
applied at the next target.
An address flip is applied to the last write-back word, so that no later word
of the same write-back can overwrite the misplaced word.

Protection
==========

Triplication
------------

All registers of a lane, the block sequencer, the control and status
registers of the register file (among them ``ERR``, ``IRQ_STATUS``, the
counters and the restart-pending bits), the FIFO pointers and pair select, and
the scrubber's corrected word are triplicated.
Each copy has a majority voter in its feedback, so an upset copy is
rewritten with the voted value at its next clock edge.
Each NCO and accumulator loop passes through its voters in the same cycle as
its add.

Two decodes of the lane's pass count read each copy's own count rather than
the voted one: the restart-pending sample in cycle 2 and the choice of the
last write-back word for an address flip.
They came with release 1.3 as a metal-only change, and the base layers hold
no voted count that the change could use.
An upset in one copy's count then misleads that copy alone for one cycle,
and the vote of the lane's outputs and registers masks it.

State and dump words leave each copy through a (64,57) encoder of that copy,
and the three codewords are voted bit by bit just before the macro.
An upset in an encoder or a voter therefore reaches memory as a correctable
error.
Synthesis keeps the three copies apart with kept hierarchy and kept registers,
and the copy count of each netlist is checked.

Held registers and clock gating
-------------------------------

Voted feedback repairs a register only when it is clocked.
The control and status registers are never clock-gated.
The lane copies have one clock gate per copy, and each gate opens at every
swap, so while blocks arrive a single upset is rewritten within a block at the
latest.

The gates stay shut while no block arrives, for example while
``SAMPLE_RESET`` is held.
Two upsets in different copies of a held lane register in that time can then
outvote the third copy.
This is harmless, because every gated lane register is reloaded from the
state macro at each swap before it is used.
The unit bench ``tests/cases/vote_add`` shows two held upsets outvoting one
copy while the lane is idle and the register reloaded at the next swap.

Uncorrectable state
-------------------

An uncorrectable state word suspends its channel (see
`Channel restart, skip and suspension`_), so the lane never turns it into a
valid codeword.
The host sees the channel in ``CH_ERR`` and restarts it with a ``SETUP``
write.

Copy separation in placement
----------------------------

A single heavy ion can upset two neighbouring flops.
If these hold the same bit in two copies, the voters take the wrong value and
write it into the third copy.
The outlines of registers that hold the same bit in different copies are
therefore at least 10 um apart, in every placed database from placement on.

The process has no published heavy-ion data.
The 10 um is an assumed separation, well above the few micrometres over which
one strike at normal incidence shares charge in bulk CMOS, and is to be
revisited when data exist.
Strikes at grazing incidence are outside it.

The rule holds every flip-flop, latch and clock gate of a copy.
A cell belongs to copy ``k`` when its instance path has a level ``copy[k]``,
``g_copy[k]`` or ``read_copy[k]``, or one of the levels and packed arrays
below.
Two cells hold the same bit when their names are equal with the copy taken
out.
Every bit must have exactly one cell in each of copies 0, 1 and 2.
At ``LANES`` = 3 the rule covers 6,615 cells in 2,205 triples.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cells
     - Copy index
   * - ``u_sample_fifo.crossing[k]``
     - ``k`` (pointer synchronizers)
   * - ``u_reset_control.core_reset[k]``
     - ``k`` (core reset synchronizers)
   * - ``u_sample_fifo.write_gray[n]``, ``write_binary[n]``
     - ``n / 4``
   * - ``u_sample_capture.odd[n]``
     - ``n``
   * - ``u_sample_distribution.sample_word[n]``
     - ``(n / 30) mod 3``
   * - ``u_control.u_scrubber.corrected_data[n]``
     - ``n / 57``

Placement keeps each copy's cells in rows of its own band.
The core's rows are counted from its south edge in periods of 18 rows: rows 0
to 2 take copy 0, rows 6 to 8 copy 1 and rows 12 to 14 copy 2, and the three
rows after each band take no copy cell.
Every cell is one row high, so two cells of different copies have at least
three whole rows between them, 3 x 3.78 = 11.34 um, whatever their columns.
Other cells may stand in any row.
The bands are taken after global placement: each copy cell moves to the free
site of its copy's rows nearest to its global position and is then held
there, so that legalization after repair, scan stitching, the clock tree and
routing moves only the other cells.
Each stage after placement stops if a copy cell has left its band, and the
copy distance check measures every same-bit pair on the placed and the final
database.

Copy trees
----------

An upset pulse on a buffer that drives registers of two copies of a bit
defeats the vote as an upset in two registers does.
Below each copy's root, the clock tree, the scan enable tree and the core
reset tree therefore serve that copy alone.
The trees are traced from the pads of ``core_clk``, ``samp_clk``,
``spi_sck``, ``scan_en`` and ``rst_n`` through buffers, inverters, delay
cells, clock gates (from their clock pin) and clock muxes (from their data
pins).
A copy root is the first cell on such a path whose own name places it in a
copy:

* each lane copy's clock gate (``copy[k].core/gate``),
* a clock root buffer that the clock tree stage inserts for the registers of
  a copy that its gate does not clock (``NAME.core_clk_copyK.root``), one for
  each unit, clock and place where the copy stands,
* a scan enable root buffer that stitching inserts for each unit's copy
  (``NAME.scan_enable_copyK.root``),
* the bypass mux at the output of each copy's core reset synchronizer
  (``u_reset_control.core_reset[k].u_sync.u_bypass``).

A place is a group of the copy's registers joined through neighbouring
200 um squares, because the sample distribution stands beside each lane and
the register file both in the shared band and by the SPI pads, and one tree
over both would run its leaves 800 um across.
The shared part above the roots feeds roots and cells outside the copies, and
reaches no copy register, with one exception: ``rst_n`` reaches the
synchronizers of all three copies, which take the chip reset by design.
Below a reset root, the vote of the three copies' resets for the registers
kept once (``u_single_reset_vote``) is the one cell of no copy.

Every buffer, inverter and delay cell below a root, the root included, is a
cell of its copy.
Each stage from placement on moves it to the nearest free site of its
copy's band and holds it there, and marks the nets below the roots as not to
be changed, so that repair can neither join two copies nor move a tree cell
out of its band.
Tree cells of different copies therefore stand 11.34 um or more apart, as
registers do.
The clock tree builder spends no skew on timing, because the copies feed each
other's voters every cycle and are to be clocked together.

The builder balances the clock as a whole, but each copy's tree below its
root is built on its own and its cells then move into the copy's bands, so
the three trees of a unit come out with other depths and wires.
The copies' roots are therefore balanced twice: in the clock tree stage on
estimated wires, and in the ECO stage on the extracted wires of the routed
layout, before its repair.
The roots whose registers hold the three copies of the same bits form a
group, and each root's arrival is the mean over its registers' clock pins,
the latest at the slow corner and the earliest at the fast one, with every
mode loaded.
A sample clock root takes ``core_clk`` in shift mode through the clock mux
above all three roots, so the copies' differences hold in every mode.
A root more than 20 ps earlier at slow, or 10 ps at fast, than the latest
of its group is slowed.
The buffers and inverters at the top of its tree (a root buffer itself, or
the cells that a clock gate drives) take the kit size, never wider than
their own, that brings the root nearest the group's latest, counting the
slow gap and twice the fast gap.
A size is refused where the slew at the slow corner would pass 150 ps at
the root's registers or 300 ps inside the tree.
Where the root stays early, the next level below does the same, down to
three levels.
Narrower cells keep their places in the bands, so no cell moves and none is
added, and a root that is late can only be matched by slowing the others.
The balance evens the roots' mean arrivals; the spread inside one root's
tree remains as the tree builder left it.
Narrower clock cells carry less charge and are upset more easily, which the
vote of the three copies covers as for any other tree cell of one copy.

The copy trees check (``scripts/copy_trees.tcl``) walks the trees of the
stitched database (scan enable and reset) and of the final one (all five).
It fails on a net or buffer below a root that reaches another copy, on a copy
register's pin on the shared part, on a cell named in one copy below another
copy's root, and on a tree cell closer than 10 um to a tree cell or register
of another copy.
``scripts/copy_skew.tcl`` gives the spread of clock arrival over the three
copies of every bit and the hold margin at the copies' data inputs, in the
``func`` and ``shift`` modes, one mode a session.

What is not covered
-------------------

* A write lost at its intended address, for example through an upset
  write-enable voter, is not detected.
* The SPI shift register and held frame are single.
  The host checks a transfer by reading it back.
* The FIFO entries, the sample buffer and the capture registers beside the
  macros are single, but their words are coded.
* The last stage before an output pin carries a voted value, and an upset
  there is not covered.
* The BIST controller is single, since it runs only in test.
* The sample domain has one reset synchronizer. An upset in it resets the
  capture and FIFO write side, which shows as ``err_uncorr`` and wrong sums
  of the block in flight.
* A word with three or more bit errors may decode as clean or correctable.
* A strike at grazing incidence, or one whose charge spreads over more than
  10 um, can still upset two copies of a bit.
* The shared parts of the clock, scan enable and reset trees above the copy
  roots (the pads, the clock trunks, the upper scan enable tree and the
  ``rst_n`` net) reach all three copies' roots, so a transient there reaches
  every copy in the same cycle.
  For the clock and reset this acts on all copies alike, and the scan enable
  is held low in the functional mode.
* The combinational cells that feed each copy's registers are not separated.
  The last cell before one copy's register may stand next to another copy's
  register of the same bit, since the separation rule holds register and tree
  cell outlines only.
* The copies' roots are balanced in their mean arrival, but the spread
  inside each copy's tree remains, so the three copies of a bit may be
  clocked up to about 200 ps apart at the slow corner.
  No limit is set on it; sign-off times every path between copies with it.

Floorplan
=========

Outline
-------

The outline is set for 53% utilization, counted as standard-cell and macro
area over the core area less the keep-out.
The plan started from a first estimate for four lanes (33,000 cells with
6,000 scan flops, 0.69 mm2 of cells, and 0.503 mm2 for ten macros).
That gave (0.69 + 0.503) / 0.53 + 0.203 = 2.453 mm2, a core of about 1,570 um
square and a die of about 2,220 um.

At RTL freeze the core was derived from the cell area of the synthesized
netlist, and the core and die are fixed figures from then on.
Flops count at the size of their scan version, since scan is swapped in after
the floorplan.
The figures below are those of the RTL at freeze (commit ``f5e0774``), from
the floorplan of run ``route-l3-2``.
The die area of 6,130,576 um2 is a goal of the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 1,109,377 um2
     - synthesized netlist, flops at scan size
   * - macros
     - 401,912 um2
     - 6 x 784.48 x 64.36 um plus 2 x 416.64 x 118.78 um
   * - keep-out
     - 202,500 um2
     - 450 x 450 um
   * - core side
     - 1,747.7 um
     - sqrt((1,109,377 + 401,912) / 0.53 + 450^2)
   * - core
     - 1,747.68 x 1,750.14 um
     - the side rounded up to whole sites (0.48 um) and rows (3.78 um)
   * - die
     - 2,476 um square
     - core + 2 x 362.88 um, rounded up to a whole micrometre

Rounding the core up to whole sites and rows leaves 52.9% utilization.
The spare cells (see `Spare cells`_) are counted apart from the design's
cells, as are the cells that repair, the clock tree and the copy trees add
after the floorplan.
The 362.88 um on each side of the core hold the seal ring (70 um), the bond
pads (70 um), the 180 um pads and 40 um for the core ring.
The 360 um are rounded up to a multiple of eight rows so that the core corner
lies on the row and site grid.
Sixteen 80 um pads and two 180 um corners need only 1,640 um of edge, so the
die is set by the core, not by the pads.

Macro placement
---------------

The six 64x64 macros stand in a row along the south edge of the core.
Each is rotated a quarter turn, so that its 784.48 um side runs north to south
and its 64.36 um side east to west.
Each lane owns a column.
Its state macro stands on the west side of the column, rotated so that its
pins face east (R90), and its dump macro on the east side with its pins facing
west (R270).
The lane's logic fills the column between and above its two macros.
Neighbouring lanes' macros stand back to back.

Channels of 60 um along the west and east core edges carry the pad nets past
the macros.
That leaves 1,747.68 - 2 x 60 = 1,627.68 um for three columns of 542.56 um,
of which 2 x 64.36 = 128.7 um are macros and about 414 um are logic at the
macros' height.

The two 256x32 macros keep their orientation (R0) and stand along the north
edge of the core west of the keep-out, with their pins facing south.
They stand as near the middle of the edge as the keep-out and its 10 um halo
allow, and take 2 x 416.64 um and a 20 um gap of the 1,237.68 um between the
west channel and the keep-out.
The pair stands over the middle lane column, so the sample bus reaches the two
outer columns over about equal distances.

Each lane's logic is held to a placement region over its own column, as
given under `Lane regions`_.

The FIFO write side sits near the sample pads on the west edge.
The SPI slave and the error and IRQ logic sit near the east pads below the
keep-out.
The test pins enter from the south.

The first floorplan must show the rotated macros' signal pins reached by the
router and their supply pins tied to the grid before placement goes on.
If either fails, the floorplan is redone around unrotated macros.

Lane regions
------------

Each lane's cells are placed in a region over its own column, so that its
state and dump paths stay beside its own macros.
The shared logic (FIFO, block writer, sample distribution, block sequencer,
scrubber, register file, host access and BIST) has a region of its own across
the band under the sample buffer, with a strip by the sample pads on the west
edge.
The SPI slave has the strip by the SPI pads on the east edge to itself, so
that the inverted ``spi_cs_n``, which enables the ``spi_miso`` pad, and the
registers that it resets stay by the pads.
The regions are sized by area, not by the columns alone.
At synthesis each lane holds about 287,000 um2 of cells and the shared logic
about 248,000 um2 (scan flops counted at their scan size).
The lanes therefore end at y = 1,270 um, well below the sample buffer, and
every region but the SPI strip is left at about the same density.
Lane 2 loses the top of its column to the keep-out and takes the space
between the keep-out and lane 1's column instead, up to 16 rows below the
sample buffer's halo.
Those 16 rows stay in the shared region across the whole width, because the
capture registers of the sample buffer stand beside its pins.

The boxes are given in micrometres from the core's south-west corner.
Column edges lie on whole sites and box tops and bottoms on whole rows.
The free area counts the rows inside the boxes, less macros, halos, the pad
channels and the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 52 16 20

   * - Region
     - Boxes (x0, y0, x1, y1)
     - Free area
     - Cells at synthesis
   * - ``lane0``
     - (60, 0, 602.40, 797.58), (100.32, 797.58, 602.40, 1,270.08)
     - 543,121 um2
     - 287,158 um2 (52.9%)
   * - ``lane1``
     - (602.40, 0, 1,144.80, 1,270.08)
     - 554,132 um2
     - 287,885 um2 (52.0%)
   * - ``lane2``
     - (1,144.80, 0, 1,687.68, 797.58), (1,144.80, 797.58, 1,607.52, 1,296.54),
       (1,144.80, 1,296.54, 1,297.44, 1,557.36)
     - 576,578 um2
     - 286,706 um2 (49.7%)
   * - ``shared``
     - (60, 797.58, 100.32, 1,270.08), (60, 1,270.08, 1,144.80, 1,557.36),
       (60, 1,557.36, 1,297.44, 1,750.14)
     - 453,732 um2
     - 233,087 um2 (51.4%)
   * - ``spi``
     - (1,607.52, 797.58, 1,687.68, 1,296.54)
     - 39,997 um2
     - 14,541 um2 (36.4%)

A cell belongs to a lane when its instance path starts with
``lane_slice[i]``, to ``spi`` when it lies in ``u_control.u_spi_slave``, and
to the shared region when it names any other unit.
Synthesis leaves the combinational cells of flattened units without a unit
name, so each of these takes the region of its named neighbours when they all
agree, and joins the shared region otherwise.
Nets of more than 24 pins (clock, reset, enables) are not followed.

Global placement takes each region as a placement domain.
The copy band step then moves each copy register to its copy's band inside
its own region, and every other register to the nearest free site of its
region, and holds them.
The regions are then released, because the resizer and the detailed placer
keep new cells (repair and clock tree buffers) out of every region, and the
regions cover the core.
Later legalization moves the remaining cells only locally.
The floorplan check requires every register of a lane inside its region and
at least 95% of the lane's cell area, and gives each region's density.

Keep-out
--------

The northeast 450 x 450 um of the core is kept for the dose monitor and ESD
clamp that the analog group adds.
It is a blockage for placement, routing and power straps.
The pads beside it, at the east end of the north edge and the north end of
the east edge, are supply pads only, since no signal may cross the keep-out.

Power grid
==========

The Metal1 rails are tied to horizontal Metal5 straps, vertical TopMetal1
straps and horizontal TopMetal2 straps.
A core ring on TopMetal1 and TopMetal2 is fed by the twelve core pads (six
``VDD``, six ``VSS``), each joined to its ring by a strap across its rail.
The kit asks for slits in TopMetal1 and TopMetal2 wider than 30 um (its rule
Slt.c), so each strap is drawn as fingers of at most 20 um, 5 um apart: three
of 16.49 to 18.34 um across each 65 um rail, each with its own via arrays.
Where a core strap or ring of the same net on the same layer reaches into a
gap between two fingers, the gap is closed over the depth where that shape
lies within the strap (at most 25 um), so that no finger stands closer than
the layer's spacing to it.
The ``VSS`` ring is the outer one, so a ``VSS`` strap stays on TopMetal1.
A ``VDD`` strap crosses the ``VSS`` ring on the other top metal, and on the
north and south edges changes from TopMetal2 to TopMetal1 between the pad's
``VSS`` rail and the ``VSS`` ring.
No other pad is joined to the core ring.

The supply pins of a 64x64 macro are about 200 Metal4 stripes across its
short side.
Rotated, they run east to west, parallel to Metal5, which would cross none of
them.
Vertical TopMetal1 straps over the rotated macros therefore cross the stripes
and reach them through stacked vias.
Over these macros Metal5 is used only under the via stacks, which leaves the
other Metal5 tracks to the lane buses.
The 256x32 macros keep their orientation and take short Metal5 straps across
their stripes.
Straps stop at the keep-out, and the ring carries the current of the two pads
beside it.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Item
     - Limit
     - Derivation
   * - static drop per rail at 1.25 x peak power
     - 2% (24 mV)
     - of 1.2 V
   * - static drop at the workload's own power
     - 1.6% (19.2 mV)
     - 2% / 1.25, since the drop is linear in current
   * - electromigration of straps, vias and pad connections at 1.25 x peak
       power
     - 70% of the LEF DC limits
     -
   * - core power (estimate)
     - 70 mW
     - first estimate
   * - current per core pad at 1.25 x 70 mW (estimate)
     - about 12 mA
     - 87.5 mW / 1.2 V = 73 mA over six pads

The peak workload is all channels tracking noise-like samples while the
scrubber and dump reads run.
Its power is measured by sign-off from the workload's activity, and the drop
and electromigration figures are kept in the README's table of targets and
results.

Spare cells
===========

The core carries spare cells for metal-only changes, about 3% of the cell
area, counted apart from the design's cells.
They are placed after global placement, on legal sites, and held there.
Their inputs are tied and their outputs left open, and repair leaves them
untouched.

Gate groups
-----------

A gate group stands at the free site nearest the centre of each of 13 x 13
tiles over the core (134.44 x 134.63 um), inside the region of that site.
A point of a tile is at most half the tile's diagonal, 95.13 um, from its
centre, which leaves about 5 um of the 100 um reach for the group's own
outline and its move to a free site.
Twelve tiles a side would leave 103.06 um, so 13 is the fewest that holds the
reach.
Tiles that lie wholly in the keep-out (9) or over the lane macros and their
halos (20) get no group, which leaves 140 groups.
A group whose tile centre falls on a halo, a channel or the keep-out edge
moves to the nearest free site.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - Cells of a group
     - Count
     - Use
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 + 2
     - general logic that can drive some new wire
   * - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``sg13g2_buf_4``
     - 1
     - rebuffering or splitting a net
   * - ``sg13g2_mux2_2``
     - 2
     - choosing between an old and a new value
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2 + 1
     - Hsiao encoders and code generators
   * - ``sg13g2_nand3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 + 1 + 1
     - AND-OR logic in one cell
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 + 1
     - ties for the 32 inputs, eight each (the kit's fanout limit), and a
       spare constant

A group holds 20 cells and 219.54 um2, so the 140 groups take 30,736 um2.
Each input goes to the tie with the fewest loads among those that no other
input of its gate takes, so that no tie net joins two inputs of one gate.

Spare flip-flops
----------------

A fix to a triplicated register needs one flip-flop in each copy, each on its
own copy's clock.
Spare flip-flops therefore come in triples, one member in each copy's band at
least 10 um from the others, named under its copy so that the copy distance
and copy trees checks measure it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Triples
     - Count
     - Clock and name
   * - each lane, gated
     - 6 a lane
     - the lane copy's clock gate, ``lane_slice[i].u_lane.copy[k].core/spare_flop_N``
   * - each lane, not gated
     - 2 a lane
     - the clock of the lane copy's sequencer and ports, which no gate clocks,
       ``lane_slice[i].u_lane.copy[k].core/spare_free_flop_N``
   * - register file
     - 4
     - the register file copy's clock, ``u_control.u_reg_file.g_copy[k].u_copy/spare_free_flop_N``

The gated triples stand at the centres of two columns and three rows of their
lane region's outline, the others in the middle of the lane region and across
the shared band.
Six gated triples allow a 6-bit fix, or two 3-bit fixes, in any lane.
The 84 flip-flops are scan flip-flops (``sg13g2_sdfrbpq_1``) with ``D``,
``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high, each with tie cells of
its own, 6,554 um2 in all.
They stay outside the scan chains: stitching, the floorplan check and the
scan report skip them by name.

The spares take 37,290 um2, 3.13% of the placed design's 1,192,482 um2 of
cells.
The spare check (``scripts/spares.tcl``) measures the distance from every
placed cell and every row site to its nearest gate group and fails above
100 um, and fails on a triple that is not whole, a member outside its copy's
band or under 10 um from another, or a member clocked below another copy's
root.
On the final layout it writes the spare list with each cell's place and
region for the hand-off.

Metal-only changes
==================

Release 1.3 fixes X1 to X3 of the design review on release 1.2's base
layers, with spare cells and metal only.
No cell is added, moved, resized or removed, so the placement, the clock tree,
the pins and every layer below Metal1 stay those of release 1.2, and only the
metal and via layers up to Metal5 change.

Base
----

``make base`` exports release 1.2's commit (``BASE_COMMIT``, ``a536508``) and
lays it out with that commit's own flow at four threads, as its closing run
did.
The result is release 1.2 when the final DEF and the hand-off netlist have
the sha256 of that run's manifest (``eco/base.sha256``) and the GDS equals
release 1.2's on every layer.
The GDS is compared through a digest of each layer (``eco/base_layers.txt``,
written by ``scripts/gds_compare.py`` from release 1.2's GDS), since its
headers carry the date it was written and its checksum never repeats.

Patch
-----

``eco/eco.tcl`` applies one script a fault to the base's final database.
Each finds its nets from register, port and instance names, and only
connects and disconnects pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Script
     - RTL change
     - Cells, in each copy
   * - ``x1_inject.tcl``
     - ``inject_written``, and the clear of INJECT only when it is low; the
       lanes' busy flag and the block writer's used flag last one cycle
     - one spare flip-flop and a ``mux2`` in each register-file copy; the
       busy and used flags take the done pulse's input (no cell)
   * - ``x2_setup.tcl``
     - restart-pending taken at cycle 2 of the pass, from the copy's own
       count
     - the count decode (four ``nor2``, two ``nand3`` and an ``a21oi``) and
       its complement (``inv``); the pins of the restart cone that read the
       pass start move to it, and one shared ``nand2`` of that cone is
       copied from a spare
   * - ``x3_address_flip.tcl``
     - a kind 4 flip only in cycle 541, from the copy's own count
     - an ``inv`` on each of the count's three low bits, which x2 shares, a
       ``nor2`` and a ``nand2`` for the last word, and two ``mux2`` and a
       ``nand2`` on the flip and done flags

The two decodes read each copy's own pass count, because the base holds no
voted count as a net of its own.
An upset in one copy's count then disturbs that copy's next state for one
cycle, which the vote masks.
Each count output already drives up to seven pins and the kit allows eight, so
each bit takes one new load: the low three bits one inverter each, which both
decodes share.
Gates on the count's outputs take the spare group nearest to the count,
whatever copy shares it, since those outputs already bind setup at the slow
corner, and the others take the nearest group that no other copy of the unit
uses within 100 um of the nearest.
A used flip-flop's reset and scan enable come from the nearest register of
its copy whose net has room under the same limit.
A used spare flip-flop takes its copy's reset and scan enable and joins the
chain of the nearest register of its copy, ahead of it, with the three
chains chosen so that the four stay within one flop of each other.
Cells whose outputs the patch leaves unread get their inputs on the nearest
group's tie and are listed as freed spares.

The patch writes the database, its netlist, the ECO record (each cell put to
use with its unit, copy and fix), the changed nets, the chain file and the
freed cells.
Before any wire is drawn, the netlist is proved equal to the RTL with scan
held off (``make eco-equiv``), and ``make cross-copy`` traces every new or
rewired net to the registers that it reads and feeds and fails where it joins
two copies other than at a voter's inputs.

Routing
-------

``flow/eco_route.tcl`` destroys the changed nets' wires and routes them
again incrementally, with the ECO stage's layers and options.
An antenna is repaired by a jumper to a higher layer only, since a diode is a
new cell, and the stage fails on any antenna or router violation left, and
on any cell that is added, moved, resized or turned.
A second session extracts the wires as sign-off does and times every mode at
the slow and fast corners, with each changed net's routed length and slack.
No repair of timing follows: the choice of spare groups and the routing meet
it.
``flow/finish.tcl`` then streams the database and fills every fill layer
again, and ``make eco-compare`` compares the GDS with the base's layer by
layer and fails on any difference outside Metal1 to Metal5 and Via1 to Via4.
The layers that differ are the changed masks of the hand-off.

Four-lane part
==============

The four-lane part, ``blanes_corr24``, is the same RTL with ``LANES`` = 4:
24 channels, two sample and eight lane macros, on a larger square die in the
same 64-pad ring and CQFP-64 pinout.
Its design file (``designs/blanes_corr24.json``) defines ``BLANES_LANES`` as
4, and synthesis, the equivalence reference, the simulations and the sign-off
command all take the lane count from it.
The part has its own build folder (``build/blanes_corr24``), sign-off
configuration (``signoff/blanes_corr24.toml``), pinout table and hand-off
file names (``blanes_corr24*``), and ``make PART=blanes_corr24`` builds it.
The top module, clocks, modes, ports, instance names and supply names are the
three-lane part's.
Its floorplan is the three-lane one widened to four columns, and every rule of
the sections above holds for it unless this section gives another figure.

Four-lane outline
-----------------

The outline follows the Outline rule at 53% from the part's first synthesis
(run ``synth-24``, commit ``5c45787``), with flops at their scan size.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 1,417,603 um2
     - synthesized netlist, 10,303 flops at scan size
   * - macros
     - 502,890 um2
     - 8 x 784.48 x 64.36 um plus 2 x 416.64 x 118.78 um
   * - keep-out
     - 202,500 um2
     - 450 x 450 um
   * - core side
     - 1,956.0 um
     - sqrt((1,417,603 + 502,890) / 0.53 + 450^2)
   * - core
     - 1,956.48 x 1,958.04 um
     - the side rounded up to whole sites (0.48 um) and rows (3.78 um)
   * - die
     - 2,684 um square (7,203,856 um2)
     - core + 2 x 362.88 um, rounded up to a whole micrometre

Rounding leaves 52.9% utilization.
The die area is the outline goal of the part's limits once it is added there.

Four-lane macro placement
-------------------------

Four columns of (1,956.48 - 2 x 60) / 4 = 459.12 um stand between the 60 um
pad channels, with their edges at x = 60, 519.12, 978.24, 1,437.36 and
1,896.48 um from the core's south-west corner (lane region edges are rounded
down to whole sites).
Each column holds its lane's state macro on the west side (R90, pins east)
and its dump macro on the east side (R270, pins west), and neighbouring
lanes' macros stand back to back 20 um apart.
That leaves about 310 um of logic between a lane's two macros, 320 um in
the outer columns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - State macro x
     - Dump macro x
   * - 0
     - 60.00
     - 444.48
   * - 1
     - 528.96
     - 903.84
   * - 2
     - 987.84
     - 1,362.72
   * - 3
     - 1,447.20
     - 1,831.68

All eight stand on the core's south edge.
The two 256x32 macros stand on the north edge at y = 1,837.08 um, at
x = 551.52 and 987.84 um, with a 19.68 um gap.
The pair is centred on the core's middle, 978 um, so the sample bus reaches
the north ends of columns 0 and 3 over equal distances (about 688 um from the
pair's centre), and those of columns 1 and 2 likewise (about 229 um).
The keep-out then begins 102 um east of the pair, at x = 1,506.48 um, and
cuts lane 3's column above y = 1,508.04 um.

Four-lane regions
-----------------

Lane 3's column keeps only the 69 um between its west edge and the keep-out
above the keep-out's bottom, so lane 3's region holds less than a full
column.
Every lane region is sized to the density that lane 3's region can hold: the
tops of lanes 0 to 2 lie at 1,428.84 um (378 rows), 76 rows below the
keep-out, and the rest of the core goes to the shared band.
Lane 3 reaches up to 1,504.44 um beside the SPI strip and up to 1,765.26 um
in the gap west of the keep-out, which ends 16 rows under the sample
buffer's halo like the three-lane part's.
The densities below are those of the placed design (flops at scan size,
with the repair buffers of placement), from the floorplan check
(``make check-floorplan PART=blanes_corr24``) of the placement that run
``signoff-24-1`` builds.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - Region
     - Boxes (x0, y0, x1, y1)
     - Free area
     - Cells placed
   * - ``lane0``
     - (60, 0, 518.88, 797.58), (100.32, 797.58, 518.88, 1,428.84)
     - 503,494 um2
     - 318,478 um2 (63.3%)
   * - ``lane1``
     - (518.88, 0, 978.24, 1,428.84)
     - 521,593 um2
     - 322,872 um2 (61.9%)
   * - ``lane2``
     - (978.24, 0, 1,437.12, 1,428.84)
     - 521,290 um2
     - 321,278 um2 (61.6%)
   * - ``lane3``
     - (1,437.12, 0, 1,896.48, 797.58), (1,437.12, 797.58, 1,816.32,
       1,504.44), (1,437.12, 1,504.44, 1,506.24, 1,765.26)
     - 525,343 um2
     - 322,787 um2 (61.4%)
   * - ``shared``
     - (60, 797.58, 100.32, 1,428.84), (60, 1,428.84, 1,437.12, 1,765.26),
       (60, 1,765.26, 1,506.24, 1,958.04)
     - 652,035 um2
     - 273,192 um2 (41.9%)
   * - ``spi``
     - (1,816.32, 797.58, 1,896.48, 1,504.44)
     - 56,662 um2
     - 15,658 um2 (27.6%)

The four lanes lie within two points of each other.
The shared band is left at a lower density because lane 3 cannot hold more,
and the spare room lies under the sample buffer, where the sample bus and the
lanes' register buses turn.

Four-lane pads
--------------

The pads keep their edges, order and cells.
Sixteen slots an edge over 2,684 - 2 x (140 + 180) = 2,044 um put the pads at
a pitch of 127.75 um, against 114.75 um on the three-lane die, so pad 1's
bond pad stands at y = 2,300 um.
The four-lane pinout table gives every bond pad's centre.
The twelve core supply pads stand as before: two ``VDD`` and two ``VSS`` on
the north and east edges, one of each on the south and west edges.
The north edge's core supply pads and the east edge's upper ones stand beside
the keep-out's cut corner, which no strap crosses, so the ring carries their
current around it.

Four-lane power grid
--------------------

The grid is the three-lane part's: Metal1 rails, 2 um Metal5 straps at a
75.6 um pitch, 4 um TopMetal1 and TopMetal2 straps at 100.8 um, the
TopMetal1 straps over the rotated lane macros and the short Metal5 straps over
the sample macros, the core ring and a strap of fingers across its rail from
each of the twelve core pads.
The first full pass below was built before the straps were split into
fingers, with each strap as wide as its rail.
Power grows with the lanes to about 100 mW at the typical corner, so at 1.25
times that power each rail carries about 104 mA, 17.4 mA a pad on average.
In release 1.3 (run ``signoff-whole-10``) the three-lane part's pad currents
spread to 1.38 times their average (18.0 mA on the south ``VSS`` pad against
13.1 mA), so the worst pad is taken as 24 mA.
Scaled from that grid's figures by the current, the pad connection's
electromigration rises from 0.111 to about 0.15 of the bound, the worst strap
from 0.473 to about 0.63, and the drop from 0.60% to about 0.8% of 1.2 V at
1.25 times the power, against 2% and 1.0.
The same pitch and width therefore serve, and the run at 1.25 times the
workload's power checks them.

The first full pass (run ``signoff-24-1``, ``make ir-em PART=blanes_corr24``)
measured 99.6 mW for the workload at the typical corner and, at 1.25 times
that power, a worst drop of 0.819% on ``VDD`` and 1.082% on ``VSS``, and
0.564 of the electromigration bound on the worst Metal5 strap and 0.512 on
the worst TopVia2 cut.
Each rail carries 103.4 mA, but the pads spread further than in the
three-lane part: the south ``VSS`` pad carries 28.0 mA and the upper east
``VDD`` pad 21.9 mA, 1.63 and 1.27 times the 17.2 mA average, against the
24 mA assumed above.
The south edge has one core pad of each rail under the four lanes' macros
and logic, while the two north pads of each rail stand west of the keep-out
and carry 14.0 to 18.8 mA.
The pad connections stay at 0.043 of the bound or less, so the grid keeps
its margins with the measured currents.

Four-lane spare cells and scan
------------------------------

The gate groups stand on 15 x 15 tiles of 130.43 x 130.54 um, whose corners
lie 92.27 um from their centres; 14 tiles a side would leave 98.86 um, too
little for a group's own outline and its move to a free site.
Tiles in the keep-out or over the lane macros get no group, which leaves 193
groups.
Each lane has six gated and two ungated spare flip-flop triples and the
register file four, 36 triples in all.
The spares take 50,798 um2, 3.33% of the placed design's 1,523,468 um2 of
cells (``make spares PART=blanes_corr24`` on the same placement).
The four scan chains hold 2,576, 2,576, 2,576 and 2,575 flops, so one load
takes about 129 us at 20 MHz.

Test
====

Scan
----

The design has full scan on four chains balanced to within one flop.
The first synthesis has 8,198 registers, so a chain holds about 2,050 flops
and one load takes about 103 us.
The chains shift at 20 MHz from the ``core_clk`` pad with ``test_mode`` high,
which puts ``core_clk`` on the sample and SPI trees and bypasses the reset
synchronizers.
Lockup latches stand where a chain changes clock tree.
Each chain starts on core flops, since ``scan_in`` is timed against
``core_clk``, and ends on a core flop with a reset, so ``scan_out`` is known
after reset.
No chain ends on the first stage of a synchronizer.
Each clock gate takes ``scan_en`` as its test enable, and ``scan_en`` is
buffered as a tree.
The tester holds ``rst_n`` high and ``spi_cs_n`` low while it shifts and
captures, because ``spi_cs_n`` high resets the SPI bit counter, shift
register and MISO flop asynchronously in every mode.

The ``shift`` mode times both shift and capture.
Its constraints set ``test_mode`` = 1 and leave ``scan_en`` free, with the
50 ns clock on all three trees.
In capture the FIFO and SPI crossings are then paths between trees on one
clock edge, and they are timed as synchronous paths at both corners.
In ``func`` and ``bist`` they stay asynchronous.

Memory BIST
-----------

With ``bist_en`` high from reset, the BIST controller runs March C- on all
eight macros (``2 * LANES + 2``) through their BIST ports, in parallel, on
``core_clk``.
The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0), with all-zeros and all-ones data.
That is ten operations a word, so the 256-word macros set the length at
2,560 operations.
``bist_done`` rises at the end and holds, and ``bist_fail`` rises on any
mismatch and holds.
The result is readable over SPI (see the Blanes-CORR interface, section BIST
results).
In the ``bist`` mode the lanes, scrubber and initialization do not run, and
leaving it needs ``rst_n``.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clocks and budgets
   * - ``func``
     - 0
     - 0
     - 0
     - three clocks as in `Clocks`_, all port budgets
   * - ``shift``
     - 1
     - 1 in shift, 0 in capture
     - 0
     - ``core_clk`` at 20 MHz on all three trees, scan ports 20 ns in and out
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``, since the host reads BIST status over SPI

Verification
============

The reference model implements `Lane arithmetic`_, the codes and the block
and pass sequencing, and produces the testbench's vectors.
The top-level testbench is written from this specification and the
Blanes-CORR interface and drives only the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``workload``
     - all channels tracking noise-like samples with the scrubber and dump
       reads running, each dump against the model, ``FIGURE pass_cycles``
   * - ``reset_core``
     - ``rst_n`` in mid-traffic, an SPI frame and a sample in the first cycle
       after it ends
   * - ``reset_sample``
     - ``SAMPLE_RESET`` in mid-traffic at several clock phases, the next
       block against the model, a sample in the first ``samp_clk`` cycle
       after release
   * - ``reset_spi``
     - ``spi_cs_n`` raised in mid-frame and straight after the 72nd edge, a
       frame started at once after
   * - ``inject``
     - each injection kind, flags, ``ERR_LOG`` and ``irq``
   * - ``random_start``
     - random macro and register start, no flag without injection
   * - ``spi_corner``
     - back-to-back frames, read-back, MISO sampled 22.5 ns before each edge,
       the scrubber correcting a state and a dump word that it did not
       corrupt and leaving an uncorrectable one, ``SCRUB_ENABLE``, ``SETUP``
       writes restarting exactly their channels
   * - ``bist``
     - BIST pass, result on pins and over SPI
   * - ``overrun``
     - ``ERR.OVERRUN`` and recovery
   * - ``suspend``
     - uncorrectable state word, ``CH_ERR``, no dumps, restart by ``SETUP``
   * - ``x1_inject,x2_setup``
     - ``INJECT`` writes around an applied injection (design review row X1)
       and ``SETUP`` writes granted just before a block (X2)
   * - ``x3_address_flip,x4_corr_uncorr``
     - a kind 4 injection at every slot and bit pair left uncorrectable (X3),
       and the flags of a lane's swap read (X4)

The bench reads the lane count from the ID register and fails where it
differs from the define of the part's design file.
Every run that names a lane or a channel takes it from that count: the last
lane's channels and macros in ``reset_spi``, ``inject``, ``random_start``,
``spi_corner``, ``bist``, ``suspend`` and X4, lane ``n mod LANES`` at X1's
sweep point ``n`` and for X3's slot ``n``, and every lane in turn in X2.
The same twelve runs thus reach lane 3 and channels 18 to 23 on the four-lane
part, and take under the sign-off command's 40 s on either part.

The unit benches ``tests/cases/state_latency`` and ``tests/cases/vote_add``
check the 5-cycle state word latency, the scrubber and SPI around the swap
window, the one-cycle vote-and-add and upsets in held lane registers.
The unit bench ``tests/cases/scrub_unused`` places bad words at unused and
used addresses of the state and dump macros, on three and four lanes, and
checks every report and every write of the scrubber over two sweeps.
Its port model stands in for the lane's macro port with a 97-cycle pass and
read-only lane traffic, so it leaves out lane and SPI writes that meet a
scrubber write-back, the 544-cycle schedule, clearing ``SCRUB_ENABLE`` or a
reset in mid-sweep, and the ``ERR`` bits, which the top-level testbench
checks.
Only its two cases with a payload under one flipped bit tell the zero word
from the corrected word for a single-bit error at an unused address.
The project's scripts check the copy count (``scripts/copy_count.py``), the
floorplan and scan rules (``scripts/check_floorplan.tcl``) and utilization.
``scripts/ir_em.py`` reads IR drop per rail and the supply current of every
strap, via array and pad connection from the sign-off run's current and
voltage files and holds them, at 1.25 x the workload's power, to 2% and to 70%
of the technology LEF's DC limits.
The netlist benches ``tests/cases/reset_x`` (a four-state simulation of the
RTL and a netlist in which no control output is unknown after reset),
``tests/cases/bist_netlist`` (BIST on a netlist, passing on clean macros and
failing with one stuck bit) and ``tests/cases/scan_shift`` (a walking one
through every chain) run on the netlists of the flow.
``scripts/copy_distance.tcl`` measures the gap between every pair of
same-bit registers of different copies and fails below 10 um, or on a scan
enable net that reaches two copies, from the stitched database on (see
`Copy separation in placement`_).
``scripts/copy_trees.tcl`` holds the copies' clock, scan enable and reset
trees to `Copy trees`_, and ``scripts/copy_skew.tcl`` gives the spread of
clock arrival over the three copies of each bit and the hold margin at the
copies' data and scan inputs, in ``func`` and ``shift``.
``make equiv-handoff`` proves the handed-over final and scan-inserted
netlists equal to the RTL with ``scan_en`` held low.
The floorplan check also holds each lane's registers and 95% of its cell
area inside its region (`Lane regions`_), every capture register within
50 um of its macro's pin with nothing between, and the two stages of every
synchronizer within 20 um of each other.
``scripts/spares.tcl`` holds the spare cells to `Spare cells`_.
``scripts/check_top_layer.tcl`` fails on any signal or clock wire, via or
port shape above Metal5 in the final layout other than the bond pads' own
pins, and ``scripts/miso_pad.py`` simulates the ``spi_miso`` pad's netlist
into the board's load and times the output budget with it.
The copy count, floorplan (keep-out, lane region, capture register,
synchronizer stages), flow, copy distance, copy trees (joined copies,
abutting roots, joined reset trees), spare (a group removed, a triple
broken, a flop out of its band), top layer, IR and EM, pinout, hand-off,
hand-off timing and hand-off netlist equivalence checks each have a planted
fault under ``tests/faults`` or in the sign-off configuration that the
sign-off command's faults check shows them failing on.
The MISO pad check was shown failing on five bad inputs by hand (run
``miso-pad``) and has no such entry.
Their results are in the README's table of targets and results.

The bench ``tests/cases/upset`` runs two chips on the same pins with the
workload's vectors, and flips one flop of one copy in the first in
mid-traffic: each stage of every core reset synchronizer copy, one bit of each
FIFO Gray and binary pointer, and each stage of the pointer synchronizers.
Every dump word, the flags, ``ERR``, ``CH_ERR`` and the prompt sums of all
channels must equal the second chip's.
The same flip in two copies must reach the pins, and does.
