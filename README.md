# Blanes-CORR

Blanes-CORR is a radiation-tolerant GNSS baseband correlator for spacecraft
receivers in IHP SG13G2. It takes 3-bit I/Q samples of L1 and L5 at
20.46 MS/s, correlates them in triplicated lanes of six time-shared channels
each, and gives 1 ms early, prompt and late I/Q dumps to a host over SPI.
Every lane register is triplicated with voters in its feedback, the registers
and clock, scan enable and reset trees of the three copies stand at least
10 um apart, the copies' clock roots are balanced to one mean insertion
delay, and the state and dump memories hold Hsiao (64,57) codewords
written through three encoders and a vote. The design is one flat level,
`blanes_corr`, with a 64-pad ring around a core clocked at 132.99 MHz, each
lane's logic in a region over its own column, and spare cells for metal-only
changes. `LANES` is 3, which gives 6 x 3 = 18 channels and eight SRAM macros.
A four-lane part, `blanes_corr24` (24 channels, ten SRAM macros, a 2,684 um
die), is built from the same RTL by `make PART=blanes_corr24` and stands at its
first full pass (section Four-lane part).
Release 1.5 is laid out from release 1.4's RTL by the whole flow, with each
core supply pad's strap to the core ring drawn as fingers on TopMetal1 and
TopMetal2, narrower than the kit's bound for metal without slits.

<img src="runs/signoff-whole-13-die.png" width="400" alt="blanes_corr release 1.5: the die by unit, lanes 0 to 2 over their columns with their macros, the shared band under the sample buffer and the keep-out in the northeast corner">

The picture shows the die of release 1.5 (run signoff-whole-13, drawn by
`flow/image_copies.py` as `make picture-die` runs it) by unit: lanes 0, 1
and 2 in orange, teal and purple over their columns, each beside its state
and dump macros, the shared logic in grey in the band under the sample
buffer's macros, and the keep-out in the northeast corner.
`runs/signoff-whole-10-eco.png` shows release 1.3's metal-only change and
`runs/signoff-whole-8-copies.png` lane 1's three copies in release 1.2.

## Status

The design is **not signed off**. Release 1.5 is commit 936df97. Its closing
run from a fresh clone (run signoff-whole-13, `make signoff THREADS=8
SIGNOFF_ARGS=--record LAYOUT_RUN=signoff-whole-13`), with the kit's extra
rules on, gives SIGNOFF OPEN with 28 checks passed and only the three open
items below: faults 19 of 19, DRC clean with the extra rules, LVS clean,
slack +0.164 ns setup and +0.043 ns hold, and every project check after the
run passed, among them `make spi-reset` (worst +24.06 ns at slow against the
30 ns that the interface allows after `rst_n`). Release 1.5 keeps the RTL,
constraints, floorplan and register interface of release 1.4. Each core
supply pad's strap to the core ring is drawn as three fingers of 16.49 to
18.34 um, 5 um apart, on TopMetal1 and TopMetal2, where the kit asks for
slits in metal wider than 30 um, and the flow places and routes the core
again, so every layer and every measured figure differ from release 1.4's
(runs slits-1 and signoff-whole-13).

Release 1.5 has had no release run (`signoff run --release`). The kit's bond
pad, used unchanged, has 144 TopVia2 cuts under its passivation opening,
against the kit's recommended rule Pad.kR; sign-off counts no marker inside
it, and the project has no bond pad of its own (run slits-1). The
metal-only change of release 1.3 (`eco/`, `FINAL_FROM=eco`) stays in the tree
outside the build and CI, and builds at commit 97998a3 and before. The two
items that the sign-off command cannot serve were run again with it
(signoff 1.6d) in signoff-whole-13 and stay open.

