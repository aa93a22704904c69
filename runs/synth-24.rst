synth-24: first synthesis and outline of the four-lane part
===========================================================

``make synth PART=blanes_corr24`` and ``make synth`` at commit ``5c45787``,
six threads each, from the two design files: ``designs/blanes_corr24.json``
defines ``BLANES_LANES`` as 4 and ``design.json`` as 3. No parameter is
overridden. The three-lane netlist is the same file as release 1.3's
synthesis in its closing run (sha256 ``6c1f734ee30de935``), so the define
changes nothing in the released part.

Cells
-----

Figures from each run's ``counts.txt``. Logic cells leave out buffers and
ties. The worst slack is synthesis's own estimate at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Three lanes (release 1.3)
     - Four lanes
     - Ratio
   * - cells in all
     - 68,683
     - 88,022
     - 1.28
   * - logic cells
     - 65,790
     - 83,754
     - 1.27
   * - buffers
     - 2,873
     - 4,242
     -
   * - tie cells
     - 20
     - 26
     -
   * - registers
     - 8,201
     - 10,303
     - 1.26
   * - pads
     - 64
     - 64
     -
   * - SRAM macros
     - 8
     - 10
     -
   * - worst slack, estimate
     - -1.014 ns
     - -1.135 ns
     -

The four-lane count lies within 0.3% of the planned 84,000 logic cells.

Registers by unit
-----------------

``make registers PART=blanes_corr24`` on the floorplan's netlist (after the
buffers without a load are removed), and the same script on the three-lane
floorplan of CI's flow. Each lane slice holds three copies of 602 registers
and 128 outside them in both parts.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Three lanes
     - Four lanes
   * - each lane slice (3 x 602 + 128)
     - 1,934 (x 3)
     - 1,934 (x 4)
   * - ``u_sample_distribution``
     - 390
     - 510
   * - ``u_control.u_reg_file``
     - 450
     - 486
   * - ``u_control.u_host_access``
     - 342
     - 350
   * - ``u_control.u_scrubber``
     - 286
     - 288
   * - ``u_control.u_mbist``
     - 57
     - 59
   * - ``u_sample_fifo``
     - 336
     - 336
   * - ``u_control.u_spi_slave``
     - 161
     - 161
   * - ``u_block_sequencer``
     - 150
     - 150
   * - ``u_sample_buffer``
     - 122
     - 122
   * - ``u_block_writer``
     - 77
     - 77
   * - ``u_sample_capture``, ``u_reset_control``, ``u_bist_mode_sync``
     - 15, 11, 2
     - 15, 11, 2
   * - all
     - 8,201
     - 10,303

Besides the fourth lane slice, the sample distribution gains 120 registers,
the register file 36 (12 in each copy), the host access 8, the scrubber 2 and
the BIST controller 2. The units were counted, not traced bit by bit.

``make copy-count PART=blanes_corr24`` finds the copies equal in all seven
triplicated units, four lanes and ten macros::

   lane_slice[3].u_lane                                             602     602     602
   u_block_sequencer                                                 50      50      50
   u_block_writer                                                    15      15      15
   u_control.u_reg_file                                             162     162     162
   lanes: 4 triplicated (0, 1, 2, 3), SRAM macros: 10
   PASS 7 triplicated units, copies equal, 4 lanes, 10 macros

The same script asked for three lanes and eight macros on the four-lane
netlist fails, as it must::

   FAIL triplicated lanes [0, 1, 2, 3], expected 0 to 2
   FAIL 10 SRAM macros, expected 8

Outline
-------

The floorplan's count (``make floorplan PART=blanes_corr24``, log
``1_floorplan.log``) gives the area by the specification's Outline rule, with
every flop at the size of its scan version::

   floorplan: removed 828 buffers without a load
   outline: 87120 cells, 10303 flops
   outline: cell area 1268053 um2 (1417603 with scan flops), macro area 502890 um2

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 1,417,603 um2
     - synthesized netlist, flops at scan size
   * - macros
     - 502,890 um2
     - 8 x 784.48 x 64.36 um plus 2 x 416.64 x 118.78 um
   * - keep-out
     - 202,500 um2
     - 450 x 450 um
   * - core side
     - 1,956.03 um
     - sqrt((1,417,603 + 502,890) / 0.53 + 450^2)
   * - core
     - 1,956.48 x 1,958.04 um
     - rounded up to whole sites (0.48 um) and rows (3.78 um)
   * - die
     - 2,684 um square, 7,203,856 um2
     - core + 2 x 362.88 um, rounded up to a whole micrometre
   * - utilization
     - 52.9%
     - of the core less the keep-out

The die is 208 um wider than the three-lane part's 2,476 um, near the plan's
2,680 um. Its area, 7,203,856 um2, is the outline goal that the four-lane
limits lack so far.
