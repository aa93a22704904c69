retry-1: the two items of the sign-off command tried again
==========================================================

The sign-off command's notes on closing were corrected after its version 1.2,
and the items left open because of the command were run again on the layout
of release 1.1 (the build of signoff-whole-6, commit ``160e7b4``), each with
its own output folder.
The command is still version 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Command
     - Result
   * - routing ``top_layer``
     - ``signoff run signoff/blanes_corr.toml --only routing --out
       build/signoff/retry-routing`` (519 s)
     - OPEN, 5 of 6 items: ``35 nets above Metal5: bist_done on TopMetal2 at
       1984.000 105.000 um, ...``, as in signoff-whole-4 and signoff-whole-6
   * - mutants
     - ``signoff run signoff/blanes_corr.toml --only mutants -j 4 --out
       build/signoff/retry-mutants`` (1,052 s)
     - OPEN: 14 of 30 caught (all), 8 of 20 (control), the same survivors as
       mutants-3 (0, 1, 3, 6, 9, 11, 14, 15 and 8 more; 92, 95, 96, 97, 99,
       102, 103, 104 and 4 more)

Both rows stay in ``signoff/pending`` with the reason ``tool:``, and their
stand-ins are unchanged: ``make check-top-layer`` for the bond pads' pins,
and ``tests/cases/vote_add`` with ``make upset`` for the survivors inside
the copies.

The corrected notes also say that a partition's timing views must be written
one corner a session, since with several corners loaded the fast view gets the
slow delays.
The hand-off Liberty views of this project are written so, one run of the
layout tool a corner (``make handoff``), and ``make handoff-check`` times
them one mode and one corner a session.
