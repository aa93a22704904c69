eco-1: timing on extracted wires ahead of sign-off
==================================================

``signoff run signoff/blanes_corr.toml --only slack,clocks`` on the first
layout with lane regions and spares (commit ``cc8fc3f``) missed setup by
0.074 ns at the slow corner in ``func`` and ``bist``, one endpoint, where the
flow's global route estimate had given +0.174 ns and no repair::

   fail setup/func/slow_1p08V_125C: -0.073788 ns (at least 0), lane_slice[1].u_lane.copy[2].core/q[481]$_DFF_P_/Q to lane_slice[1].u_lane.copy[0].core/code.q[1]$_DFF_P_/D; 1 of 17444 endpoints miss, by 0.07379 ns in all

The path crosses from copy 2's register into copy 0's code generator, where
size-1 cells drive nets of 65 to 108 fF (``_05964_`` an ``o21ai_1`` into
90.6 fF, ``_09094_`` an ``a22oi_1`` into 107.9 fF, 1.37 and 1.40 ns of slew).

A new stage (``flow/eco.tcl``, ``make eco``) times the routed database on
wires extracted as sign-off extracts them: the technology LEF's cut
resistance in place of the platform's tenth, the kit's rules file, the slow
and fast capacitance scaled by 1.12 and 0.88, and the pad-to-bond-pad nets
without capacitance.
Those nets had given the route stage's own extracted report -3.26 ns on
``spi_miso``: the layout tool's extraction put 2 pF on ``spi_cs_n``'s pad net.
Even so the layout tool read this path at +0.060 ns, 0.134 ns above
sign-off: its extraction gave the net of ``_09094_`` 88.3 fF of nominal
capacitance against sign-off's 93.5 fF, and its delays were 2 to 5% lower.
The stage therefore repairs setup to 0.15 ns and hold to 0.05 ns, routes the
changed nets again and reports the extracted timing after.

On the layout of signoff-whole-5 the stage read +0.049 ns at the slow corner,
resized 12 cells, and read +0.153 ns after; hold, +0.074 ns at the fast
corner, needed no repair.
Sign-off then gave +0.140 ns and +0.068 ns
(``signoff run ... --only slack,clocks,electrical``).
A first version also ran hold repair where hold already met its margin, and
added 571 buffers to pad paths for coupling; hold repair now runs only where
the extracted wires miss it.