| Open item | Figure | Cause | What was tried |
|---|---|---|---|
| mutants | 14 of 30 and 8 of 20 caught, against 26 and 14, on release 1.4's RTL and testbench, which release 1.5 keeps (signoff-whole-12) | 20 survivors lie in one copy of triplicated logic, which the voters mask at every pin, and the command's proof of each stops at a fixed CPU limit; 7 of the other 8 are out of reach of the pins by reading and carry an RTL assertion of the reason; mutant 104 needs two adjacent dump word errors that error injection cannot set up | the proof's limit is fixed (no setting lengthens it); `tests/cases/vote_add` and `make upset` stand in for the survivors in the copies (runs mutants-3 and retry-1); drawn again on release 1.3's RTL with the same figures, one survivor in a copy exchanged for another (mutants-4, signoff-whole-10), and on release 1.4's RTL with the same figures and the same eight survivors outside the copies (signoff-whole-12); run again in signoff-whole-13, still open |
| routing `top_layer` | 35 nets above Metal5 | the check counts ports, and the chip's signal ports are the bond pads' pins, which the kit draws on TopMetal2 (a fault of the command for a padded die) | `make check-top-layer` stands in and finds no signal or clock wire, via or port above Metal5 besides those pins (signoff-whole-10, signoff-whole-12, signoff-whole-13) |
| electrical `spi_miso` | 10.25 pF on the pad pin, tables end at 10 pF | the board's 10 pF plus the tri-state pad's own pin; the 4, 16 and 30 mA tri-state pads all add their own, and a push-pull pad cannot release the shared SPI bus | the kit's pad netlist simulated into 10.25 pF: 0.02 to 0.04 ns slower than into 10 pF, and `spi_miso` keeps +0.165 ns at slow with it in release 1.5 (`make miso-pad` on the layout of figures-15), as in release 1.4 (signoff-whole-12) |

RTL freeze was declared at commit f5e0774, and releases 1.1 and 1.2 change
only the layout, the flow and its checks. Release 1.3 changes the RTL of the
register file copy, the lane sequencer and the block writer for review rows
X1 to X3 (commits 635bc75 and 686f0fc), each change found by a directed bench
run that fails on release 1.2 (run bench-x), and makes the change in metal
only. Release 1.4 changes the RTL of the scrubber (commit 7a4e512), found by
the bench run `scrub_unused`, which fails on release 1.3. Release 1.5 keeps
release 1.4's RTL. The outline is fixed: core 1,747.68 x 1,750.14 um and die 2,476 x
2,476 um (6,130,576 um2, a goal of the sign-off limits; Blanes-CORR
specification, section Outline).

## Four-lane part

The four-lane part, `blanes_corr24`, is the same RTL with `LANES` 4, chosen by
the define of its design file (`designs/blanes_corr24.json`), on a 2,684 um
square die in the same 64-pad ring and CQFP-64 pinout. It has its own build
folder (`build/blanes_corr24/`), sign-off configuration
(`signoff/blanes_corr24.toml`), pinout table (`doc/pinout_blanes_corr24.rst`)
and hand-off names, and the three-lane part's stay as released: after a
four-lane build in the same tree, the three-lane `make final` gave release
1.3's final DEF and netlist checksums and GDS (run parts-1). Its first
synthesis (run synth-24) gave 83,754 logic cells, against the planned 84,000,
and 10,303 registers, and set the outline by the specification's Outline rule
at 53% (core 1,956.48 x 1,958.04 um, die 2,684 um, 7,203,856 um2; this die
area is not yet a goal of the four-lane limits).

The part is **at its first full pass and not signed off**. The whole flow from
the RTL took it to a routed, sealed and filled GDS with its hand-off views, and
the whole sign-off run on that layout (run signoff-24-1) gives SIGNOFF FAIL
with 27 checks passed, faults 19 of 19, DRC, LVS and antenna clean among them.
Each of its four failing classes has a row of `signoff/pending`, written
after the run, and the run's record gives each one's cause and the fix
planned for the closure. That pass predates release 1.4's scrubber,
constraint and pad buffer changes and release 1.5's pad straps, which the
four-lane part takes in its next run:

| Class | Figure | Cause | Planned fix |
|---|---|---|---|
| slack | -0.001 ns at slow in `func` and `bist`, one of 21,946 endpoints | lane 0's state macro clocked 0.65 ns before the dump port register that launches its write data through an encoder and vote | balance the lane macros' clock pins against the copies' roots; setup margin in the ECO stage's repair |
| electrical | `spi_miso` at 10.25 pF | as in the three-lane part | none in the layout; `make miso-pad` stands in |
| routing `top_layer` | 35 nets above Metal5 | the bond pads' pins, as in the three-lane part (`tool:`) | `make check-top-layer PART=blanes_corr24` stands in and passes |
| mutants | 14 of 30 and 8 of 20 | 20 survivors in one copy of triplicated logic, masked by the voters, and the command's fixed proof limit (`tool:`) | as for the three-lane part; the eight other survivors are still to be read |

| Target | Specification | Four lanes, first pass (signoff-24-1) | Release 1.5 (signoff-whole-13; figures-15 where named) |
|---|---|---|---|
| Channels | 6 x `LANES` | 24 | 18 |
| Size | about 84,000 logic cells | 83,754 at synthesis (synth-24) | 65,239 (figures-15) |
| Setup, every mode and corner | met | -0.001 ns (`func`, `bist`, slow; one endpoint) | +0.164 ns |
| Hold, every mode and corner | met | +0.077 ns (fast) | +0.043 ns |
| Pass length | at most 550 cycles | 542 | 542 |
| Lane regions | each lane's registers and 95% of its cell area inside | every register inside, 99.0 to 99.6%; lanes at 61.4 to 63.3% density | every register inside, 99.0 to 99.5%; lanes at 57.6 to 60.6% density (figures-15) |
| Copy separation | 10 um | 11.34 um at least | 11.34 um |
| Copy skew, slow | one mean insertion delay | median 62.1 ps, worst 319.2 ps | median 55.5 ps, worst 214.4 ps |
| Spare cells | every cell within 100 um of a group | 193 groups, 36 triples, farthest cell 95.46 um | 140 groups, 28 triples, farthest cell 97.33 um (figures-15) |
| Power of the peak workload, typical | measured | 99.6 mW | 77.0 mW |
| Static IR drop at 1.25 x | at most 2% per rail | 0.819% `VDD`, 1.082% `VSS` | 0.586%, 0.621% |
| Electromigration at 1.25 x | under 70% of the DC limits | 0.564 of that bound | 0.497 |
| Worst core pad at 1.25 x | about 24 mA (plan) | 28.0 mA (south `VSS` pad) | 18.4 mA (south `VSS` pad) |
| Scan | four chains balanced to one flop | 2,576, 2,576, 2,576, 2,575 | 2,050 to 2,051 |
| Routed wire | | 8,365,899 um | 5,953,270 um |
| DRC, LVS | clean | clean, 24 of 24 | clean with the kit's extra rules, 24 of 24 |
| Testbench | every run passes within 40 s, 90% coverage | 17 of 17 items, 35.6 s, 99.79% of lines (bench-24, signoff-24-1) | 17 of 17, 99.79% of lines (figures-15) |

<img src="runs/signoff-24-1-die.png" width="300" alt="blanes_corr24 first full pass: the die by unit, lanes 0 to 3 over their columns, the shared band under the sample buffer and the keep-out in the northeast corner">

## Errata of release 1.2

A functional review of release 1.2 found three faults that a host sees at the
pins and one inconsistency (Blanes-CORR design review, rows X1 to X4). The
Blanes-CORR integration notes, section Errata of release 1.2, say what a host
sees and how software avoids each on a 1.2 part.

| Row | Fault in release 1.2 | Release 1.3 |
|---|---|---|
| X1 | an `INJECT` write in the cycle of an applied injection is lost, and one in the next cycle stays armed for good | kept, and applied once at the unit's next target |
| X2 | a `SETUP` write to a slot-0 channel granted one or two cycles before a block runs one block with new setup over old phase and epoch, and restarts it a block late | restart-pending is taken at cycle 2 of the pass, and the channel restarts in that pass |
| X3 | a kind 4 injection lands on the first write-back word, and for 6 of the 36 slot and bit pairs a later word overwrites it unreported | the flip lands on the last write-back word |
| X4 | the lane's swap read of a word with a wrong tag and one flipped bit sets both `STATE_CORR` and `STATE_UNCORR` | unchanged: no register access makes such a word (run bench-x), so the row is not reproduced; the host treats both flags as one event |

