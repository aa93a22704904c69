=====================
Blanes-CORR interface
=====================

Blanes-CORR meets its system at 35 signal pins.
The front end delivers samples with a forwarded clock, and the host reaches the
registers and the lanes' state and dump memories through an SPI slave.
Three held output levels report interrupts and errors, and the test pins
select scan and memory BIST.
The arithmetic, the codes and the pass timing behind the pins are in the
Blanes-CORR specification.

One RTL builds two parts, which differ only in the lane count ``LANES``.
``blanes_corr`` has three lanes and 18 channels, and ``blanes_corr24`` has
four lanes and 24 channels.
Both have the same pins, pad cells, commands and register addresses.
Fields, addresses and counts that follow the lane count are given in terms of
``LANES``, with their values for three and four lanes.
All lanes run in lockstep, so the pass and block cycles and the command
completion time below are the same for both parts.
Channel ``ch`` is slot ``ch mod 6`` of lane ``ch / 6``, which puts channels 18
to 23 in lane 3 of the four-lane part.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 10 20 39

   * - Pin
     - Dir
     - Edge
     - Clock
     - Pad cell
     - Function
   * - ``core_clk``
     - in
     - W
     - own
     - sg13g2_IOPadIn
     - 132.99 MHz core clock, or a shift clock of up to 20 MHz with
       ``test_mode`` high
   * - ``samp_clk``
     - in
     - W
     - own
     - sg13g2_IOPadIn
     - forwarded 20.46 MHz sample clock
   * - ``samp_data[11:0]``
     - in
     - W
     - ``samp_clk``
     - sg13g2_IOPadIn
     - sample word, see `Sample port`_
   * - ``spi_sck``
     - in
     - E
     - own
     - sg13g2_IOPadIn
     - SPI clock, mode 0, idle low
   * - ``spi_cs_n``
     - in
     - E
     - ``spi_sck``
     - sg13g2_IOPadIn
     - frame select, active low
   * - ``spi_mosi``
     - in
     - E
     - ``spi_sck``
     - sg13g2_IOPadIn
     - host data, MSB first
   * - ``spi_miso``
     - out
     - E
     - ``spi_sck``
     - sg13g2_IOPadTriOut16mA
     - response data, driven while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - E
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - interrupt level, held until cleared over SPI
   * - ``err_corr``
     - out
     - E
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - corrected-error level, held until cleared over SPI
   * - ``err_uncorr``
     - out
     - E
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - uncorrectable-error level, held until cleared over SPI
   * - ``rst_n``
     - in
     - S
     - async
     - sg13g2_IOPadIn
     - chip reset, active low
   * - ``test_mode``
     - in
     - S
     - static
     - sg13g2_IOPadIn
     - scan test, putting ``core_clk`` on all clock trees and bypassing the reset
       synchronizers
   * - ``scan_en``
     - in
     - S
     - static
     - sg13g2_IOPadIn
     - scan shift enable and clock gate test enable
   * - ``bist_en``
     - in
     - S
     - static
     - sg13g2_IOPadIn
     - memory BIST mode, set while ``rst_n`` is low
   * - ``scan_in[3:0]``
     - in
     - S
     - ``core_clk``
     - sg13g2_IOPadIn
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - S
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - scan chain outputs, meaningful only in scan
   * - ``bist_done``
     - out
     - S
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - BIST finished, held until ``rst_n``
   * - ``bist_fail``
     - out
     - S
     - ``core_clk``
     - sg13g2_IOPadOut16mA
     - BIST mismatch seen, held until ``rst_n``
   * - ``VDD``, ``VSS``
     - supply
     - all
     -
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - core supply, six pads each, two pairs on N and E and one pair on W
       and S
   * - ``IOVDD``, ``IOVSS``
     - supply
     - all
     -
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - I/O supply on the remaining positions, alternating, 17 pads

