miso-pad: the spi_miso pad into 10.25 pF, simulated
===================================================

``spi_miso`` leaves through ``pad_e_spi_miso``, an sg13g2_IOPadTriOut16mA,
because the SPI bus is shared and the pin must be high impedance while
``spi_cs_n`` is high. Its outside pin carries the board's 10 pF and the pad's
own pin capacitance, about 10.25 pF in all, and the sign-off run's electrical
check (signoff-whole-2) reports it beyond the 10 pF end of the pad's tables::

   capacitance/func/slow_1p08V_125C: worst pad_e_spi_miso/pad 1.025e+04 fF (at most 1e+04)

Every tri-state pad in the kit adds its own pin to the same 10 pF tables, as
the table below shows from the kit's Liberty. The push-pull pads have no pin
capacitance on ``pad`` and tables to 15 and 30 pF, but they cannot release
the pin.

.. list-table:: Pad pin capacitance in the kit's Liberty (fF) and load range
   :header-rows: 1

   * - Pad
     - Slow
     - Typical
     - Fast
     - Table loads
   * - sg13g2_IOPadTriOut4mA
     - 166.4
     - 163.2
     - 160.4
     - 1 to 10 pF
   * - sg13g2_IOPadTriOut16mA (used)
     - 248.8
     - 241.1
     - 234.7
     - 1 to 10 pF
   * - sg13g2_IOPadTriOut30mA
     - 344.9
     - 331.7
     - 321.0
     - 1 to 10 pF
   * - sg13g2_IOPadInOut4mA, 16mA, 30mA
     - 190.4, 271.6, 366.3
     - 188.6, 265.1, 354.2
     - 187.2, 260.2, 344.8
     - 1 to 10 pF
   * - sg13g2_IOPadOut16mA, Out30mA (push-pull)
     - none
     - none
     - none
     - 1 to 15 pF, 2 to 30 pF

The run simulates the kit's transistor netlist of the pad
(``libs.ref/sg13g2_io/spice``) at the three Liberty corners, into 10 pF to
compare with the tables and into 10.25 pF for the real load, then puts the
simulated delay into the routed layout's ``spi_miso`` paths.
``make miso-pad`` ran at commit fcbc03c on the layout of route-l3-2, with the
layout and parasitics of the sign-off run signoff-whole-2 (about 40 seconds).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Corners
     - ``mos_ss`` at 1.08 V core, 3.0 V I/O and 125 C; ``mos_tt`` at 1.2 V,
       3.3 V and 25 C; ``mos_ff`` at 1.32 V, 3.6 V and -40 C, for both device
       families, with the supplies and temperature read from the Liberty file
       of the same corner
   * - Load
     - an ideal capacitor of 10 or 10.25 pF on ``pad``, no board trace or bond
       wire
   * - Stimulus
     - ``c2p`` and ``c2p_en`` driven by tanh edges with the worst slews that
       the layout's setup paths give at the pad (``c2p`` 1.145 / 0.932 ns rise
       / fall at slow, 0.697 / 0.536 typical, 0.426 / 0.349 fast; ``c2p_en``
       0.093, 0.062 and 0.043 ns)
   * - Sequence
     - the enable drives the pad, precharged to the I/O supply, low; ``c2p``
       rises and falls with the enable high; the enable falls, ``c2p`` rises
       with the pad in high impedance, and the enable drives the pad high
   * - Measurement
     - delays from 50% of the core supply to 50% of the I/O supply, slews from
       10% to 90%, as the Liberty file sets them; the tables are interpolated
       at the same input slew

The kit's junction diode models do not complete a transient of this pad.
Every run stopped on the antenna diode at the NMOS clamp's gate, 1.4 to 3.0 ns
after the data input rose, while that gate fell. At the slow corner it took
11 minutes to get there::

   doAnalyses: TRAN:  Timestep too small; time = 5.07345e-09, timestep = 1.25e-23:
   trouble with node "d.xpad.xnclamp.xdgate.d1#internal"

