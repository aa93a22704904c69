signoff-24-1: first full pass of the four-lane part
===================================================

``make signoff PART=blanes_corr24 THREADS=8 SIGNOFF_ARGS=--record
LAYOUT_RUN=signoff-24-1`` in a fresh clone with an empty ``build/``: the
whole flow from the RTL (synthesis, floorplan, scan flops, power grid,
placement with lane regions, copy bands and spares, stitching, clock tree with
the copy balance, routing, the ECO stage on extracted wires, seal ring and
fill), the pinout and hand-off views, then the whole sign-off run of
``signoff/blanes_corr24.toml`` in ``func``, ``shift`` and ``bist`` at the
three corners, and the project's checks of the final layout.
The layout was built at commit ``ffa930e`` from 19:12 to 19:30. The build
then stopped at the sign-off timing run ahead of the whole run, whose
SIGNOFF FAIL (setup -0.001 ns) ended make, so the clone was brought to commit
``52662d9``, which keeps such a run's report, and ``make signoff`` went on
from there on the same layout (the flow scripts and design files did not
change between the two commits, and the testbench of commit ``df15167`` is
in the run). The whole run started at 20:08 and ended at 21:49 (100
minutes): DRC, whose density rules take the longest on this die, reported at
87 minutes and the faults check after it.
The run wrote the part's 15 figures to ``runs/signoff.csv``.
The same flow in the working tree at eight threads gave the same final DEF
(sha256 ``03c47f6f53c9c3b4``), so the figures of its placement checks below
belong to this layout.

::

   SIGNOFF FAIL blanes_corr24 (not signed off): 27 passed; failed: mutants, routing, slack, electrical;
   not applicable: frozen, levels, record
   figures: bench_pass_cycles=542 synth_cells=87983 die_area_um2=7.2039e+06 core_area_um2=3.8309e+06
   cell_area_um2=1.6678e+06 wire_length_um=8.3659e+06 power_mw=99.57 period_ns=7.519
   setup_slack_ns=-0.001393 hold_slack_ns=0.077364

.. image:: signoff-24-1-die.png
   :width: 400

The picture (``make picture-die PART=blanes_corr24``) shows the die by unit:
lanes 0 to 3 over their columns between their macros, the shared band under
the sample buffer, the SPI strip by the east pads, the spare gate groups in
yellow and the keep-out in the northeast corner.

Passed: lock, rebuilt (the four-lane pinout), design, size, bench (17 of 17),
placement, structure, grid, coverage, antenna, crossings (14 of 14), equiv,
macros, parasitics, corners, gatesim (24 of 24), exceptions, constrained,
clocks, sdc, power, rtl, ir, lvs (24 of 24), drc (3 of 3, density included),
goals and faults (19 of 19).

Failing classes
---------------

``slack``: one endpoint of 21,946 misses by 1.4 ps in ``func`` and ``bist``
at the slow corner. The path runs from a dump port register of lane 0's
copy 1 through copy 2's Hsiao encoder and the write vote into
``A_DIN[61]`` of lane 0's state macro::

   lane_slice[0].u_lane.copy[1].core/dump_port.q[16]$_DFF_PN0_/CLK   2.6469 (clock)
   lane_slice[0].u_lane.copy[2].core/_07437_/X (sg13g2_or4_2)          7.2143
   lane_slice[0].u_lane.state_ram.u_macro/A_DIN[61]                   10.1135 arrival
   lane_slice[0].u_lane.state_ram.u_macro/A_CLK                        9.5102 (clock)
   library setup time 0.6797, uncertainty 0.23                        10.1121 required
                                                                      -0.0014 slack

Cause: the macro's clock pin hangs on the trunk and is clocked 0.65 ns
before the launching register, which sits below its copy's root, so the
copy balance that evens the three copies leaves the macros early. The
flow's own timing on the extracted wires gave -0.047 ns after the ECO stage,
whose repair stops at zero. Planned fix: balance the lane macros' clock
pins against the mean insertion of the lane copies' roots, as the copies are
balanced to each other, and give the ECO stage's setup repair a margin. The
next paths have +0.119 ns and more.