``scan_out`` is low in the RTL, where the chains are not yet inserted.
The levels on ``irq``, ``err_corr``, ``err_uncorr``, ``bist_done`` and
``bist_fail`` change only on every second core cycle, at a free-running
phase, so a level follows its register bits within two cycles.
The settings of ``test_mode``, ``scan_en`` and ``bist_en`` in each mode are
given in the Blanes-CORR specification, section Modes.

Sample port
===========

The sample word is taken on each rising edge of ``samp_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[2:0]``
     - L1 I
   * - ``[5:3]``
     - L1 Q
   * - ``[8:6]``
     - L5 I
   * - ``[11:9]``
     - L5 Q

Each field is 3-bit two's complement (-4 to 3).
``samp_data`` changes between 2 ns and 22 ns after a rising edge of
``samp_clk``.
Sample 0, the even sample of a new block, is the sample on the third rising
``samp_clk`` edge after the release of the sample side's reset, or on the
fourth where the release falls just before the first edge.
The release is the rise of ``rst_n`` or the core's clear of
``SAMPLE_RESET``.
Samples presented while the sample side is in reset are dropped.

SPI
===

Frame
-----

The SPI runs in mode 0.
``spi_sck`` idles low, the slave samples ``spi_mosi`` on the rising edge, and
each field is sent MSB first.
A frame is ``spi_cs_n`` low for exactly 72 rising edges of ``spi_sck``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - ``spi_mosi`` (command)
     - ``spi_miso`` (response to the previous command)
   * - ``[71:64]``
     - command
     - status byte
   * - ``[63:48]``
     - address
     - address of the previous command
   * - ``[47:0]``
     - write data
     - read data

A frame with fewer than 72 rising edges is aborted.
Nothing happens and the stored response is unchanged.
Edges after the 72nd are ignored.

The command takes effect after the 72nd edge.
The SPI side holds the frame and toggles a request, and the core performs the
command, stores the response and toggles an acknowledge.
A command completes within 60 core cycles (0.45 us) of the end of its frame,
stalls at the macro ports included.
Its response is shifted out in the next frame.

MISO launch
-----------

Bit 71 of the response is on ``spi_miso`` from the falling edge of
``spi_cs_n``.
Bit ``70 - k`` is launched on rising edge ``k + 1`` (``k`` = 0 to 70), and the
host samples bit ``71 - k`` on rising edge ``k + 1`` (``k`` = 0 to 71).
Each bit after the first is thus sampled a full period after its launch.
``spi_miso`` is high impedance while ``spi_cs_n`` is high.

Timing
------

The host meets the input figures and the chip meets the output figure, at
the pins, with ``spi_miso`` loaded by 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Parameter
     - Min
     - Max
   * - ``spi_sck`` period
     - 50 ns
     -
   * - ``spi_mosi`` and ``spi_cs_n`` change after a rising ``spi_sck`` edge
     - 0 ns
     - 20 ns
   * - fall of ``spi_cs_n`` to the first rising ``spi_sck`` edge
     - 30 ns
     -
   * - rise of ``rst_n`` to the first rising ``spi_sck`` edge
     - 30 ns
     -
   * - 72nd rising ``spi_sck`` edge to the rise of ``spi_cs_n``
     - 0 ns
     -
   * - ``spi_cs_n`` high between frames
     - 0.5 us
     -
   * - ``spi_miso`` valid before each rising ``spi_sck`` edge
     - 22.5 ns
     -

The status byte's READY bit comes from the comparison of the core's
acknowledge toggle with the request toggle, as it stands at the first rising
``spi_sck`` edge of the frame, and its INIT bit from the core's busy flag.
The host must keep ``spi_cs_n`` high at least 0.5 us between frames, so that
the previous command completes and an acknowledge arriving between frames is
seen.
A frame started earlier may show READY = 0 with the fields of the last
command that completed.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Name
     - Action
   * - ``0x00``
     - NOP
     - none
   * - ``0x01``
     - READ
     - reads the address, and the response carries the data
   * - ``0x02``
     - WRITE
     - writes the data to the address
   * - others
     - none
     - ignored, with ``REFUSED`` set in the response

