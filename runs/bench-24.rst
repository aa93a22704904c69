bench-24: the testbench at 18 and 24 channels
=============================================

The top-level testbench runs unchanged on both parts and takes the lane
count from the ID register, so every choice of a lane or channel now follows
that count: on four lanes the runs reach lane 3 and channels 18 to 23, and on
three lanes they still reach lane 2 and channels 12 to 17 (commit
``df15167``).
The bench also reads ``BLANES_LANES``, the define that the part's design file
gives it, and fails where the ID register gives another lane count.

What changed
------------

- The workload prints how many channels it tracked to their required epochs
  and fails unless every one was: ``24 of 24 channels tracked, 48 dumps match
  the model`` on four lanes, ``18 of 18`` and 36 dumps on three.
- reset_spi, inject, random_start, spi_corner, bist, suspend and X4 use the
  last lane's channels and macros. X1 targets lane ``n mod LANES`` at sweep
  point ``n``, X2 takes slot 0 of every lane in turn and X3 runs slot ``s``
  in lane ``s mod LANES``.
- The vector generator (``model/gen_vectors.py``) gives these runs channels 18
  to 23 with a PRN and Doppler of their own, so that a run that reaches the
  wrong lane fails. The vectors keep 30 channels, so runs that use one slot
  of the last lane switch that slot off in the lower lanes.
- X2 writes only its first point's frequency at start-up: on four lanes the
  eight set-up frames no longer fitted in one block.
- The overrun run's restart writes now follow the 1.5-block wait after
  ``SAMPLE_RESET``. With one more channel in slots 3 to 5, channel 4 failed
  on both parts: its state read back one block past a restart, because the
  block still in flight took the restart, which the interface allows. The
  race was in the bench's order, not in the RTL.

The check seen failing
----------------------

The four-lane RTL with the bench given 3 (Verilator, the bench's define
undefined and set to 3 ahead of the bench)::

   LANES 4, 24 channels
   ERROR 16500.0 ns: ID gives LANES 4, the design file's BLANES_LANES is 3
   workload ended at 16.5 us
   BENCH FAIL

The simulator printed the same lines. Without the define the bench does not
compile (``Define or directive not defined: '`BLANES_LANES'``).

Results
-------

``signoff run signoff/blanes_corr.toml --only design,bench,coverage`` and the
same for ``signoff/blanes_corr24.toml``, before and after the change. The
times are the sign-off command's CPU seconds over all twelve runs, against its
40 s, and moved by about 10% between repeats on the loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Three lanes, before
     - Three lanes, after
     - Four lanes, before
     - Four lanes, after
   * - bench
     - 17 of 17
     - 17 of 17
     - 17 of 17
     - 17 of 17
   * - all runs, CPU
     - 26.3 s
     - 23.3 s
     - 33.2 s
     - 31.0 s
   * - lines, branches covered
     - 99.79%, 98.71%
     - 99.79%, 98.71%
     - 99.79%, 98.71%
     - 99.79%, 98.71%
   * - ``bench_pass_cycles``
     - 542
     - 542
     - 542
     - 542

Two more four-lane runs of the bench gave 33.3 and 35.4 s. The longest runs
are the workload (6.0 s on both parts), spi_corner (3.0 and 4.6 s) and X3
with X4 (2.2 and 3.3 s). Simulated time grows by 3% on four lanes; on three
lanes bist and X1 end 25 and 50 us later than before and every other run at
the same time.

A short run of bist and reset_core in the simulator from a random two-state
start passed on both parts, with the part's define on the command line.

Weaknesses
----------

- Channel 23 is reached only by reset_core and the workload.
- The X4 run fails wherever a swap read sets both ``STATE_CORR`` and
  ``STATE_UNCORR``, which the interface states for a word with a wrong tag
  and one flipped bit. No pin sequence makes such a word (run bench-x), so
  the run never meets the case; were it made, the run would fail on correct
  behaviour.