Looser tolerances, Gear integration and ``rshunt`` did not help. The script
therefore writes a copy of the kit's ``diodes.lib`` into ``build/miso`` with
the 700 ns transit time taken off the ``darea`` and ``dperim`` models. Transit
time only stores charge under forward bias, so the copy is valid while every
junction stays off. The script checks that the pad and both clamp gates stay
within 300 mV of the rails, and none went more than 23 mV past them
at any corner. The depletion capacitance, which sets the pad's own load, is
unchanged. The sources are smooth edges rather than PWL ramps, because the
first step after several of the ramps' corners failed to converge
(``Timestep too small``, on the I/O ground's current) whatever the
tolerances.

Simulated against Liberty
-------------------------

Delay and output slew in ns. Liberty is read at 10 pF, the end of its table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Liberty delay
     - Simulated, 10 pF
     - Simulated, 10.25 pF
     - Liberty slew
     - Simulated slew, 10.25 pF
   * - slow
     - ``c2p`` rise
     - 4.510
     - 4.151
     - 4.193
     - 3.747
     - 3.749
   * - slow
     - ``c2p`` fall
     - 4.395
     - 4.007
     - 4.047
     - 3.532
     - 3.539
   * - slow
     - ``c2p_en`` to high
     - 4.379
     - 4.030
     - 4.072
     - 3.742
     - 3.749
   * - slow
     - ``c2p_en`` to low
     - 4.101
     - 3.720
     - 3.762
     - 3.479
     - 3.478
   * - typical
     - ``c2p`` rise
     - 2.737
     - 2.530
     - 2.557
     - 2.445
     - 2.433
   * - typical
     - ``c2p`` fall
     - 2.459
     - 2.234
     - 2.260
     - 2.256
     - 2.252
   * - typical
     - ``c2p_en`` to high
     - 2.709
     - 2.462
     - 2.489
     - 2.428
     - 2.433
   * - typical
     - ``c2p_en`` to low
     - 2.346
     - 2.056
     - 2.083
     - 2.197
     - 2.202
   * - fast
     - ``c2p`` rise
     - 1.909
     - 1.765
     - 1.784
     - 1.730
     - 1.709
   * - fast
     - ``c2p`` fall
     - 1.614
     - 1.459
     - 1.477
     - 1.608
     - 1.598
   * - fast
     - ``c2p_en`` to high
     - 1.896
     - 1.731
     - 1.750
     - 1.718
     - 1.709
   * - fast
     - ``c2p_en`` to low
     - 1.551
     - 1.334
     - 1.353
     - 1.552
     - 1.553

The extra 0.25 pF adds 0.042 ns at slow and 0.019 ns at fast, as the tables'
last segment does, so the timer's extrapolation past 10 pF was right. At
10.25 pF the simulated slew matches the table's at 10 pF within 21 ps at
every corner, while the simulated delay stays 0.13 to 0.35 ns below the
table. The kit's netlist carries no layout parasitics, so the predriver's
wiring is missing from the simulation. The budget below is therefore given
three ways: with the tables as the sign-off run extrapolated them, with the
simulated delay, and with the table at 10 pF plus the simulated increase to
10.25 pF (anchored), which keeps the table's view of the predriver.

Budget
------

The host samples each bit a full ``spi_sck`` period after its launch and needs
it 22.5 ns before the edge (Blanes-CORR interface, section Timing), so with the
1.5 ns setup uncertainty the pin must settle 26.0 ns after the launching edge
at 20 MHz. The paths are the router's reports of the same layout, with the
constraints' 5% late derate on the pad as on every cell.

.. list-table:: Setup on ``spi_miso``, rising pin (the worse edge), ns
   :header-rows: 1

   * - Corner
     - Path
     - At pad input
     - Pad, Liberty
     - Pad, simulated
     - Pad, anchored
     - Slack, Liberty
     - Slack, simulated
     - Slack, anchored
   * - slow
     - ``spi_sck`` pad, tree, ``bit_count[1]``, gates, pad
     - 4.306
     - 4.780
     - 4.403
     - 4.779
     - 16.914
     - 17.292
     - 16.915
   * - slow
     - ``spi_cs_n`` pad, inverter, enable
     - 21.194
     - 4.643
     - 4.276
     - 4.642
     - 0.162
     - 0.530
     - 0.164
   * - fast
     - ``spi_sck`` pad, tree, ``bit_count[1]``, gates, pad
     - 1.661
     - 2.023
     - 1.873
     - 2.024
     - 22.315
     - 22.465
     - 22.315
   * - fast
     - ``spi_cs_n`` pad, inverter, enable
     - 20.493
     - 2.011
     - 1.838
     - 2.010
     - 3.497
     - 3.669
     - 3.497

Data launched by ``spi_sck`` reaches the pin 8.71 ns after the edge at slow
with the simulated pad, so it is valid 41.3 ns before the sampling edge. The
enable path sets the margin: ``spi_cs_n`` falls up to 20 ns after a rising
edge, and the pin is driven 25.47 ns after that edge (simulated) or 25.84 ns
(Liberty), valid 24.5 or 24.2 ns before the next one, against the 24.0 ns
that 22.5 ns and the uncertainty take. READY, timed from the core clock
under its 50 ns maximum delay, keeps more than 21 ns of slack at every
corner. The script's output also holds the falling pin and the typical
corner, which leave more slack than the rows above.

Hold on ``spi_miso`` holds with the simulated, faster pad: at the fast corner
the path from ``miso_bit`` to the falling pin goes from 2.566 to 2.423 ns of
slack with the 5% early derate. The shortest hold path is the enable releasing the pin, at 0.891 ns
(fast, Liberty). That arc was not simulated, because a pad released into a
capacitor keeps its level and no delay can be measured on it.

The script fails, and did once each, on a load that the pad cannot charge in
the testbench's window (10 nF: ``measurement data_rise missing``), on the
kit's own diode models (the ``Timestep too small`` line above, fast corner),
on a model folder without the corner libraries (``Could not find library
file``), on a path report cut short (``the timing run did not finish``), and
on a path report whose required time was moved 0.5 ns earlier (``2 spi_miso
paths miss their required time``).

Not simulated: the enable releasing the pin, the 4 mA and 30 mA pads, mixed
corners of core and I/O devices, mismatch, supply noise, and the bond wire,
package and board trace, whose inductance can ring the pin beyond the rails,
where the removed transit time would count.