Every response carries its command's address.
A read of a memory returns the corrected payload ``[47:0]``.
The data field of the response to a NOP, a write or a refused command is
zero.

Status byte
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 7
     - READY
     - the previous command completed and this response belongs to it
   * - 6
     - INIT
     - the core was in reset, initialization or BIST when the previous frame
       ended
   * - 5
     - REFUSED
     - the previous command was unknown, wrote a read-only or unmapped
       location, or reached a memory in BIST, and had no effect
   * - 4
     - CORRECTED
     - the read data had a single-bit error, was corrected and its tag
       matched
   * - 3
     - UNCORR
     - the read data was uncorrectable or its tag did not match, and the
       data is as read
   * - 2
     - ``err_uncorr``
     - pin level when the response was stored
   * - 1
     - ``err_corr``
     - pin level when the response was stored
   * - 0
     - ``irq``
     - pin level when the response was stored

A frame that ends while the previous command is still pending, or while the
core is in reset or initialization, is discarded.
The next response then has READY = 0, INIT = 1 if the core was in reset or
initialization, and the other fields of the last stored response.
A frame that ends in BIST is performed.
``rst_n`` clears the stored response to zero.
The first frame after ``rst_n`` shows the zero response, INIT included.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Address
     - Target
   * - ``0x0000`` to ``0x00FF``
     - registers
   * - ``0x1000 + lane * 0x40 + word``
     - state macro of the lane, words 0 to 63, writable only at words 0 to
       2 of slots 0 to 5 (``slot * 10 + w``)
   * - ``0x2000 + lane * 0x40 + word``
     - dump macro of the lane, words 0 to 63, read only

``lane`` runs from 0 to ``LANES - 1``.
The state macros thus take ``0x1000`` to ``0x10BF`` with three lanes and
``0x1000`` to ``0x10FF`` with four, and the dump macros ``0x2000`` to
``0x20BF`` and ``0x2000`` to ``0x20FF``.
A read outside the map, including register addresses ``0x0D`` to ``0xFF``
and the memory addresses of lanes ``LANES`` to 7 (``0x10C0`` to ``0x11FF``
and ``0x20C0`` to ``0x21FF`` with three lanes, ``0x1100`` to ``0x11FF`` and
``0x2100`` to ``0x21FF`` with four), returns zero and is not refused.
A write there is refused.
A write to a read-only register, to a state word other than words 0 to 2 of a
slot, or to a dump word, is refused.
An access to a state macro stalls while it is closed for a swap, and a dump
access does not (see `Requests that meet`_).

Registers
=========

Registers have a 48-bit data field.
Unused bits read as 0 and writes ignore them.
W1C bits are cleared by writing 1.
A register marked "write clears" is cleared by any write.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 20 40

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ID
     - R
     - ``0x0003_424C_4352`` (three lanes), ``0x0004_424C_4352`` (four
       lanes)
     - ``[31:0]`` "BLCR", ``[35:32]`` ``LANES``
   * - ``0x01``
     - CONTROL
     - RW
     - ``0x2``
     - sample reset, scrubber enable
   * - ``0x02``
     - STATUS
     - R
     - live
     - sample path, block and BIST state
   * - ``0x03``
     - ERR
     - W1C
     - 0
     - sticky error bits
   * - ``0x04``
     - IRQ_STATUS
     - W1C
     - 0
     - interrupt causes
   * - ``0x05``
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables, same bits as IRQ_STATUS
   * - ``0x06``
     - CORR_COUNT
     - R, write clears
     - 0
     - ``[15:0]`` cycles with at least one corrected error, saturating
   * - ``0x07``
     - UNCORR_COUNT
     - R, write clears
     - 0
     - ``[15:0]`` cycles with at least one uncorrectable error, saturating
   * - ``0x08``
     - ERR_LOG
     - R, write clears
     - 0
     - first error event since the last clear
   * - ``0x09``
     - PASS_MAX
     - R, write clears
     - 0
     - ``[15:0]`` longest pass in core cycles since the last clear
   * - ``0x0A``
     - CH_ERR
     - R
     - 0
     - ``[6*LANES-1:0]`` suspended channels, bit ``ch`` (``[17:0]`` with
       three lanes, ``[23:0]`` with four)
   * - ``0x0B``
     - INJECT
     - RW
     - 0
     - one-shot error injection
   * - ``0x0C``
     - BIST
     - R
     - 0
     - BIST result

