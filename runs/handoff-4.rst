handoff-4: hand-off views that time as sign-off does
===================================================

The loading session of handoff-3 timed the views at setup +0.114 ns and hold
+0.094 ns, where sign-off gave +0.160 and +0.073 ns on the same layout.
This run found the causes on the 1.0 layout (route-bands, rebuilt from
commit ``4c8b553``), against ``signoff run signoff/blanes_corr.toml --only
slack`` on that layout, by following the same endpoint stage by stage in both.
Commits ``d244611`` to ``5abd130``.

Causes
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - Evidence and fix
   * - via resistance
     - The routed database keeps the flow's RC settings, which put Via1 to
       Via4 at 2 ohm against the LEF's 20 (TopVia1 0.4 against 4, TopVia2
       0.22 against 2.2), and the extraction took them. Sign-off sets the
       LEF's values before it extracts. Net ``_15123_`` had 17.8 ohm in the
       hand-off SPEF and 108.7 ohm in sign-off's; over all nets the median
       ratio was 0.18, and is 0.995 after the fix. Hold at
       ``u_sample_fifo.entry[104]`` in ``shift`` at the fast corner read
       0.123 ns against sign-off's 0.073 ns.
   * - pad nets
     - The 35 nets between a pad and its bond pad have no wire, and sign-off's
       SPEF leaves them out, but the extraction counted the pads' pin metal on
       them (23.5 fF each). On ``spi_cs_n`` to ``spi_miso`` at slow the input
       port's net read 259.0 fF against 232.8 fF, which made the path's slack
       0.114 ns instead of 0.160 ns. They now keep their resistors and carry
       no capacitance.
   * - the layout tool's timer
     - With sign-off's own SPEF, netlist and constraints it gives a path
       launched on one clock edge and caught on the other 21 ps less clock
       reconvergence credit (``scan_lockup_0_0``, func, fast). The comparison
       is now made in sign-off's timer, one mode and corner a session.
   * - the extractor
     - Remaining: the layout tool's extraction gives nets a median 4.4% more
       capacitance than sign-off's, which moves hold by up to 6.7 ps.

Several corners in one session, the derates, propagated clocks, the SPEF
corner scaling (sign-off's SPEF carry the same ``C_UNIT`` lines) and the pad
and SRAM models were each compared and caused no difference.

Before and after
----------------

Worst slack in ns, with the difference from sign-off in ps (bist equals func):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup
     - Sign-off hold
     - Views before
     - Views after
   * - func, slow
     - 0.1604
     - 0.2824
     - 0.1139 (-46.5), 0.2777 (-4.7)
     - 0.1585 (-1.9), 0.2880 (+5.6)
   * - func, typical
     - 2.3691
     - 0.1746
     - 2.3444 (-24.7), 0.1748 (+0.2)
     - 2.3679 (-1.2), 0.1782 (+3.6)
   * - func, fast
     - 3.1726
     - 0.0780
     - 3.1831 (+10.5), 0.0943 (+16.3)
     - 3.1739 (+1.3), 0.0797 (+1.7)
   * - shift, slow
     - 2.6604
     - 0.2824
     - 2.6139 (-46.5), 0.2776 (-4.8)
     - 2.6585 (-1.9), 0.2880 (+5.6)
   * - shift, typical
     - 4.8691
     - 0.1746
     - 4.8444 (-24.7), 0.1748 (+0.2)
     - 4.8679 (-1.2), 0.1782 (+3.6)
   * - shift, fast
     - 5.9947
     - 0.0725
     - 5.9830 (-11.7), 0.0943 (+21.8)
     - 5.9937 (-1.0), 0.0658 (-6.7)

After the fix the worst endpoint of every scene is the one sign-off names.
The new check failed on a planted fault that gives ``spi_miso`` 0.1 ns more
output budget in the ``func`` view (``func slow setup: ... -101.9 ps apart,
more than 10 ps``), in a faults run of its own.

Files
-----

The handed-over GDS is the file that sign-off's DRC and LVS read
(``build/flow/7_final.gds``, equal checksums), and the slack report judged
the same ``7_final.def``.
No sign-off check reads the handed-over netlists: sign-off writes its own
netlist from the DEF, and its equivalence proves that one.
``blanes_corr.v`` holds the same 79,389 instances with the same connections as
sign-off's, and adds the 29 supply pads and ties the supply bond pads' pins.
No equivalence run was made on the handed-over netlists, and the scan netlist
is not read by sign-off at all.
The manifest lists the files that sign-off reads with their checksums beside
the hand-off files.

On the layout of release 1.1
----------------------------

In signoff-whole-5 the views, extracted by the layout tool, timed 12.8 ps from
sign-off at func slow setup and 11.8 ps at typical hold, on other endpoints
than the 1.0 layout's, and the check failed.
The hand-off SPEF is now extracted from the final DEF by the extractor that
sign-off runs (commit ``dd8c2b8``), with the same cut resistance, rules and
corner scaling; its nets equal those of sign-off's SPEF.
On the rebuilt layout (commit ``cdcc563``, built in the working tree with
``signoff run ... --only slack``) every mode and corner then matched to
0.0 ps::

   mode   corner    setup    views     ps       hold    views     ps
   func   slow     0.0760   0.0760   -0.0     0.2900   0.2900   -0.0
   func   typ      2.3746   2.3746   +0.0     0.1474   0.1474   -0.0
   func   fast     3.2904   3.2904   +0.0     0.0544   0.0544   +0.0
   shift  slow     2.6702   2.6702   +0.0     0.2900   0.2900   +0.0
   shift  typ      4.8746   4.8746   +0.0     0.1474   0.1474   -0.0
   shift  fast     5.9992   5.9992   -0.0     0.0544   0.0544   +0.0

The loading sessions also counted 2,360 drivers without parasitics: 2,324
open outputs of spare cells, 25 ports, the pads' outside pins and one
inverter output without a load (``rebuffer10174``, left on the ``spi_miso``
enable net by repair before that net was held), none of which sign-off's
SPEF annotates either.
The check now names them by kind and passes them.
The SPEF fault renames the ``spi_miso`` enable net, since the SPEF no longer
holds the net between the ``spi_miso`` pad and its port; with it the check
failed (``blanes_corr_typ.spef lacks 1 routed nets``).
