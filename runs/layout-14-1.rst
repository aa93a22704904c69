layout-14-1: the three-lane part from the RTL with the scrubber mend and the SPI reset constraint
================================================================================================

At commit ``0983cd4`` (scrubber mend, SPI reset constraint, stitch fix, the
three-lane part laid out from the RTL), ``make final THREADS=8`` took the
three-lane part from the RTL to GDS in 4 min 43 s. The flow's own timing
after its ECO stage::

   func_slow   setup WNS   0.161 ns, hold WNS   0.267 ns
   func_fast   setup WNS   3.052 ns, hold WNS   0.060 ns
   bist_slow   setup WNS   0.153 ns, hold WNS   0.267 ns

``signoff run signoff/blanes_corr.toml --only
slack,crossings,constrained,exceptions,sdc,clocks,electrical`` on that
layout::

   PASS  crossings    15 of 15 items passed, 31 s
   FAIL  electrical   16 of 28 items passed, 116 s
   PASS  slack        63 of 63 items passed, 116 s
   PASS  exceptions   3 of 3 items passed, 233 s
   PASS  constrained  26 of 26 items passed, 233 s
   PASS  clocks       27 of 27 items passed, 233 s
   PASS  sdc          31 of 31 items passed, 233 s
   figures: setup_slack_ns=0.10809 hold_slack_ns=0.05757 exceptions=24

Besides the nine ``spi_miso`` items of the open pending row, electrical
fails three items that release 1.3 passes: the input pad of ``bist_en``
drives its net with a slew of 1.222 ns at slow (limit 1.2 ns) in ``func``,
``shift`` and ``bist``. The net needs a buffer after the pad; that fix was
not made.

``make spi-reset SPI_RESET_SIGNOFF=build/signoff/check-14`` on the same run::

   func slow 161 23.5658 30.000 1.631-1.676 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   func fast 161 26.5640 30.000 0.686-0.703 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   bist slow 161 23.5658 30.000 1.631-1.676 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   bist fast 161 26.5640 30.000 0.686-0.703 u_control.u_spi_slave.bit_count[0]$_DFFE_PN0P_/RESET_B
   SPI reset release: PASS

The same check on release 1.3's layout (signoff-whole-11's slack run) failed
with the constraints of commit ``97998a3`` (644 findings, one for each of the
161 registers in each mode and corner: the required time leaves out the
``spi_sck`` tree) and passed with those of ``2aa4b89`` (worst +26.30 ns).

Benches on the mended RTL: ``make bench`` 17 of 17 on three lanes (30 s) and
on four lanes (35 s), with ``scrub_unused`` in the x3/x4 entry. With the
scrubber of ``97998a3`` and the new testbench, the three-lane bench fails
``inject`` (ERR_LOG names the scrubber where the former run expected both)
and ``scrub_unused`` ("address 39: err_uncorr back 3.4 us and irq 18.7 us
after the host's clear, in two sweeps of 46.2 us").

Not run: the whole sign-off run and the final checks on this layout, the
four-lane part's layout, the unit bench of the scrubber at an unused dump
address (``tests/cases/scrub_unused`` was written but not landed), and the
mutants check on the mended RTL.
