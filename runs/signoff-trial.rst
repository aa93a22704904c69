signoff-trial: first whole sign-off run on a routed trial layout
================================================================

The first routed layout (scan stitched, clock tree, routed, filled in part,
sealed and merged) was judged by a whole ``signoff run`` (2,470 s) with a
scratch copy of the sign-off configuration pointing at that layout and
``[decks] extra_rules = false``. Fifteen checks passed, among them design,
bench, coverage, placement, grid, antenna, macros, corners, clocks, sdc,
exceptions and LVS (24 of 24); setup slack was +0.069 ns over every mode and
corner.

::

   PASS  coverage     3 of 3 items passed, 152 s
   PASS  lvs          24 of 24 items passed, 2127 s
   FAIL  slack        61 of 63 items passed, 310 s
         fail hold/shift/fast_1p32V_m40C: -0.12231 ns (at least 0), samp_data[1]
         to u_sample_fifo.entry[13]$_DFFE_PP_/D; 393 of 25649 endpoints miss
   FAIL  routing      5 of 6 items passed, 1184 s
         fail top_layer: 35 nets above Metal5: bist_done on TopMetal2 ...
   FAIL  drc          3 of 10 items passed, 2469 s
         fail rule/AFil.g, AFil.g2, GFil.g, M2Fil.h to M5Fil.h (density)
   ERROR rtl          ... Cannot add cell `\scan_enable_0_0' because a signal
         with the same name was already created

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - the scan enable tree gave 1,175 buffers the names of their nets, which
       Verilog does not allow, so the final netlist could not be read
     - distinct net names in the stitch step
   * - mutants
     - naming the input pad as a macro brought the kit's model, whose pad pin
       is an inout, and the mutant bench no longer built
     - the pad LEF comes in through the supply pad's entry
   * - electrical
     - the board's 10 pF on every output exceeds the output pads' own limits
     - the outside pins listed under ``[[timing.macro_pin]]``
   * - slack
     - hold in ``shift`` on the sample port, which has a 0 ns minimum input
       delay in that mode, was not repaired by the flow
     - repair hold with the ``shift`` constraints too
   * - constrained
     - a scan chain passes from the core to the sample domain at
       ``u_reset_control.samp_running``, and that path has no bound in
       ``func`` and ``bist``
     - open
   * - routing, top_layer
     - the 35 signal ports are the bond pads' pins, which the kit's pads have
       on TopMetal2; the check counts ports
     - open: signal wires stay on Metal1 to Metal5, and the pads cannot move
       their pins
   * - drc
     - the trial's fill was incomplete, so Activ, GatPoly and Metal2 to
       Metal5 fall below their density minimums
     - open: fill
   * - record
     - no runs/signoff.csv yet
     - a recorded whole run