## Releases

| Release | Commit | Closing run | What changed |
|---|---|---|---|
| 1.0 | 4c8b553 | signoff-whole-4, at commit 02d097e | first release: RTL at freeze, copy bands, hand-off views |
| 1.1 | e196aab | signoff-whole-6, at commit e196aab | lanes in regions over their columns, clock, scan enable and reset trees per copy, spare cells, an ECO stage on extracted wires, hand-off views timed within 10 ps of sign-off |
| 1.2 | a536508 | signoff-whole-8, at commit a536508 | the copies' clock roots balanced to one mean insertion delay in the clock tree and ECO stages, SRAM antenna gates counted on Metal2, the handed-over netlists proved equal to the RTL, copy skew in `func` and `shift`, four more planted faults |
| 1.3 | 38533ce | signoff-whole-10, at commit 38533ce; release run release-6 on the same layout rebuilt at commit df15167; signoff-whole-11 at commit 97998a3 | fixes of review rows X1 to X3 as a metal-only change on release 1.2's rebuilt layout: 156 spare gates and one spare flip-flop triple put to use, only Metal1 to Metal5 and Via1 to Via4 changed; directed bench runs for X1 to X4, the ECO's equivalence, cross-copy, upset and GDS comparison checks, a `[frozen]` sign-off against release 1.2 |
| 1.4 | 2d3aa06 | signoff-whole-12, at commit 2d3aa06; release run release-7 on the same layout at commit 70c3550 | the whole flow from the RTL again; the scrubber writes the zero word at an address that holds no word, the SPI side's release from `rst_n` timed as recovery at `spi_sck`, crossing entries true of their sources, no lockup latch after a synchronizer's first stage, a buffer beside the `bist_en` and `test_mode` pads; bench run and unit bench `scrub_unused`, `make spi-reset` |
| 1.5 | 936df97 | signoff-whole-13, at commit 936df97 | the core supply pads' straps as fingers of at most 20 um under the kit's slit rules, with gaps closed where a core strap of the same net reaches in; the kit's extra rules in every whole sign-off run |

Each release stays buildable from its commit: in a clone checked out at the
commit, with `build/` linked to an empty scratch folder, `make signoff
SIGNOFF_ARGS=--record` rebuilds its layout, hand-off views and closing run,
with `THREADS=4` for releases 1.1, 1.2 and 1.3 and `THREADS=8` for releases
1.0, 1.4 and 1.5, the counts at which they were closed (the layout repeats exactly at a
fixed count). Release 1.3's build (at its commit, or at 97998a3 and before) first rebuilds release 1.2's final layout
from commit a536508 (`make base`) and fails unless it is release 1.2's, so a
clone of release 1.3 needs that commit in its history. The specification's
limits now include the four-lane part's, which commits before 9ea0ec5 lack,
so the sign-off command's lock check fails at the own commits of releases 1.0
to 1.3; the layout still rebuilds there, and release 1.3's layout, rebuilt at commit
df15167 with the same checksums, was judged there instead (run release-6).

## Targets and results

