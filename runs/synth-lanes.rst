synth-lanes: first synthesis count and the lane count
=====================================================

The specification plans about 33,000 cells at four lanes and lets ``LANES``
move from 3 to 5 once the first synthesis gives the count. The first full
synthesis of the whole design (``make synth``, slow corner, copies and
registers kept) gave far more than planned at every setting:

.. list-table::
   :header-rows: 1

   * - LANES
     - Channels
     - Cells
     - Logic cells (no buffers, ties)
     - Registers
     - Worst slack, estimate (ns)
   * - 3
     - 18
     - 68,501
     - 65,676
     - 8,198
     - -1.046
   * - 4
     - 24
     - 88,140
     - 84,073
     - 10,297
     - -1.034
   * - 5
     - 30
     - 107,679
     - 103,305
     - 12,399
     - -1.157

The LANES 3 row is commit ccca3b2. The LANES 4 and 5 rows ran on the RTL
one step earlier, which differed only in the top-level sample path.

A lane holds about 19,000 cells: three copies of about 600 registers each,
their voters (about 1,700 cells a copy), six 20-bit accumulators with the
dump holding register, a 32-bit carrier and code NCO, two code generators,
and one Hsiao decoder and encoder per copy. The plan's figure of 6,000 scan
flops for the whole design is below the 8,198 registers of three lanes, so
the planned size was an underestimate rather than a fault of the lane.

Decision: ``LANES`` is 3, the setting nearest the planned 33,000 cells. The
part then has 18 channels, not the 24 of the requirements, and eight macros.
Four lanes stay a parameter setting (84,073 cells, within the sign-off ceiling
of 99,000) for a larger die. This is listed as open in signoff/pending.

The worst synthesis estimate is the accumulator vote-and-add (mixer register
of one copy to the accumulator of another through the voter and a 20-bit add).
The estimate uses synthesis's own wire model; after placement and repair the
same path has 0.70 ns to spare (run place-l3), so no RTL change followed.