CORR_COUNT and UNCORR_COUNT count cycles with at least one event, so several
events in one cycle count once.
An overrun is not counted in UNCORR_COUNT.

The counters count reports, not words in error.
A flipped memory bit is reported by each read that meets it until the word is
rewritten, because the swap and SPI reads correct only the data that they use
and leave the macro word as it is.
A flipped bit in words 0 to 2 of a slot, which the lane never writes, is thus
reported by the swap read at every pass of the channel until the scrubber or
the host rewrites the word.
One in words 3 to 8 can be reported by the swap read and again by the
scrubber before the write-back at the end of the pass.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - SAMPLE_RESET
     - 1 holds the sample path in reset (see Blanes-CORR specification,
       section Resets)
   * - 1
     - SCRUB_ENABLE
     - 1 runs the scrubber

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Field
     - Meaning
   * - 0
     - SAMPLE_RESET_ACTIVE
     - 1 until the sample side has left the sample-path reset, as seen
       through a synchronizer (see the Blanes-CORR specification, section
       A sample-path reset)
   * - 1
     - BLOCK_ACTIVE
     - 1 while the lanes process a block
   * - 2
     - BIST_DONE
     - BIST finished
   * - 3
     - BIST_FAIL
     - BIST found a mismatch
   * - 4
     - BIST_MODE
     - the chip is in the ``bist`` mode

ERR
---

The bits are sticky and are cleared by writing 1.
``err_corr`` is the OR of bits 0, 2, 4 and 6, and ``err_uncorr`` the OR of
bits 1, 3, 5, 7 and 8.
Each lane reports a bad sample word once in every pass, whether or not the
pass's channel is enabled, so one bad word is reported six times per block
(once per pass) by each lane.
All lanes report it in the same cycle, so one bad word raises CORR_COUNT or
UNCORR_COUNT by six with three lanes as with four.
A memory word whose tag differs from its address is uncorrectable for every
reader.
The SPI and scrubber reads then set only their UNCORR bit, even where one bit
of the word was corrected.
The lane's swap-in read of such a word with one flipped bit sets both
``STATE_CORR`` and ``STATE_UNCORR``, since the lane does not mask its corrected
flag with the tag check.
Such a word needs an upset in a misplaced word, which no register access can
make, so release 1.3 leaves this as it was: the host takes ``STATE_UNCORR`` and
treats ``STATE_CORR`` beside it as part of the same event.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Set by
   * - 0
     - SAMPLE_CORR
     - a lane corrected a sample word
   * - 1
     - SAMPLE_UNCORR
     - a lane found a sample word uncorrectable
   * - 2
     - STATE_CORR
     - a swap-in read corrected a state word
   * - 3
     - STATE_UNCORR
     - a swap-in read found a state word uncorrectable or with a wrong tag
   * - 4
     - SCRUB_CORR
     - the scrubber corrected a word
   * - 5
     - SCRUB_UNCORR
     - the scrubber found a word uncorrectable
   * - 6
     - SPI_CORR
     - an SPI read corrected a word
   * - 7
     - SPI_UNCORR
     - an SPI read found a word uncorrectable
   * - 8
     - OVERRUN
     - the writer completed a block while the lanes processed the previous one

IRQ_STATUS and IRQ_ENABLE
-------------------------

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Set by
   * - 0
     - EPOCH
     - each dump write
   * - 1
     - ERROR
     - every error event, also one whose ERR bit is already set
   * - 2
     - BIST_DONE
     - the end of the BIST run

ERR_LOG
-------

