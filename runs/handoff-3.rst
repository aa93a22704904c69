handoff-3: hand-off views of route-bands
========================================

``make handoff`` inside the closing run (signoff-whole-4), in a fresh clone
of commit 02d097e, on the layout of route-bands.
The views were built ahead of the whole sign-off run, and the reports, the
loading sessions and the manifest after it.
The IR and EM report reads the results of the sign-off command's power and
drop checks run on their own on the same layout (``build/signoff/ir``), which
the report checks by the layout's checksum.

::

   layout: build/flow/7_final.gds, sha256 6223f129736784ff
   layout run: route-bands
   layout commit: 02d097e

Loading
-------

::

   load abstract: 0 faults
   load netlist: 0 faults
   load scan: 0 faults
   load netlist: worst of the nine scenes, setup 0.114 ns, hold 0.094 ns

The loading session's slacks come from the layout tool's own timer on the
hand-off views, not from sign-off (+0.160 and +0.073 ns).

IR and EM at 1.25 times the workload's power
--------------------------------------------

The core rail's share of the workload is 70.8 mW, judged at 88.5 mW.

::

   VDD: worst drop 6.66 mV, 0.555% of 1.2 V, at FILLER_124_1072/VDD at (877.9200, 835.3800)
   VSS: worst drop 6.70 mV, 0.558% of 1.2 V, at FILLER_201_2146/VSS at (1393.9200, 1126.4400)
   worst strap ratio 0.439 (1.229 mA against 2.800 mA) on Metal5, VDD, 2 um wide
   worst via   ratio 0.308 (2.156 mA against 7.000 mA) on TopVia2, VDD
   worst pad   ratio 0.104 (4.385 mA against 42.000 mA) on TopMetal1, VSS

The ratios are against 70% of the technology LEF's DC limits.
The twelve core pads carry 8.9 to 16.7 mA at 1.25 times the power, 7.1 to
13.4 mA at the workload's.

BIST and scan on the final netlist
----------------------------------

::

   FIGURE bist_cycles 2571
   FIGURE bist_time_us 19.33
   macro lane 1 state macro (lane_slice[1].u_lane.state_ram.u_macro): FAIL

The clean run passes all eight macros; the run with data bit 37 of lane 1's
state macro stuck fails and names that macro alone.

::

   chain  scan in      scan out      flops  lockups  trees
       0  scan_in[0]   scan_out[0]    2050        2  core > sample > core
       1  scan_in[1]   scan_out[1]    2050        0  core
       2  scan_in[2]   scan_out[2]    2049        0  core
       3  scan_in[3]   scan_out[3]    2049        2  core > SPI > core
   longest 2050, shortest 2049, 8198 flops in all; one load takes 2051 shifts (102.5 us)
   24614 passed, 0 failed

Power by corner
---------------

``make power-corners``: 59.45 mW at slow (clock 14.04, macros 1.73, pads
1.35), 89.34 mW at fast (clock 21.28, macros 3.37, pads 1.96); the whole run
gives 72.43 mW at typical (clock 17.31, macros 1.86, pads 1.64).

Not run
-------

No DRC or LVS of the hand-off GDS, which is a copy of the judged one; no
equivalence run on the hand-off netlist; no simulation of the scan-inserted
netlist beyond its loading.
