# Blanes-CORR

Blanes-CORR is a radiation-tolerant GNSS baseband correlator for spacecraft
receivers in IHP SG13G2. It takes 3-bit I/Q samples of L1 and L5 at
20.46 MS/s, correlates them in triplicated lanes of six time-shared channels
each, and gives 1 ms early, prompt and late I/Q dumps to a host over SPI.
Every lane register is triplicated with voters in its feedback, and the state
and dump memories hold Hsiao (64,57) codewords written through three encoders
and a vote. The design is one flat level, `blanes_corr`, with a 64-pad ring
around a core clocked at 132.99 MHz. `LANES` is 3 (18 channels, eight SRAM
macros), the setting nearest the planned size.

<img src="runs/route-l3-2.png" width="320" alt="routed layout of blanes_corr">

The design is **not signed off**. The flow takes the RTL to a routed,
sealed and filled GDS (run route-l3-2). The whole sign-off run on it ran
every check in the three modes at the slow, typical and fast corners and
passed 27 of them, DRC and LVS among them, with the verdict SIGNOFF OPEN
(runs/signoff-whole-2.rst). Three checks stay open, each with a row in
`signoff/pending`: mutants, routing (the bond pads' TopMetal2 pins, which the
check counts as signal wires) and electrical (the MISO load beyond the pad
tables of the kit).

RTL freeze is declared at commit f5e0774, the last change to the logic in
`rtl/`, which made the registers built once take the vote of the three core
resets after the upset bench failed (run upset-1). Later commits to `rtl/` add
assertions only, and synthesis still gives 68,437 cells (run mutants-3). The
outline follows from it at 53% utilization: core 1,747.68 x 1,750.14 um and
die 2,476 x 2,476 um (6,130,576 um2), from 1,109,377 um2 of cells with scan
flops and 401,912 um2 of macros (Blanes-CORR specification, section
Outline). From freeze on, an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channels | 24 | 18 (LANES 3, nearest the planned size) | synth-lanes |
| Size | about 33,000 cells | 65,581 logic cells, 68,437 in all | route-l3-2 |
| Setup with extracted parasitics, every mode and corner | met, 0.23 ns uncertainty, 5% OCV | +0.162 ns | signoff-whole-2 |
| Hold, every mode and corner | met, 50 ps, 5% OCV | +0.051 ns | signoff-whole-2 |
| Pass length, swap included | at most 550 cycles | 542 | bench run workload |
| State word to all three copies | within 5 cycles | 3 cycles, all 972 loads | tests/cases/state_latency |
| Accumulator vote-and-add | one cycle | one product a cycle, 55,260 steps | tests/cases/vote_add |
| Utilization at RTL freeze | 53% | 52.9% at the floorplan, 55.4% placed | route-l3-2, make check-floorplan |
| Three copies kept as three | equal register counts | equal in every triplicated unit | make copy-count |
| One upset copy never reaches the pins | reset synchronizers and FIFO pointers | 0 of 14 upsets reach the pins; the same upsets in two copies do | upset-1, make upset |
| Netlist equal to the RTL | proved | placed netlist (CI) and routed netlist (sign-off equiv) | make equiv-placed, signoff-whole-2 |
| Port budgets and exceptions | specification's limits | pass | signoff-whole-2 |
| Clock-domain crossings | every crossing listed with its scheme | 14 of 14 | signoff-whole-2 |
| No control output unknown after reset | four-state simulation | RTL, placed and final netlists pass | stitch-ends, make reset-x |
| Memory BIST on the netlist | passes clean, fails a stuck bit | both, on the placed and the final netlist | make bist-netlist |
| Scan | four chains balanced to one flop | 2,050, 2,050, 2,049, 2,049; shift simulation passes on the final netlist | route-l3-2, make scan-shift |
| Coverage | 90% of lines and branches | met | signoff-whole-2 |
| Mutants | 26 of 30 and 14 of 20 caught | 14 of 30 and 8 of 20; 20 survivors masked by the voters, 7 of the other 8 unreachable, each with an assertion of the reason | mutants-3 |
| Power of the peak workload | measured at 7.519 ns | 74.3 mW | signoff-whole-2 |
| Static IR drop | at most 2% per rail at 1.25 x peak power | 0.583% VDD, 0.573% VSS | signoff-whole-2, make ir-em |
| Supply electromigration | under 70% of the LEF DC limits at 1.25 x | worst 0.453 of that bound | signoff-whole-2, make ir-em |
| Current per core pad | about 12 mA (estimate) | 7.2 to 13.8 mA at the workload's power | pad-straps |
| LVS | clean | 24 of 24 items | signoff-whole-2 |
| DRC | clean | clean, density rules included, with the kit's extra rules not run (over 10,000 cells) | signoff-whole-2 |
| MISO load | 10 pF | 10.25 pF with the pad's own pin, beyond the 10 pF end of every tri-state pad table in the kit | signoff-whole-2 |

Open items and their figures stand in `signoff/pending`. Each run above has a
record in `runs/`, and `runs/table.rst` lists them.

## Building

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under
`$PDK_ROOT` and the tools named in `tools/README.rst`, which also says which
tool runs each step. Make `build/` a link to a scratch folder before the
first run.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: every check of the continuous integration, ending in a pass count |
| `make synth` | the netlist and its cell counts in `build/synth/` |
| `make place report picture` | floorplan, scan flops, power grid and placement in `build/flow/`, with timing by mode |
| `make bench` | the sign-off command's lock, design and testbench checks |
| `make unit` | the unit benches in `tests/cases/` |
| `make vectors` | the testbench vectors from the reference model (`model/`) |
| `make final` | the layout through clock tree, routing, seal ring and fill to `build/flow/7_final.gds` |
| `make signoff` | the layout, the whole sign-off run, then the project's checks of the final layout and `make handoff` |
| `make handoff` | the hand-off views in `build/handoff/` (Blanes-CORR integration notes, section Hand-off views) |
| `make upset` | the upset bench and its two-copy variants that must fail |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | chip-level testbench and its generated vectors |
| `tests/cases/` | unit benches, netlist benches and the upset bench |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | one script per stage, floorplan to fill, hand-off views and flow checks |
| `scripts/` | project checks: copy count, copy distance, floorplan rules, IR and EM, pinout, hand-off views |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `runs/` | run table and run records |