Figures are release 1.5's. Each comes from its closing run, signoff-whole-13,
and the project's checks after it, or from run figures-15, which rebuilt the
same layout (equal final DEF checksum) and ran the checks whose figures that
run's record does not give; a figure from another run or release names it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channels | 6 x `LANES` | 18 at `LANES` 3 | synth-lanes |
| Size | about 66,000 logic cells (first synthesis at `LANES` 3) | 65,581 logic cells, 68,437 in all at the first synthesis; 65,239 and 68,588 for release 1.5's RTL, which is release 1.4's; spares apart: 3,052 cells, 37,290 um2 | synth-lanes, figures-15 (size, spares-final) |
| Setup with extracted parasitics, every mode and corner | met, 0.23 ns uncertainty, 5% OCV | +0.164 ns (func and bist, slow) | signoff-whole-13 |
| Hold, every mode and corner | met, 50 ps, 5% OCV | +0.043 ns (func, shift and bist, fast) | signoff-whole-13, figures-15 (slack by mode) |
| Pass length, swap included | at most 550 cycles | 542 | signoff-whole-13 (bench run workload) |
| State word to all three copies | within 5 cycles | 3 cycles, all 972 loads | tests/cases/state_latency |
| Accumulator vote-and-add | one cycle | one product a cycle, 55,260 steps | tests/cases/vote_add |
| Bad word at an unused address | reported once, then the host's clear ends the report | the scrubber writes the address's zero word; bench run `scrub_unused` (state addresses 39 and 60) and `tests/cases/scrub_unused` (20,683 checks at three and four lanes) pass, and fail on release 1.3's scrubber | figures-15 (bench 17 of 17), make unit, layout-14-1 |
| SPI access after `rst_n` | a frame whose first `spi_sck` edge comes 30 ns after `rst_n` rises is performed | recovery at the 161 SPI-side flops met by +24.06 ns at slow and +26.70 ns at fast, `spi_sck` tree counted, in `func` and `bist`; 644 findings with release 1.3's constraints | signoff-whole-13 (make spi-reset), layout-14-1 |
| Utilization at RTL freeze | 53% | 52.9% at the floorplan; in the final layout the cells and macros cover 54.9% of the core | route-regions, figures-15 (placement) |
| Lane regions | each lane's registers and 95% of its cell area in its region | every register inside; 99.2%, 99.5% and 99.0% of the cell area; regions at 57.6 to 60.6% density | figures-15 (`scripts/check_floorplan.tcl` on the final database) |
| Copy separation | same-bit registers of different copies at least 10 um apart | 11.34 um at least over 6,702 registers, spares included | signoff-whole-13, figures-15 (make copy-distance-final) |
| Copy trees | clock, scan enable and reset trees below each copy's root serve that copy alone, 10 um from the other copies | 96 roots and 3,319 tree cells, no shared net, closest 11.34 um | trees-1, figures-15 (make copy-trees-final) |
| Copy skew | one insertion delay for the copies | roots balanced to one mean insertion delay; spread over a bit's three copies 55.5 ps median, 214.4 ps worst at slow (22.8 and 94.4 ps at fast), in `func` and `shift`; hold at the copies' data and scan inputs +0.043 ns | balance-1, signoff-whole-13, figures-15 (fast corner, make copy-skew-final) |
| Spare cells | every cell within 100 um of a gate group, triples in the copies | 140 groups and 28 triples, none in use; farthest cell 97.33 um | spares-1, figures-15 (make spares-final) |
| Fixes at the pins | a directed run for each of X1 to X4 fails on release 1.2 and passes from release 1.3 on | X1 to X3 fail on 1.2 and pass on 1.3, 1.4 and 1.5, at RTL and on the final netlist; X4 not reproduced on 1.2 | bench-x, figures-15 (bench 17 of 17, gatesim 24 of 24) |
| Three copies kept as three | equal register counts | equal in every triplicated unit | make copy-count, signoff-whole-13 |
| One upset copy never reaches the pins | reset synchronizers and FIFO pointers | 0 of 14 upsets reach the pins; the same upsets in two copies do | upset-1, signoff-whole-13 (make upset) |
| Netlist equal to the RTL | proved | placed netlist (CI), routed netlist (sign-off equiv), handed-over final and scan-inserted netlists | make equiv-placed, signoff-whole-13, make equiv-handoff |
| Port budgets and exceptions | specification's limits | pass | signoff-whole-13 |
| Clock-domain crossings | every crossing listed with its scheme | 15 of 15 | figures-15 |
| No control output unknown after reset | four-state simulation | RTL and final netlist pass | signoff-whole-13, make reset-x |
| Memory BIST on the netlist | passes clean, fails a stuck bit | both, on the final netlist; a March C- run takes 2,571 cycles (19.33 us) | signoff-whole-13 |
| Scan | four chains balanced to one flop | 2,051, 2,050, 2,050, 2,050; shift simulation passes on the final netlist | signoff-whole-13 |
| Coverage | 90% of lines and branches | 99.79% of lines, 98.72% of branches | figures-15 |
| Mutants | 26 of 30 and 14 of 20 caught | 14 of 30 and 8 of 20 on release 1.4's RTL and testbench, which release 1.5 keeps (open, see Status) | mutants-3, retry-1, mutants-4, signoff-whole-12 |
| Power of the peak workload | measured at 7.519 ns | 76.98 mW at the typical corner (63.28 slow, 94.59 fast) | signoff-whole-13 |
| Static IR drop | at most 2% per rail at 1.25 x peak power | 0.586% VDD, 0.621% VSS | signoff-whole-13, make ir-em |
| Supply electromigration | under 70% of the LEF DC limits at 1.25 x | worst 0.497 of that bound (a Metal1 rail); vias 0.379 (a TopVia2 cut of a pad strap), pad connections 0.059 | signoff-whole-13, make ir-em |
| Current per core pad | about 12 mA (estimate) | 7.5 to 14.7 mA at the workload's power, 9.36 to 18.41 mA at 1.25 x | figures-15 (make ir-em) |
| Signal layers | Metal1 to Metal5 | none above Metal5 but the bond pads' pins | signoff-whole-13, make check-top-layer |
| LVS | clean | 24 of 24 items | signoff-whole-13 |
| DRC | clean | clean with the kit's extra rules, density rules included | signoff-whole-13 |
| Hand-off views against sign-off | within 10 ps | under 0.1 ps in every mode and corner | figures-15 (make handoff) |
| MISO load | 10 pF | 10.25 pF with the pad's own pin, beyond the 10 pF end of every tri-state pad table in the kit (open) | signoff-whole-13, figures-15 (make miso-pad) |

