upset-1: an upset in copy 0's core reset synchronizer reached the pins
=====================================================================

``make upset`` (``tests/cases/upset``, commit 6ad23d3) flips one flop of one
copy in mid-traffic and compares the pins with an unupset chip. On the RTL of
that commit 12 of its 14 upsets passed, and both stages of copy 0's core reset
synchronizer failed:

::

   upset 13, stage 1 of copy 0: 2235457.5 ns, prompt sums of channel 0 read
   00ffd01ffe76, reference chip 00ffd05ffe87 (channels 6 and 12 also differ)
   upset 14, stage 2 of copy 0: 2569582.5 ns, channel 0 dump word 0 reads
   01003b3ffdb5, model 01003a8ffdb5 (all 18 channels' sums differ)
   1981 passed, 56 failed

No flag, ``irq`` or ``ERR`` bit rose. Copy 0's reset also reset the registers
built once: the sample buffer ports, the sample distribution, the block
writer's word and injection flags, and host access. Copy 1's reset restarted
the scrubber and copy 2's reset the BIST controller. The two other copies
cannot repair registers that have no copies.

Fix (commit f5e0774, an RTL change after freeze with this failing test as its
reason): ``reset_control`` votes the three synchronized core resets, and every
register built once takes the vote.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``make upset``, one copy
     - 2 of 14 upsets reach the pins
     - 0 of 14, 2,094 passed, 0 failed
   * - ``+double=RESET_STAGE1`` and ``+double=WRITE_GRAY``
     - fail, named
     - fail, named
   * - sign-off bench and coverage, unit benches
     - pass
     - pass

Not covered: each flop is upset once at one phase, and the single sample-domain
reset synchronizer is outside the bench (an upset there raises
``err_uncorr``, specification, What is not covered).