ERR_LOG holds the first error event after the last clear and ignores later
events until it is cleared.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - an event is logged
   * - 1
     - uncorrectable
     - 1 uncorrectable, 0 corrected
   * - 3:2
     - source
     - 0 sample word, 1 lane state read, 2 scrubber, 3 SPI read
   * - 4
     - macro
     - 0 state, 1 dump
   * - 7:5
     - lane
     - lane of the macro, 0 to ``LANES - 1``
   * - 13:8
     - address
     - word address in the macro
   * - 20:14
     - syndrome
     - syndrome of the memory word

For a sample word the lane field names the lane whose decoders saw it, and
the macro, address and syndrome fields are zero.
Bit 7, the top bit of the lane field, is 0 in both parts.
An overrun sets ``ERR.OVERRUN`` and ``IRQ_STATUS.ERROR`` and is not logged.
Where several sources report in one cycle, one is logged, in the order
scrubber, SPI read, lane state read, lane sample word, and among lanes the
lowest-numbered lane.

INJECT
------

See `Error injection`_.

BIST
----

See `BIST results`_.

State words
===========

The state macro of a lane holds ten words for each of its six slots, at
address ``slot * 10 + w``.
Addresses 60 to 63 and word 9 of each slot are unused and hold the zero word.
Each word is a Hsiao (64,57) codeword ``{check[6:0], tag[5:0], 3'b000,
payload[47:0]}`` whose tag is its own address (see the Blanes-CORR
specification, section Error-correcting codes).

.. list-table::
   :header-rows: 1
   :widths: 5 8 18 69

   * - w
     - Owner
     - Name
     - Payload
   * - 0
     - SPI
     - SETUP
     - ``[0]`` enable, ``[1]`` system (0 L1 C/A, 1 L5 I), ``[14:2]`` code
       init.
       The code init holds the G2 initial state in ``[11:2]`` with
       ``[14:12]`` zero for C/A, and the XB initial state for L5.
   * - 1
     - SPI
     - CARRIER_FREQ
     - ``[31:0]`` carrier NCO increment per sample
   * - 2
     - SPI
     - CODE_FREQ
     - ``[31:0]`` code NCO increment per sample
   * - 3
     - lane
     - CARRIER_PHASE
     - ``[31:0]`` carrier NCO phase
   * - 4
     - lane
     - CODE_PHASE
     - ``[31:0]`` code NCO phase, ``[47:32]`` epoch count
   * - 5
     - lane
     - CODE_STATE
     - ``[12:0]`` register A (C/A G1 in ``[9:0]``, L5 XA), ``[25:13]``
       register B (C/A G2 in ``[22:13]``, L5 XB), ``[39:26]`` chip index of
       the prompt chip, ``[40]`` previous chip bit, ``[47:41]`` zero, and
       ``[12:10]`` and ``[25:23]`` zero for C/A
   * - 6
     - lane
     - ACC_EARLY
     - ``[19:0]`` I, ``[39:20]`` Q
   * - 7
     - lane
     - ACC_PROMPT
     - ``[19:0]`` I, ``[39:20]`` Q
   * - 8
     - lane
     - ACC_LATE
     - ``[19:0]`` I, ``[39:20]`` Q

In words 0 to 2, payload bits outside these fields are stored and read back
as written, and the lane ignores them.
The SPI writes only words 0 to 2 and the lane writes only words 3 to 8.
A lane-owned word read over SPI is the state at the end of the channel's last
processed pass.

Dump words
==========

The dump macro of a lane holds two banks at address
``bank * 32 + slot * 3 + k``, with ``k`` 0 for early, 1 for prompt and 2 for
late.
The other 28 addresses are unused and hold the zero word.
Each word has the state word's code and tag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Payload bits
     - Field
   * - ``[19:0]``
     - I, 20-bit two's complement
   * - ``[39:20]``
     - Q, 20-bit two's complement
   * - ``[47:40]``
     - bits 7 to 0 of the number of the epoch that the dump closes