``electrical``: ``pad_e_spi_miso/pad`` at 10.25 pF in all nine mode and
corner items, the board's 10 pF and the tri-state pad's own pin beyond the
10 pF end of the kit's tables, as in the three-lane part (its row of
``signoff/pending``). Planned fix: none in the layout; the pad's netlist
simulation (``make miso-pad``) stands in as for the three-lane part.

``routing``: ``top_layer`` counts the 35 bond pad pins on TopMetal2 as
signal wires above Metal5, as it does on the three-lane part; rules, opens,
shorts, inside and top_supply_layer pass, and ``make check-top-layer``
finds no signal or clock wire, via or port above Metal5 besides those pins.
A fault of the command for a padded die (a ``tool:`` row).

``mutants``: 14 of 30 and 8 of 20, the three-lane figures on a draw of the
part's own. Twenty of the 28 survivors lie in one copy of triplicated logic,
which the voters mask, and the eight others (10, 31, 92, 95, 97, 104, 107,
110) lie in the scrubber, sample buffer and host access, where the
three-lane draw's survivors lie; they were not each read for this part. A
``tool:`` row, as for the three-lane part.

Each failing class has a row of ``signoff/pending``, written after the run.
``signoff run signoff/blanes_corr24.toml --only slack,electrical,routing`` on
the same layout with those rows ends in SIGNOFF PARTIAL with the three checks
open, each under its row::

   OPEN  electrical   19 of 28 items passed, 513 s
   OPEN  slack        61 of 63 items passed, 514 s
   OPEN  routing      5 of 6 items passed, 1384 s

The mutants check, which takes half an hour, was not run again.

The project's checks after the run
----------------------------------

Every step of ``make signoff``'s project checks passed; make ended with exit
status 1 only for the whole run's SIGNOFF FAIL, as its recipe does:

- ``check-top-layer``: no signal or clock wire, via or port above Metal5
  besides the 35 port shapes on the pads' own pins.
- ``reset-x-final``: 124,260 passed, 0 failed, on the RTL and the final
  netlist.
- ``copy-count``: copies equal in seven units, four lanes, ten macros.
- ``copy-distance-final``: 8,661 same-bit pairs, none closer than 11.34 um,
  no scan enable net shared by two copies.
- ``copy-trees-final``: 109 roots and 4,169 buffers below them, no net or
  buffer shared between copies, closest 11.34 um.
- ``copy-skew-final``: over 2,887 triples, median 62.1 ps and worst 319.2 ps
  at slow (30.0 and 110.6 ps at fast), the same in ``shift``; hold at the
  copies' data and scan inputs +0.077 ns.
- ``spares-final``: 193 groups and 36 triples (108 flip-flops, 24 in each
  lane and 12 in the shared band), the farthest cell 95.46 um from a group.
- ``upset``: one upset copy never reaches the pins, two copies of the reset
  synchronizer's first stage and of a FIFO Gray pointer bit do.
- ``handoff``: every view loaded as chip integration loads it, the views'
  timing equal to sign-off's (0.0 ps in every mode and corner), the scan
  shift simulation through the four chains (30,929 checks), BIST on the
  final netlist (clean macros pass, the stuck bit fails), the pinout check
  and the manifest.
- ``equiv-handoff``: the handed-over final and scan-inserted netlists proved
  equal to the RTL.
