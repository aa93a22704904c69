signoff-whole-3: first whole run on route-bands
===============================================

``signoff run signoff/blanes_corr.toml`` at commit 2507510 on the layout of
route-bands, in the build that made it, in about 48 minutes.
It was run straight after the layout, ahead of the hand-off views, to find
what the new layout and the new checks would fail.

::

   SIGNOFF FAIL blanes_corr (not signed off): 26 passed; failed: rebuilt,
   faults, record; open: mutants, routing, electrical; not applicable: frozen,
   levels
   figures: bench_pass_cycles=542 synth_cells=68400 cell_area_um2=1.2185e+06
   wire_length_um=5.0765e+06 power_mw=72.432 setup_slack_ns=0.16041
   hold_slack_ns=0.07253

Every check that judges the layout passed: slack in the three modes at the
three corners (63 of 63, setup +0.160 ns, hold +0.073 ns), clocks, electrical
apart from the ``spi_miso`` pad pin, placement, grid, antenna, power, ir,
DRC (3 of 3, density included) and LVS (24 of 24).
The open items are the three rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause and fix
   * - rebuilt
     - ``there is no file build/handoff/pinout.rst``
     - the pinout is built by ``make handoff``, after the run; ``make signoff``
       now builds it first
   * - faults
     - ``hot_strap: the command fails without the fault``,
       ``handoff_spef_net: ... bondpad_70x70.lib can't be read``
     - the faults check copies the build without its run folders, and the
       drop results and hand-off views did not exist yet; ``make signoff`` now
       builds the views and a power and drop run of their own first
   * - faults
     - ``twin_register: the fault's build failed ... Attempt to change the
       origin of FIRM instance``
     - the fault's script moved a register that the band step holds; it now
       releases it first
   * - record
     - ``power_mw: 72.432, recorded as 74.3``, ``wire_length_um: 5.0765e+06,
       recorded as 4.9747e+06``
     - the new layout moves both figures beyond 2% of route-l3-2's; the
       closing run records them

After the three fixes, ``signoff run ... --only rebuilt,faults`` on the same
build passed both checks, with all eight faults caught.
No project check was run after this run; the closing run runs them.
