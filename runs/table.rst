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
   * - stitch-ends
     - 6d8a98f
     - routed, sign-off checks structure, crossings, constrained
     - +0.094 at global route
     - 0.000
     - +0.102 (fast, global route)
     - 1 track on 1 edge, cleared
     - 0 (router)
     - not reported
   * - upset-1
     - 6ad23d3, f5e0774
     - RTL, upset bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - pad-straps
     - 21c4653
     - routed, sign-off checks routing, ir, grid, slack
     - +0.162 (sign-off, all modes and corners)
     - 0.000
     - +0.051
     - 1 track on 1 edge, cleared
     - 0 (router)
     - not reported
   * - mutants-2
     - f5e0774
     - RTL, mutant check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route-l3-2
     - 76d2f34 (RTL f5e0774)
     - routed, GDS with tiled fill
     - +0.164 / +0.164 at the clock tree
     - 0.000
     - +0.059 (fast, clock tree)
     - 6 tracks on 6 edges, cleared
     - 0 (router)
     - cells 1,221,200 um2 plus macros
   * - signoff-whole-2
     - 76d2f34 (RTL f5e0774)
     - whole sign-off run on route-l3-2
     - +0.162 (all modes and corners)
     - 0.000
     - +0.051
     - 0 (routed)
     - 0
     - cells 1,221,200 um2
   * - fill-tiles
     - 76d2f34
     - GDS fill, density deck
     - not run
     - not run
     - not run
     - not run
     - density rules 0 (were 4 rules)
     - not reported
   * - signoff-whole-2, second run
     - 969d888
     - whole sign-off run on route-l3-2, SIGNOFF OPEN
     - +0.162 (all modes and corners)
     - 0.000
     - +0.051
     - 0 (routed)
     - 0
     - cells 1,221,200 um2
   * - handoff-2
     - 772647e (layout 76d2f34)
     - hand-off views of route-l3-2, loaded and checked
     - +0.115 (layout tool on the views, nine scenes)
     - not reported
     - +0.045 (same)
     - not run
     - not run
     - not reported
   * - mutants-3
     - 6225397
     - RTL with the survivors' assertions, mutant check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - route-bands
     - 2507510 (RTL f5e0774)
     - routed, GDS, copy bands
     - +0.162 / +0.162 at the clock tree
     - 0.000
     - +0.101 (fast, clock tree)
     - 7 tracks, at most 2 on one edge, cleared
     - 0 (router)
     - cells 1,218,500 um2 plus macros
   * - miso-pad
     - fcbc03c
     - spi_miso pad netlist into 10.25 pF, layout of route-l3-2
     - +0.164 (spi_miso enable, slow, table plus simulated increase)
     - not reported
     - +2.423 (spi_miso, fast)
     - not run
     - not run
     - not reported
   * - signoff-whole-3
     - 2507510
     - whole sign-off run on route-bands, SIGNOFF FAIL (rebuilt, faults, record)
     - +0.160 (all modes and corners)
     - 0.000
     - +0.073
     - 0 (routed)
     - 0
     - cells 1,218,500 um2
   * - signoff-whole-4
     - 02d097e
     - clean checkout: layout, whole sign-off run, project checks, SIGNOFF OPEN
     - +0.160 (all modes and corners)
     - 0.000
     - +0.073
     - 0 (routed)
     - 0
     - cells 1,218,466 um2
   * - handoff-3
     - 02d097e
     - hand-off views of route-bands, loaded and checked, in signoff-whole-4
     - +0.114 (layout tool on the views, nine scenes)
     - not reported
     - +0.094 (same)
     - not run
     - not run
     - not reported
   * - release-1
     - e7219ec
     - release run on route-bands, SIGNOFF FAIL (mutants, routing, electrical)
     - +0.160 (all modes and corners)
     - 0.000
     - +0.073
     - 0 (routed)
     - 0
     - cells 1,218,466 um2
   * - route-regions
     - 268360f to cc8fc3f
     - placement trials with lane regions, to global route and one routed
     - +0.052 at placement, +0.172 after the clock tree
     - 0.000
     - +0.100 (fast, clock tree)
     - 49 to 53 tracks, cleared
     - 0 (router)
     - 57.0% placed utilization, spares apart
   * - trees-1
     - 226cd3f to 727559d, 07d2f34, 938d272
     - per-copy clock, scan enable and reset trees, routed
     - +0.091 (sign-off, first trees run)
     - 0.000
     - +0.066 (sign-off, fast)
     - 28 tracks, cleared
     - 0 (router)
     - not reported
   * - spares-1
     - cf5ad6d to a7fd775, 1f4b91d
     - spare cells placed and checked, routed
     - +0.052 at placement
     - 0.000
     - not reported
     - not reported
     - 0 (router)
     - spares 37,290 um2
   * - eco-1
     - cc8fc3f, ac220a6, 4ff9002
     - sign-off slack on the routed layout, then the ECO stage
     - -0.074 (sign-off) before the stage, +0.140 after
     - -0.074, then 0.000
     - +0.068 (sign-off, fast)
     - 0 (routed)
     - 0
     - 12 cells resized
   * - handoff-4
     - d244611 to 5abd130
     - hand-off views of the 1.0 layout timed against sign-off
     - +0.1585 (views) against +0.1604 (sign-off)
     - not reported
     - +0.0658 (views) against +0.0725 (sign-off)
     - not run
     - not run
     - not reported
   * - signoff-whole-5
     - 30d4804
     - clean checkout: layout, whole sign-off run, project checks, SIGNOFF FAIL (parasitics, faults)
     - +0.140 (func and bist, slow)
     - 0.000
     - +0.068
     - 0 (routed)
     - 0
     - cells 1,276,000 um2
   * - signoff-whole-6
     - e196aab
     - clean checkout: layout, whole sign-off run, project checks, SIGNOFF OPEN
     - +0.076 (func and bist, slow)
     - 0.000
     - +0.054
     - 0 (routed)
     - 0
     - cells 1,282,218 um2
   * - release-2
     - e196aab
     - release run on the layout of signoff-whole-6, SIGNOFF FAIL (mutants, routing, electrical)
     - +0.076 (func and bist, slow)
     - 0.000
     - +0.054
     - 0 (routed)
     - 0
     - cells 1,282,218 um2
   * - retry-1
     - 160e7b4
     - the sign-off command's routing and mutants checks again on the layout of signoff-whole-6, both still open
     - not run
     - not run
     - not run
     - not run
     - not run
     - cells 1,282,218 um2
   * - balance-1
     - 20fb18e
     - copy trees balanced in the clock tree and ECO stages, attempts A to F, sign-off slack on C, E and F
     - +0.170 (F, func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - not run
     - not recorded
   * - signoff-whole-7
     - 6b02cf4
     - clean checkout: layout and whole sign-off run, failed on one antenna, stopped
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - not run (stopped)
     - not recorded
   * - signoff-whole-8
     - a536508
     - clean checkout: layout, whole sign-off run, project checks, SIGNOFF OPEN
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - 0
     - cells 1,274,425 um2
   * - release-3
     - a536508
     - release run on the layout of signoff-whole-8, SIGNOFF FAIL (mutants, routing, electrical, and faults for want of disk space)
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - 0
     - cells 1,274,425 um2
   * - release-4
     - a536508
     - release run on the layout of signoff-whole-8, SIGNOFF FAIL (mutants, routing, electrical)
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - 0
     - cells 1,274,425 um2
   * - base-1
     - 8fa1b3f, layout from a536508
     - final database and hand-off netlist of release 1.2 rebuilt twice, DEF and netlists equal to signoff-whole-8's, GDS equal on every layer
     - not timed (DEF of signoff-whole-8)
     - not timed
     - not timed
     - as signoff-whole-8 (route log the same)
     - not run
     - cells 1,274,425 um2 (DEF of signoff-whole-8)
   * - eco-route-1
     - 5eb3cce
     - ECO route stage and finish on a trial patch of release 1.2's final database (three spare buffers, nine nets), frozen check PASS
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.048
     - 0 (routed)
     - 0 (sign-off drc, 3 of 3)
     - cells unchanged
   * - bench-x
     - 1edebfc, RTL of a536508 and of release 1.3
     - directed bench runs for X1 to X4: X1 to X3 fail on release 1.2 and pass on 1.3, X4 not reproduced
     - not timed (simulation)
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - eco-patch-1
     - 9524b64 (attempt 6)
     - six attempts at the metal-only change on release 1.2's final database; attempt 6 routed, 159 cells put to use, 476 changed nets
     - +0.170 (sign-off timer on the routed DEF, the spi_miso output)
     - 0.000
     - +0.047
     - 0 (routed)
     - not run
     - cells unchanged
   * - mutants-4
     - b1843e4
     - mutants drawn again on release 1.3's RTL: 14 of 30 and 8 of 20, as in mutants-3, with one survivor in a copy exchanged for another
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - signoff-whole-9
     - b57e7fb
     - clean checkout: release 1.2 rebuilt, metal-only change, whole sign-off run, SIGNOFF FAIL (faults: 12 layout faults without their databases, one fault uncaught)
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.047
     - 0 (routed)
     - 0
     - cells 1,274,425 um2 (unchanged)
   * - signoff-whole-10
     - 38533ce
     - clean checkout: release 1.2 rebuilt, metal-only change, whole sign-off run, project checks, SIGNOFF OPEN
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.047
     - 0 (routed)
     - 0
     - cells 1,274,425 um2 (unchanged)
   * - release-5
     - 38533ce
     - release run on the layout of signoff-whole-10, stopped unfinished after 29 checks (mutants, routing, electrical failed; drc and faults not reported)
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.047
     - 0 (routed)
     - not reported
     - cells 1,274,425 um2 (unchanged)
   * - synth-24
     - 5c45787
     - synthesis of both parts from their design files: four lanes 83,754 logic cells, 10,303 registers, ten macros; outline core 1,956.48 x 1,958.04 um, die 2,684 um
     - -1.135 (four lanes, estimate)
     - not reported
     - not run
     - not run
     - not run
     - 1,417,603 cells with scan flops (four lanes)
   * - bench-24
     - df15167
     - testbench at 18 and 24 channels, 17 of 17 on both parts, lane-count check seen failing
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - parts-1
     - ffa930e
     - release 1.3 rebuilt (make final) in a tree holding the four-lane build: final DEF and netlist checksums and GDS equal to signoff-whole-10's
     - not timed
     - not timed
     - not timed
     - 0 (routed)
     - not run
     - cells 1,274,425 um2 (unchanged)
   * - signoff-24-1
     - ffa930e (layout), 52662d9 (run)
     - four-lane part: whole flow from the RTL to the filled GDS, hand-off views, whole sign-off run, project checks; SIGNOFF FAIL (mutants, routing, slack, electrical), faults 19 of 19
     - -0.001 (func and bist, slow)
     - -0.001
     - +0.077
     - 666 tracks on 563 edges, all with free tracks (global route)
     - 0
     - cells 1,667,784 um2
   * - release-6
     - df15167
     - release run on release 1.3's layout rebuilt in a fresh clone (checksums and GDS of signoff-whole-10): SIGNOFF FAIL with only the three open items failed, faults 25 of 25, record 17 of 17
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.047
     - 0 (routed)
     - 0
     - cells 1,274,425 um2 (unchanged)
   * - signoff-whole-11
     - 97998a3
     - clean checkout: release 1.2 rebuilt, metal-only change, whole sign-off run, project checks, SIGNOFF OPEN with the three items open since release 1.0; DEF and netlist checksums of signoff-whole-10
     - +0.170 (func and bist, slow)
     - 0.000
     - +0.047
     - 0 (routed)
     - 0
     - cells 1,274,425 um2 (unchanged)
   * - layout-14-1
     - 0983cd4
     - three-lane part from the mended RTL (make final), sign-off slack, crossings, constraints and electrical: electrical fails on the bist_en pad's slew (1.222 ns at slow, limit 1.2 ns); make spi-reset passes
     - +0.108 (sign-off, slow)
     - 0.000
     - +0.058
     - 0 (routed)
     - not run
     - not reported
   * - scrub-rate-1
     - RTL of 97998a3
     - RTL simulation of both parts: scrubber sweep 3,146 cycles (three lanes) and 4,193 (four) with every channel running, word 4 of the new run 49.6 us after the frame that clears SAMPLE_RESET and at most 29.2 us after a SETUP frame, overrun refill from word 0
     - not timed (simulation)
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - signoff-whole-12
     - 2d3aa06
     - clean checkout: release 1.4, the whole flow from the RTL, hand-off views, whole sign-off run, project checks (spi-reset among them); SIGNOFF OPEN with the three items open since release 1.0, faults 19 of 19
     - +0.164 (func and bist, slow)
     - 0.000
     - +0.059
     - 0 (routed)
     - 0
     - cells 1,275,579 um2
   * - release-7
     - 70c3550 (layout of 2d3aa06)
     - release run on release 1.4's layout (checksums of signoff-whole-12): SIGNOFF FAIL with only the three open items failed, faults 19 of 19, record 17 of 17
     - +0.164 (func and bist, slow)
     - 0.000
     - +0.059
     - 0 (routed)
     - 0
     - cells 1,275,579 um2
   * - slits-1
     - 5a64593, 497c866, 936df97
     - the kit's extra rule deck on the final GDS's top metal layers, then ``signoff run --only drc`` with the extra rules on the layout of 497c866: release 1.4's straps give Slt.c.TM1 9 and Slt.c.TM2 6; straps as fingers (497c866) give no slit marker and one TM2.b marker; fingers with bridges (936df97) give no marker on the straps
     - not timed (layout rules)
     - not timed
     - not timed
     - 0 (routed)
     - release 1.4: 15 slit markers; 497c866: 1 (TM2.b); 936df97: 0 on the straps
     - not reported
   * - signoff-whole-13
     - 936df97
     - clean checkout: release 1.5, the whole flow from the RTL, hand-off views, whole sign-off run with the kit's extra rules, project checks; SIGNOFF OPEN with the three items open since release 1.0, faults 19 of 19
     - +0.164 (func and bist, slow)
     - 0.000
     - +0.043
     - 0 (routed)
     - 0, extra rules included
     - cells 1,277,880 um2
   * - figures-15
     - b534ff8 (layout of 936df97)
     - release 1.5's layout rebuilt (make final, final DEF equal to signoff-whole-13's), hand-off views and project checks, sign-off checks alone (slack, power, ir, placement, equiv, rtl, size, coverage, bench, gatesim, crossings, routing, electrical) for the figures of the documents; no whole run, DRC, LVS, faults or mutants
     - +0.164 (func and bist, slow)
     - 0.000
     - +0.043
     - 0 (routed)
     - not run
     - cells 1.2779e6 um2 (placement check)
