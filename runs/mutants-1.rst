mutants-1: first mutant run
===========================

The sign-off command's mutant check (``make mutants``, 531 s) ran at commit
e174eca, the first commit whose testbench passed every run.

::

   FAIL  mutants      0 of 2 items passed, 531 s
         fail all: 40 % (at least 85), 12 of 30 caught (8 others proved equivalent)
         fail control: 30 % (at least 70), 6 of 20 caught (1 others proved equivalent)

Of the 18 survivors of the first draw, 13 lie in one copy of triplicated
logic: a lane copy's accumulator load, decoder, voter, code generator, port
arbiter or clock gate; one register-file copy's level phase; one block
sequencer copy; one of the three synchronized FIFO pointers. The voters mask
each of them at every output by design, so no pin-level test can catch them,
and the command's proof that would set them aside did not finish on this
design. Of the 14 survivors of the second draw, 6 are of this kind (block
writer and block sequencer copies, FIFO pointer copies).

The others lie in logic that is not triplicated and need better tests:

- the scrubber (its word sequencing, the macro field of its log entry, its
  dump-macro requests, and whether it runs at all), because no run waits
  for the scrubber to find an error that it did not cause;
- the INIT bit of the SPI status byte, which the bench accepts either way;
- the host access decoder's channel and write enable, because no run
  restarts a slot other than 0 by a SETUP write and checks that no other
  channel restarts;
- the sample buffer's read and write selection and one bit of the sample
  distribution's root register, because no run checks that both error
  flags stay low through the workload;
- the BIST done pulse.

The shortfall stands in signoff/pending under blanes_corr:mutants, with the
masked survivors as a fault of the command's reach and the unit bench
tests/cases/vote_add, which upsets one copy and checks the repair, standing
in for them. Better tests for the other survivors are the next work.
