Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derates and ideal clocks until the clock tree exists. Area is the
design area (cells and macros) as the layout tool reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / bist (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-lanes
     - ccca3b2
     - synthesis, LANES 3, 4, 5
     - -1.046 (LANES 3, estimate)
     - not reported
     - not run
     - not run
     - not run
     - 1,109,533 cells with scan flops, estimate (LANES 3)
   * - place-l3-first
     - ccca3b2
     - placement
     - -0.096 / not run
     - -0.096
     - -0.516
     - 792 tracks
     - not run
     - 1,573,564
   * - place-l3
     - e0a6bf4
     - placement
     - +0.102 / +0.102
     - 0.000
     - -0.513
     - 792 tracks on 689 edges
     - not run
     - 1,584,574
   * - route-l3
     - 13feeaa
     - routed, GDS
     - +0.091 / +0.091 at the clock tree
     - 0.000
     - +0.100 (fast)
     - 2 tracks on 2 edges, cleared
     - 0 (router)
     - cells 1,212,896 um2 plus macros
   * - signoff-whole
     - 13feeaa
     - whole sign-off run on route-l3
     - +0.089 (all modes and corners)
     - 0.000
     - +0.071
     - 0 (routed)
     - density rules only
     - cells 1,212,900 um2