Against release 1.0 the routed wire is 16.0% longer (5,886,973 against
5,076,537 um): each lane's cells stand in a tall region over its column, the
shared logic across a band 1,085 um wide, and the SPI slave by its pads,
700 um from the host access logic (route-regions). The typical power is
3.05 mW (4.2%) higher, 3.03 mW of it in the clock: the copy trees, with 342
more clock buffers held in their copies' bands, and the spare flip-flops on
the clocks (signoff-whole-6, signoff-whole-8). Release 1.2 keeps the
placement of 1.1 up to the clock tree, and its ECO stage needed no setup
repair, so setup at slow is +0.170 ns against +0.076 ns in 1.1
(signoff-whole-8). Release 1.3 keeps every cell of 1.2 where it stands and
routes 666 nets again (signoff-whole-10). Release 1.4 is placed and routed
anew on the same floorplan: against release 1.3 the routed wire grows by
11,600 um (0.2%) to 5,948,573 um, the typical power by 1.42 mW to 77.09 mW,
the worst setup falls by 6 ps to +0.164 ns and the worst hold rises by 12 ps
to +0.059 ns (signoff-whole-12). Release 1.5 keeps that floorplan and RTL and
is placed and routed again with its new pad straps: against release 1.4
the routed wire grows by 4,697 um (0.08%) to 5,953,270 um, the typical power
falls by 0.11 mW to 76.98 mW, the worst setup stays at +0.164 ns and the
worst hold falls by 16 ps to +0.043 ns (signoff-whole-13).

Each run above has a record in `runs/`, and `runs/table.rst` lists them.
`runs/signoff.csv` holds the closing run's figures, written by the sign-off
command.

## Building

