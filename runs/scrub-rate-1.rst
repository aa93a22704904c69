scrub-rate-1: scrubber sweep, restart write-back and overrun refill in RTL simulation
=====================================================================================

The specification had no figure for the scrubber's sweep time, and the host's
dump scheme needs the time after a ``SETUP`` write, or after the release of
``SAMPLE_RESET`` at bring-up, from which word 4 holds the new run's epoch
count. The harness ``tests/measure/scrub_rate.sv`` drives the chip's pins
only and reads internal signals as probes. It locks the sample clock to 6.5
core periods (7.520 and 48.880 ns as simulated), sets up every channel on L1
C/A at the nominal code rate while ``SAMPLE_RESET`` holds, with the scrubber
on, and then releases the sample path. It is not part of CI or sign-off.

It measures three things:

* each scrubber sweep, from the scrubber leaving the last dump word of the
  last lane to the next time it does, with the lanes idle, with every channel
  running, and with every channel running and SPI dump reads back to back;
* the first write of word 4 by each slot after the frame that clears
  ``SAMPLE_RESET``, and the write of word 4 by the restart pass of channel 3
  after ``SETUP`` frames whose end is placed one cycle apart from cycle -16
  to -4 of that slot's pass (the restart lands in the same block up to -12
  and a block later from -11 on);
* with ``+overrun`` (core clock slowed to 7.8 ns, so the lanes miss every
  block), the cycle in which the block writer takes word 0 after an overrun,
  against the lanes' idle cycle.

Commands, from the worktree's root, on the RTL of commit 97998a3:

::

   poppy sim --threads 4 -nospecify -f tb/files.f tests/measure/scrub_rate.sv --top scrub_rate_tb +define+BLANES_LANES=3 +first=-16 +last=-4 +step=1
   poppy sim --threads 4 -nospecify -f tb/files.f tests/measure/scrub_rate.sv --top scrub_rate_tb +define+BLANES_LANES=4 +first=-16 +last=-4 +step=1
   poppy sim --threads 4 -nospecify -f tb/files.f tests/measure/scrub_rate.sv --top scrub_rate_tb +define+BLANES_LANES=3 +overrun

Lines printed (three lanes, then four):

::

   SWEEP 1 lanes idle: 3072 cycles for 384 words (8.00 a word), lanes active in 0, waiting for a grant in 384, corrected 0
   SWEEP 97 lanes running, dump reads: 3146 cycles for 384 words (8.19 a word), lanes active in 3082, waiting for a grant in 458, corrected 0
   BRINGUP lane 0 slot 5: word 4 written 6598 cycles (49.62 us) after the release frame
   SETUP frame end at c = -12: restart set at c = -12, word 4 written 550 cycles (4.14 us) after the frame
   SETUP frame end at c = -11: restart set at c = 11, word 4 written 3877 cycles (29.16 us) after the frame
   SETUP worst 3877 cycles (29.16 us) from the end of the SETUP frame
   ERR 000000000000 at the end

   SWEEP 1 lanes idle: 4096 cycles for 512 words (8.00 a word), lanes active in 0, waiting for a grant in 512, corrected 0
   SWEEP 43 lanes running, dump reads: 4193 cycles for 512 words (8.19 a word), lanes active in 4129, waiting for a grant in 609, corrected 0
   BRINGUP worst 6602 cycles (49.65 us) from the end of the frame that clears SAMPLE_RESET
   SETUP worst 3877 cycles (29.16 us) from the end of the SETUP frame

   REFILL 1: word 0 written 4 cycles after the idle cycle, popped 3 cycles after it; the pop before it -10
   REFILL 2: word 0 written 10 cycles after the idle cycle, popped 9 cycles after it; the pop before it -3

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes
     - Four lanes
   * - sweep, lanes idle
     - 3,072 cycles (23.1 us)
     - 4,096 cycles (30.8 us)
   * - sweep, lanes running, worst of 38 and 29
     - 3,144 cycles
     - 4,192 cycles
   * - sweep, lanes running and dump reads, worst of 130 and 97
     - 3,146 cycles (23.7 us)
     - 4,193 cycles (31.5 us)
   * - end of the ``SAMPLE_RESET`` frame to word 4 of slot 5
     - 6,598 cycles (49.6 us)
     - 6,602 cycles (49.6 us)
   * - end of a ``SETUP`` frame to word 4 of the restart pass, worst
     - 3,877 cycles (29.2 us)
     - 3,877 cycles (29.2 us)

Times are converted at 7.519 ns. A clean word takes exactly 8 cycles while
the lanes are idle. While they run, a sweep waits about 72 cycles (three
lanes) or 96 (four) in the state macros' swap windows, and the back-to-back
dump reads add at most two more. The ``SETUP`` frames that reach the state
port while the slot's swap window is closed are granted at cycle 9 of the pass, seen as restart-pending set
at cycle 11, and restart the channel a block later; the latest of them gives
the worst case. The specification (sections Scrubber, and Channel restart,
skip and suspension) and the interface and integration notes take 30 us and
50 us from these figures. In overrun mode every block overran, 13 refills
were seen, no word was written between an overrun and the lanes' idle
cycle, and every refill began at word 0 with the first word taken from the
FIFO after that cycle.

Not measured: a sweep with corrected words, whose write-back adds cycles; the
sweep while ``SETUP`` writes and frequency writes compete for the state
port; a sample phase other than the one the harness gives at the release of
``SAMPLE_RESET``, which can move the bring-up figure by up to one sample
period (6.5 cycles); and a FIFO word taken in the idle cycle itself, which
the pops of this run (3 and 9 cycles after it) did not hit, so that the
specification's statement that such a word is word 0 rests on the block
writer's RTL.
