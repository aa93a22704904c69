mutants-2: survivors outside the copies
=======================================

``signoff run signoff/blanes_corr.toml --only mutants`` on the RTL of commit
f5e0774 with the testbench of commit 1dd5ed2 (354 s):

::

   OPEN  mutants      0 of 2 items passed, 354 s
         fail all: 46.667 % (at least 85), 14 of 30 caught (8 others proved equivalent)
         fail control: 40 % (at least 70), 8 of 20 caught (1 others proved equivalent)

The draw is the one of mutants-1, which the reset vote of commit f5e0774 did
not move. The inject run now catches mutant 31 (``root_q[11]`` of the sample
distribution stuck at 0): its channels are L1, so their L5 fields are set to
ones, and a second injection flips the odd sample of a later word, which the
mutant turns into an unreported double error (channel 7, epoch 2 dump
``02fff84fff63`` against the model's ``02fff83fff65``).

Each of the other survivors outside the copies was run with all ten
testbench runs on the mutated design and passed them all. The reading of the
RTL below says why no pin-level test reaches them; none of it is proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 9
     - scrubber ``state[0]`` stuck at 0 in ``NEXT``
     - differs only in state 7, which no assignment reaches after reset
   * - 97
     - scrubber ``DECIDE`` case match inverted
     - ``event_macro`` is read only after ``DECIDE`` or ``WRITE``, where it
       holds the same value
   * - 92, 107, 110
     - host access ``DECODE`` state code or case match
     - ``channel`` and ``memory_we`` load the held SPI command in other
       states, and the command cannot change before the core acknowledges it
   * - 30, 95
     - sample buffer read hit with a write in the same half
     - the sequencer never lets the writer fill the half that the lanes read
   * - 104
     - scrubber ``granted`` arm never taken
     - matters only with a single error in two adjacent dump words during a
       lane dump write, which ``INJECT`` cannot set up

The remaining survivors lie in one copy of triplicated logic, which the voters
mask at every output; the command's proof that would set them aside does not
finish at this size. ``tests/cases/vote_add`` and ``make upset`` upset one copy
and check the repair instead. The item stays open as a 'tool:' row in
``signoff/pending``.