The project needs the sign-off command `signoff` (version 1.6d), the IHP
SG13G2 kit under `$PDK_ROOT`, the flow platform under `$FLOW_HOME` and the
tools named in `tools/README.rst`, which also says which tool runs each step.
Make `build/` a link to a scratch folder before the first run. A whole
sign-off run copies the project once for each planted fault, in parallel, into
the temporary folder: leave more than 40 GB free on its disk (run release-3
ran out of space there with about 36 GB free).

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: every check of the continuous integration, ending in a pass count |
| `make TARGET PART=blanes_corr24` | any target below for the four-lane part, in `build/blanes_corr24/`; the flow goes from the RTL (`make final`), and `make signoff` runs `signoff/blanes_corr24.toml` |
| `make synth` | the netlist and its cell counts in `build/synth/` |
| `make place report picture` | floorplan, scan flops, power grid and placement in `build/flow/`, with timing by mode |
| `make bench` | the sign-off command's lock, design and testbench checks |
| `make unit` | the unit benches in `tests/cases/` |
| `make vectors` | the testbench vectors from the reference model (`model/`) |
| `make base` | release 1.2's final layout rebuilt from its commit in `build/base/`, checked against its DEF and netlist checksums and its GDS layer by layer (at commit 97998a3 and before) |
| `make eco-patch` | the metal-only change of `eco/` on the base in `build/eco/`, its netlist proved equal to the RTL (`make eco-equiv`) and no new net joining two copies (`make cross-copy`) (at commit 97998a3 and before) |
| `make eco-route` | the changed nets routed again, timed on extracted wires, then seal ring and fill again to `build/eco/7_final.gds` (at commit 97998a3 and before) |
| `make final` | the final layout in `build/flow/`: the whole flow from the RTL through clock tree (with the copy tree balance), routing, the ECO on extracted wires (balance again, repair), seal ring and fill; `FINAL_FROM=eco` builds release 1.3's metal-only change on the base instead, at commit 97998a3 and before |
| `make eco-compare` | the final GDS against the base layer by layer: only Metal1 to Metal5 and Via1 to Via4 may differ, and the report lists the changed masks (at commit 97998a3 and before) |
| `make upset-eco` | the final netlist with the new gates of one copy forced and its spare flip-flop flipped, against a clean run, then two copies, which must reach the pins (at commit 97998a3 and before) |
| `make signoff` | the layout, the hand-off views, the whole sign-off run, then the project's checks of the final layout and `make handoff` |
| `make handoff` | the hand-off views and reports in `build/handoff/` (Blanes-CORR integration notes, section Hand-off views) |
| `make copy-distance` | the copy separation of the stitched database (`COPY_DISTANCE_DESIGN` names another) |
| `make copy-trees copy-skew` | the copies' trees of the stitched database, and the copy skew after the clock tree in `func` and `shift` |
| `make equiv-handoff` | the handed-over final and scan-inserted netlists proved equal to the RTL |
| `make check-floorplan spares` | floorplan, region (boxes, densities), capture register and scan rules, and the spare cells, of the placed database |
| `make registers sample-bus` | flip-flops by unit, and the sample bus's worst slack into every lane copy at placement |
| `make upset` | the upset bench and its two-copy variants that must fail |
| `make miso-pad` | the `spi_miso` pad's kit netlist simulated into 10.25 pF and the output budget with it |
| `make picture-die picture-copies` | the pictures of the die and of one lane's three copies; `make picture-eco` draws the metal-only change's cells and nets at commit 97998a3 and before |
| `make spi-reset` | the SPI side's release from `rst_n` timed as recovery at the first `spi_sck` edge that the interface allows, on the last whole sign-off run's layout and parasitics |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pinout, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `designs/` | the four-lane part's design file; the three-lane part's is `design.json`, and `part.mk` chooses between them |
| `eco/` | the metal-only change of release 1.3, one script a fault, with release 1.2's checksums and layer digest; outside the build and CI, it builds at commit 97998a3 and before |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | chip-level testbench and its generated vectors |
| `tests/cases/` | unit benches, netlist benches and the upset bench |
| `tests/faults/` | faults planted by the sign-off command's faults check to show each project check failing |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | one script per stage, floorplan to fill, lane regions, copy bands and trees, spare cells, extraction, hand-off views, pictures and flow checks |
| `scripts/` | project checks: copy count, copy distance, copy trees and skew, floorplan and region rules, spare cells, top layer, IR and EM, pinout, hand-off views, MISO pad |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `runs/` | run table and run records |