- ``power-corners``: the workload at 81.94 mW at slow and 122.12 mW at fast.
- ``miso-pad``: the pad's netlist simulated into 10 and 10.25 pF at the
  three corners (24 arcs), and all 30 ``spi_miso`` paths within their
  required time; the enable path keeps +0.156 ns at slow with the simulated
  delay (+0.154 ns with the table's).

Against release 1.3
-------------------

Release 1.3's figures are those of its closing run signoff-whole-10; the
four-lane part's those of this run, its pre-run power and drop run and the
project's checks above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (three lanes)
     - First pass (four lanes)
   * - cells at synthesis (sign-off count), logic cells
     - 68,646, 65,719
     - 87,983, 83,681
   * - registers
     - 8,201
     - 10,303
   * - die, core
     - 2,476 um, 1,747.68 x 1,750.14 um
     - 2,684 um, 1,956.48 x 1,958.04 um
   * - placed cells, cell area
     - 83,464, 1,274,425 um2
     - 111,331, 1,667,784 um2
   * - utilization (cells and macros over the core less the keep-out)
     - 54.8%
     - 56.7%
   * - routed wire, vias
     - 5,936,972 um, 669,024
     - 8,365,899 um, 994,524
   * - power, typical
     - 75.68 mW (clock 20.36 mW)
     - 99.57 mW (clock 28.34 mW)
   * - power, slow and fast
     - 62.25 and 93.01 mW
     - 81.94 and 122.12 mW
   * - setup, ``func`` and ``bist``, slow / typical / fast
     - +0.170 / +2.375 / +3.285 ns
     - -0.001 / +2.366 / +3.306 ns
   * - setup, ``shift``, slow / typical / fast
     - +2.670 / +4.875 / +5.999 ns
     - +2.655 / +4.866 / +5.993 ns
   * - hold, every mode, slow / typical / fast
     - +0.239 / +0.134 / +0.047 ns
     - +0.254 / +0.168 / +0.077 ns
   * - drop at 1.25 times the power, ``VDD`` / ``VSS``
     - 0.586% / 0.601%
     - 0.819% / 1.082%
   * - electromigration, worst of the bound
     - 0.473 (Metal5 strap)
     - 0.564 (Metal5 strap), 0.512 (TopVia2)
   * - core pad currents at 1.25 times the power
     - 9.3 to 18.0 mA
     - 10.9 to 28.0 mA (south ``VSS`` pad)
   * - DRC, LVS, antenna
     - clean, 24 of 24, clean
     - clean, 24 of 24, clean
   * - copy distance
     - 11.34 um at least
     - 11.34 um at least, 8,661 pairs
   * - copy trees
     - 102 roots, 3,481 cells, no shared net
     - 109 roots, 4,169 buffers, no shared net
   * - copy skew, slow: median / worst
     - 61.0 / 194.0 ps
     - 62.1 / 319.2 ps
   * - spares
     - 140 groups, 28 triples, farthest cell 96.65 um
     - 193 groups, 36 triples, farthest cell 95.46 um
   * - scan chains
     - 2,050, 2,050, 2,050, 2,051
     - 2,576, 2,576, 2,576, 2,575
   * - lane regions at placement
     - 57.3 to 60.4% (release 1.2's final layout)
     - lanes 61.4 to 63.3%, shared band 41.9%
   * - sample bus to the lane copies, placement, slow
     - not measured
     - +3.007 ns at worst (lane 3 copy 2), twelve copies

Placement and global routing
----------------------------

Placed timing at the slow corner with ideal clocks, scan flops, clock
gates, 5% OCV and the 0.23 ns uncertainty was +0.127 ns in ``func`` and
``bist`` and +2.627 ns in ``shift`` (``make report PART=blanes_corr24``).
The sample bus reaches all twelve lane copies with at least +3.007 ns
(``make sample-bus PART=blanes_corr24``).
Global routing exceeded the adjusted capacity by 666 tracks on 563 gcell
edges, all with free tracks left (1,218 on 1,070 edges in the stage's second
global routing and 1,948 on 1,770 in the ECO stage's), and detailed
routing ended with no violation each time.
The tightest area, at 119% of what detailed routing can fill, lies between
lane 3's two macros (3.8% of the die is above 100%), and the edges two tracks
over lie just south-west of the keep-out's corner, where the SPI slave's
shift and command nets from the east strip cross lane 3's upper region and
the 69 um gap to reach the host access logic in the shared band.
For the closure, the SPI strip's nets to the shared band are to be given a
path through the shared band above lane 3 rather than through lane 3's
region.