The dump of epoch ``n`` is written to bank ``n[0]``.
The first epoch after a restart is number 0.
Until a new run overwrites them, the banks hold the zero words of the
memory initialization or the dumps of the channel's former run, and nothing
in a dump word tells a new run from an old one.

Each channel closes an epoch about once a millisecond, so with every channel
enabled the host reads ``3 * 6 * LANES`` dump words a millisecond, 54 with
three lanes and 72 with four.
Pipelined reads take one frame more than there are words, and a frame with
its 0.5 us gap takes 4.1 us at 20 MHz.
The dumps thus take 55 frames (226 us) of each millisecond with three lanes
and 73 frames (299 us) with four.
Writing both frequency words of every channel each millisecond adds 36
frames (148 us) or 48 frames (197 us), which leaves about 63% or 50% of the
link free.

Error injection
===============

The INJECT register arms one injection.
The target unit applies it at its next target, and INJECT clears itself
(kind 0) one cycle after the application.
A write replaces an injection that is still armed.
Every injection written is applied once, unless a later write replaces it
before its target comes, and one written in the cycle of an application or
in the cycle after it waits for the unit's next target (see `Requests that
meet`_).

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - 0 none, 1 sample word, 2 state write, 3 dump write, 4 state write
       address
   * - 5:3
     - lane
     - target lane for kinds 2 to 4, 0 to ``LANES - 1``
   * - 11:6
     - bit a
     - codeword bit to flip (0 to 63), or address bit for kind 4
   * - 17:12
     - bit b
     - second codeword bit to flip
   * - 18
     - both
     - 1 flips bit b as well as bit a

Bit b differs from bit a where ``both`` is 1, and bit a is 0 to 5 for kind 4.
Other values are not allowed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Target
   * - 1 sample word
     - the next word that the block writer writes, codeword bits a and b
       below 30
   * - 2 state write
     - the next state write of the lane by its swap write-back,
       codeword bits a and b
   * - 3 dump write
     - the next dump write of the lane, codeword bits a and b.
       The three words of a dump are written early, prompt, late, and the
       injection takes the next of them to be written (early when armed
       before the dump).
   * - 4 state write address
     - the last word of the lane's next state write-back (word 8, address
       ``slot * 10 + 8``, written in cycle 541 of the pass) goes to the
       address with bit a (0 to 5) flipped, with its codeword unchanged.
       Bit b and both are ignored.

An injection of kind 5 to 7, or of kind 2 to 4 for lane ``LANES`` or
above (3 to 7 with three lanes, 4 to 7 with four), has no target.
It stays armed and INJECT keeps its value until the host rewrites it.
Initialization and scrubber writes are never targets.
A write-back or dump write takes place only for a channel that is enabled
and not suspended, so an injection of kind 2 to 4 waits for such a pass.
One flipped bit is later reported as corrected and two as uncorrectable, by
each reader that meets the word until it is rewritten (see `Registers`_).
For a sample word that is the lanes, for a state word the swap-in read, the
scrubber and SPI reads, and for a dump word the scrubber and SPI reads.
A two-bit error in a lane-owned state word suspends the channel at its next
swap unless a restart is pending, and one in words 0 to 2 suspends it in any
case.

A kind 4 injection leaves a word with a wrong tag at the flipped address.
Since it is the last word of the write-back, no other word of that
write-back lands there after it.
The next read of the flipped address reports it as uncorrectable: the swap
read of the slot that owns the address, the scrubber or an SPI read.
At words 0 to 2 of a slot it suspends that slot's channel at its next swap,
and at lane-owned words it does so unless the channel restarts at that
swap.
Word 9 of a slot and addresses 60 to 63 are read only by the scrubber and
SPI reads, so with ``SCRUB_ENABLE`` at 0 a flip there stays unreported until
the host reads the word.
Such an address holds no word, as for bit a = 0 (word 8 to word 9 of the same
slot) and for slot 2 with bit 5 or slot 5 with bit 2 (addresses 60 and 62).
The scrubber reports the misplaced word there once (``ERR.SCRUB_UNCORR``,
``ERR_LOG``, ``UNCORR_COUNT``) and then writes the address's zero word (tag
equal to the address, payload 0), so later reads find it clean.
An SPI read before the scrubber reaches it reports it each time.
A host write of a word 0 to 2 before its next read replaces the misplaced
word without a report.
The intended address keeps the word of the channel's previous write-back,
so its late accumulators go back one pass without a report, as for any write
lost at its intended address (see the Blanes-CORR specification, section
What is not covered).

BIST results
============

With ``bist_en`` high from reset, ``bist_done`` rises when March C- has
finished on all ``2 * LANES + 2`` macros (eight with three lanes, ten with
four) and ``bist_fail`` rises on the first mismatch.
The macros are tested in parallel, so the run takes as long with four lanes
as with three.
Both hold until ``rst_n``.
``IRQ_STATUS.BIST_DONE`` is set at the end.
Register reads and writes work in the ``bist`` mode, and memory accesses are
refused.
The status byte has ``INIT`` set throughout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - BIST bits
     - Meaning
   * - 0
     - done
   * - 1
     - fail
   * - 2
     - ``sample_ram[0]`` failed
   * - 3
     - ``sample_ram[1]`` failed
   * - ``4 + 2L``
     - state macro of lane ``L`` failed (``L`` = 0 to ``LANES - 1``)
   * - ``5 + 2L``
     - dump macro of lane ``L`` failed

The failing-macro field is ``[2*LANES+3:2]``, bits 9 to 2 with three lanes
and bits 11 to 2 with four.
Bits 10 and 11 name the state and dump macros of lane 3 and read 0 with
three lanes.

Requests that meet
==================

Each macro port has one arbiter with the priority lane swap, lane dump
write, SPI, scrubber.
The state macro of each lane is closed to the SPI and the scrubber around
each swap, from five cycles before the write-back until the last read request
of the next pass.
The cycles are given in the Blanes-CORR specification, section Swap window
and arbitration.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - lane swap against scrubber and SPI on a state macro
     - The swap always goes first and never waits.
       An SPI access or scrubber read in the closed window waits until the
       window opens.
       In a pass the scrubber is granted only at ``c`` = 9 to 523, so its
       write is done before the window closes at ``c`` = 531.
       A scrub granted while the lanes are idle and still in progress at the
       first pass of a block writes back after the swap's reads.
   * - lane dump write against SPI read and scrubber on a dump macro
     - The dump write goes ahead of a waiting SPI read or scrubber read.
       A scrubber read, check and write-back already granted finishes first
       and the lane holds its dump words until then.
       An SPI read of the word being written returns either the old or the
       new word, each a complete codeword.
   * - SPI setup or frequency write to a channel loaded in its lane
     - The word is written to the macro at once (after the window, if
       closed).
       The lane keeps the copy it loaded for the current pass and sees the new
       words at the channel's next swap.
       The lane never writes words 0 to 2.
   * - ``SETUP`` write to a loaded or suspended channel
     - The channel restarts at its next swap, that is the first swap whose
       read of word 0 finds the write.
       A write granted before a pass starts, in the cycle before it included,
       restarts the channel at that pass.
       Two writes before that swap give one restart.
       A channel with an uncorrectable word 1 or 2 is suspended again, so
       the host rewrites all three words.
       Errors in the lane-owned words of a restarting channel are not
       reported.
   * - ``SETUP`` write against the lane's clear of restart-pending
     - The lane samples the channel's restart-pending bit in cycle 2 of its
       pass and clears it in cycle 3, while the state macro is closed to the
       SPI, so no write of that channel's ``SETUP`` meets the clear.
       A write granted after the window opens sets the bit again, and the
       channel restarts at its next swap.
   * - suspension and restart of one channel in one cycle
     - The set of ``CH_ERR`` wins over the clear, and the channel stays
       suspended.
   * - host read of a dump bank while the lane writes the other
     - The dump of epoch ``n`` is in bank ``n[0]``, which the lane rewrites
       two epochs later.
       A read of the bank being written returns the older or the newer dump,
       each word complete, and the epoch field tells which.
   * - SPI read of the epoch count (word 4) around a dump
     - The lane writes the count back in cycle 537 of the pass, up to about
       515 cycles (3.9 us) after the dump and its ``EPOCH`` interrupt.
       A read in that time returns the count before the dump, and a bank
       chosen from it is that of the epoch before, whose dump the host has
       normally read already.
       The host therefore does not choose the bank from word 4.
       It keeps the number ``n`` of the next epoch it expects for each
       channel (0 after a restart) and reads bank ``n[0]``.
       From epoch 2 on, the words whose epoch field equals ``n[7:0]``
       belong to epoch ``n``, and an older field means that the epoch has
       not closed yet.
       The words of epochs 0 and 1 are taken only once word 4 shows a
       count above ``n``, since the bank may still hold a zero word or a
       dump of the former run with field 0 or 1.
       Word 4 holds the new run's count from 30 us after the end of the
       ``SETUP`` frame while blocks arrive, and at bring-up from 50 us after
       the end of the frame that clears ``SAMPLE_RESET`` (Blanes-CORR
       specification, section Channel restart, skip and suspension).
       An earlier read can return the former run's count.
       The Blanes-CORR integration notes, section Dump reads, give the
       host's procedure.
   * - SPI read of a lane-owned state word of a loaded channel
     - Returns the word written back at the end of the channel's last pass,
       not the lane's live value.
   * - ``SAMPLE_RESET`` against the block writer and the lanes
     - The writer stops at word 0 of the buffer half being filled and the
       partial block is dropped.
       The lanes finish a block in progress, a block already ready is still
       processed, and the lanes resume at the first whole block after the
       release.
   * - frame ending during the memory initialization
     - Discarded, and the next response has READY = 0 and INIT = 1.
   * - frame with ``rst_n`` low
     - Lost, since the SPI slave is held in reset whatever ``spi_cs_n``
       does, and the next frame shows READY = 0.
   * - BIST against functional access
     - Memory accesses are refused, registers can be read and written.
       The lanes, scrubber and initialization do not run.
   * - frame ending while the previous command is pending
     - Discarded, and the next response has READY = 0 and the other fields
       of the last stored response.
   * - SPI write and scrubber write-back on one word
     - The arbiter serializes them.
       The scrubber holds the port across its read, check and write-back, so
       its write-back never overwrites a newer SPI write, and an SPI write
       after it is kept.
   * - SPI and scrubber on different words of one macro
     - The SPI goes first if both request in one cycle.
       Otherwise the order is free.
   * - scrubber and initialization
     - The scrubber starts after initialization ends.
   * - clearing ``SCRUB_ENABLE`` during a scrub
     - The read, check and write-back in progress finishes.
   * - register clear and a new event in one cycle
     - The event is kept.
       The ERR or IRQ_STATUS bit stays set, a cleared counter reads 1, and a
       cleared ERR_LOG logs the event.
   * - ``INJECT`` write and an applied injection
     - A write in the cycle of the application or in the cycle after it is
       kept, and the self-clear that follows the application does not remove
       it.
       The new injection is applied at the unit's next target, two cycles
       after the application at the earliest.
       A write in an earlier cycle replaces the armed injection before its
       target, and only the new injection is applied.
   * - block writer against the lanes on the sample buffer
     - They use different halves.
       On an overrun ``ERR.OVERRUN`` is set and the finished block stays
       ready, and the lanes take it next after one idle cycle.
       The writer drops words until the buffer being read is free.
       It is free in the lanes' idle cycle after their block (cycle 3,264
       from the block's first pass start), and the first word that the
       writer takes from the FIFO in that cycle or later is word 0 of the
       refilled block.
   * - ``spi_cs_n`` rising while the core performs the command
     - The command completes and its response is shown in the next frame.
