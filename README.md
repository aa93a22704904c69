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

<img src="runs/route-l3.png" width="320" alt="routed layout of blanes_corr">

The design is **not signed off**. The flow takes the RTL to a routed,
sealed and filled GDS (run route-l3). The whole sign-off run on it passed 22
checks, among them slack in every mode and corner, IR, gate simulation,
equivalence and LVS, and failed six (runs/signoff-whole.rst); those misses
stand in `signoff/pending` and are the next work.

RTL freeze is declared at commit 43c9e9e, the last change to `rtl/`. The
outline follows from it at 53% utilization: core 1,747.68 x 1,750.14 um and
die 2,476 x 2,476 um (6,130,576 um2), from 1,109,533 um2 of cells with scan
flops and 401,912 um2 of macros (Blanes-CORR specification, section
Floorplan). From freeze on, an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channels | 24 | 18 (LANES 3, nearest the planned size) | synth-lanes |
| Size | about 33,000 cells | 65,676 logic cells, 68,501 in all | synth-lanes |
| Core clock, setup at slow corner | 7.519 ns, 0.23 ns uncertainty | +0.102 ns in func and bist at placement, 5% derates, ideal clocks | place-l3 |
| Setup with extracted parasitics, every mode and corner | met, 5% OCV | +0.089 ns | signoff-whole |
| Hold, every mode and corner | met, 5% OCV | +0.071 ns | signoff-whole |
| Pass length, swap included | at most 550 cycles | 542 | bench run workload |
| State word to all three copies | within 5 cycles | 3 cycles, all 972 loads | tests/cases/state_latency |
| Accumulator vote-and-add | one cycle | one product a cycle, 55,260 steps | tests/cases/vote_add |
| Utilization at RTL freeze | 53% | 53.0% at the floorplan, 55.4% placed | place-l3 |
| Three copies kept as three | equal register counts | equal in every triplicated unit | make copy-count |
| Netlist equal to the RTL | proved | placed netlist equivalent, functional mode | make equiv-placed |
| Port budgets and exceptions | specification's limits | early sign-off passes sdc, constrained, exceptions | make early |
| Clock-domain crossings | every crossing listed with its scheme | 14 of 14 placed; 12 of 14 routed, the chain end at scan_out since listed | crossings-placed, signoff-whole |
| No control output unknown after reset | four-state simulation | RTL and placed netlist pass; on the final netlist scan_out is unknown in func | make reset-x |
| Memory BIST on the netlist | passes clean, fails a stuck bit | both, on the placed and the final netlist | make bist-netlist |
| Coverage | 90% of lines and branches | met | signoff-whole, make bench |
| Mutants | 26 of 30 and 14 of 20 caught | 13 of 30 and 8 of 20, most survivors masked by the voters | mutants-1 |
| Static IR drop | at most 2% per rail at 1.25 x peak power | 0.736% VDD, 0.864% VSS (75.8 mW workload) | signoff-whole, make ir-em |
| Supply electromigration | under 70% of the LEF DC limits at 1.25 x | worst 0.483 of that bound | signoff-whole, make ir-em |
| LVS | clean | 24 of 24 items | signoff-whole |
| DRC | clean | only the fill density rules fail | signoff-whole |
| Scan | four chains balanced to one flop | 2,050, 2,050, 2,049, 2,049; shift simulation passes | route-l3 |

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

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | chip-level testbench and its generated vectors |
| `tests/cases/` | unit benches of the lane's timing targets |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | floorplan, scan, power grid, placement and check scripts |
| `scripts/` | project checks: copy count, copy distance, floorplan rules |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `runs/` | run table and run records |
