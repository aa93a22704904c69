mutants-3: the proof's limit, and assertions for the survivors outside the copies
==================================================================================

The sign-off command (version 1.6d) ran its mutant check twice, once on the
RTL and testbench of commit 3f22251 (767 s) and once after the assertion
commits, at 6225397 (480 s). Both gave the same draw and the same verdict for
every mutant:

::

   OPEN  mutants      0 of 2 items passed, 480 s
         fail all: 46.667 % (at least 85), 14 of 30 caught (8 others proved equivalent)
         fail control: 40 % (at least 70), 8 of 20 caught (1 others proved equivalent)

Of the 28 survivors, 20 lie in one copy of triplicated logic and 8 outside
the copies. By the reading of the RTL below, seven of those eight differ from
the design only where no input sequence at the pins leads, and each now has
an RTL assertion that states the reason and holds in every run. This is a
reading, not a proof.
The eighth, mutant 104, needs errors in two adjacent dump words, which error
injection cannot set up. No survivor was caught, so the counts stand.

The proof's limit
-----------------

A survivor is replaced when the command proves that it changes no output.
For every survivor the run's folder holds the command lines of its two
analyses, each with a fixed CPU limit:

::

   mutants/proofs/proof0.log.cmd: prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif;
     strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   mutants/proofs/spread0.log.cmd: prlimit --cpu=29 --core=0 yosys-abc -c 'read_blif spread0.blif;
     strash; scleanup; &get; &lcorr; &scl; &put; pdr'

Of the keys that ``signoff help settings`` lists, only ``patience`` changes
time-outs (it 'multiplies every tool's time-out', ``signoff help``), and none
belongs to the mutant proof. A trial of the mutant check with
``patience = 4``, in a configuration outside the repository that includes
``signoff/blanes_corr.toml``, wrote the same limits into every proof it
started (13 ``dprove`` at ``--cpu=20``, 35 ``pdr`` at ``--cpu=29`` and 42
``dsat -C 1000`` at ``--cpu=20``) and was stopped after five minutes. No
setting lengthens the proof.

None of the 28 survivors' proofs reached a verdict. 27 of the 28 ``dprove``
logs are empty, without even the command-line header that every ABC run of
the check which ended by itself wrote, which is read here as the CPU limit
ending them before their output was written. The 28th, ``proof105.log``,
ends at its frame bound:

::

   No output failed in 7 frames.  Time =     0.04 sec
   Reached limit on the number of timeframes (8).

The ``pdr`` log is empty, or ends in a progress line with no verdict, for 26
survivors. For mutants 21 and 99 it ends with ``Output 0 of miter "spread"
was asserted in frame 6``, a trace of that second analysis, while their
``dprove`` logs are empty like the others.

Survivors in the copies
-----------------------

The voters mask each of these at every output by design. Their verdict lines
in ``mutants/mutants.csv``, with the state of each proof log:

::

   0,all,survived,,"rtl/lane_accumulators.sv:39: bit 2 of the value after 'if (load[k]) begin' inverted, in the logic of lane_slice[0].u_lane.copy[0].core.accumulators.next (Yosys's $mux, pin Y, bit 2 of 20)"
     proof0.log empty; spread0.log: 26 : ... 2 4 4 5 4 4 5 10 2 6 4 12 5 7 5 9 4 2 4 26 28 122 2018 1880    17   121     22.77 sec
   1,all,survived,,"rtl/lane.sv:146: lane_slice[1].u_lane.copies[1201] inverted in 'copies[k].sequencer.init_count == 7'd65', in the logic of lane_slice[1].u_lane.event_voter.b (Yosys's $eq, pin A, bit 4 of 7)"
     proof1.log empty; spread1.log empty
   3,all,survived,,"rtl/lane_port.sv:43: lane_slice[1].u_lane.copy[2].core.dump_port.held stuck at 0 in '!held', in the logic of lane_slice[1].u_lane.copy[2].core.dump_port.lane_grant"
     proof3.log empty; spread3.log empty
   6,all,survived,,rtl/reg_file_copy.sv:181: u_control.u_reg_file.g_copy[0].u_copy.level_phase stuck at 0
     proof6.log empty; spread6.log empty
   11,all,survived,,"rtl/vote3.sv:10: bit 333 of 'a & b' stuck at 1, in the logic of lane_slice[2].u_lane.copy[0].core.voter.y (Yosys's $and, pin Y, bit 333 of 602)"
     proof11.log empty; spread11.log empty
   14,all,survived,,"rtl/hsiao64_dec.sv:18: bit 1 of the value after 'recomputed = recomputed ^ HSIAO64[i];' stuck at 1, in the logic of lane_slice[0].u_lane.copy[0].core.state_decoder.recomputed (Yosys's $mux, pin Y, bit 1 of 3)"
     proof14.log empty; spread14.log empty
   15,all,survived,,"rtl/block_sequencer_copy.sv:70: '!bist_mode' stuck at 1 in '!active && pending && init_done && !bist_mode', in the logic of u_block_sequencer.copy[2].u_copy.start"
     proof15.log empty; spread15.log empty
   20,all,survived,,"rtl/l5_code_gen.sv:21: lane_slice[2].u_lane.copy[1].core.code.l5_generator.xb_next[9] stuck at 1 (Yosys's $mux, pin Y, bit 9 of 13)"
     proof20.log empty; spread20.log: 16 : 0 14 89 125 12 85 25 126 115 36 26 27 44 49 96 39    2057   148   155     20.81 sec
   21,all,survived,,rtl/sync_bit.sv:13: u_sample_fifo.crossing[1].bits[0].u_write_pointer_sync.stage1 inverted
     proof21.log empty; spread21.log: Output 0 of miter "spread" was asserted in frame 6.  Time =     0.68 sec
   22,all,survived,,"rtl/code_nco.sv:45: lane_slice[0].u_lane.copy[1].core.code.chip_step[12] stuck at 0 (Yosys's $mux, pin Y, bit 12 of 14)"
     proof22.log empty; spread22.log empty
   23,all,survived,,"rtl/hsiao64_enc.sv:14: bit 1 of the value after 'check = check ^ HSIAO64[i];' inverted, in the logic of u_control.u_scrubber.g_copy[0].u_encoder.check (Yosys's $mux, pin Y, bit 1 of 3)"
     proof23.log empty; spread23.log: 20 : ... 4 24 65 120 212 371 508 508 519 656 755 686 354 242 191 35   1262    99     23.88 sec
   25,all,survived,,"rtl/sample_fifo.sv:69: u_sample_fifo.write_copy[1].u_synced_vote.y[3] stuck at 0 in '~read_gray_voted[3:2]', in the logic of u_sample_fifo.write_copy[1].full (Yosys's $not, pin A, bit 1 of 2)"
     proof25.log empty; spread25.log: 17 : ... 6 8 34 93 455 393 148 263 256 154 176 262 237 242 449 1531    622   337     23.18 sec
   29,all,survived,,rtl/clock_gate.sv:8: lane_slice[0].u_lane.copy[0].core.gate.test_enable stuck at 1 at pin SCE of lane_slice[1].u_lane.copy[2].core.gate.u_cell
     proof29.log empty; spread29.log empty
   37,all,survived,,"rtl/lane_accumulators.sv:39: bit 14 of the value after 'if (load[k]) begin' stuck at 1, in the logic of lane_slice[1].u_lane.copy[1].core.accumulators.next (Yosys's $mux, pin Y, bit 14 of 20)"
     proof37.log empty; spread37.log: 32 : ... 21 4 4 4 7 3 10 6 4 2 4 40 37 53 76 224 159 77 196 585 704     22   222     41.86 sec
   96,control,survived,,"rtl/block_writer.sv:127: u_block_writer.copy[1].last stuck at 1 in 'last || discard_voted', in the logic of u_block_writer.copy[1].fill_q"
     proof96.log empty; spread96.log empty
   99,control,survived,,rtl/sample_fifo.sv:116: u_sample_fifo.read_empty[2] stuck at 1
     proof99.log empty; spread99.log: Output 0 of miter "spread" was asserted in frame 6.  Time =     3.27 sec
   102,control,survived,,"rtl/block_sequencer_copy.sv:72: 'pass == 3'(SLOTS - 1)' stuck at 0 in 'pass_end && (pass == 3'(SLOTS - 1))', in the logic of u_block_sequencer.copy[0].u_copy.block_end"
     proof102.log empty; spread102.log empty
   103,control,survived,,"rtl/vote3.sv:10: u_block_writer.copy[0].u_fill_vote.a inverted in 'a & c', in the logic of u_block_writer.copy[1].u_fill_vote.y"
     proof103.log empty; spread103.log empty
   105,control,survived,,"rtl/vote3.sv:10: u_block_writer.copy[0].u_discard_vote.c stuck at 1 in 'a & c', in the logic of u_block_writer.copy[1].u_discard_vote.y"
     proof105.log: Reached limit on the number of timeframes (8).; spread105.log empty
   108,control,survived,,"rtl/block_writer.sv:133: 'last && other_busy' stuck at 0, in the logic of u_block_writer.copy[2].discard_q"
     proof108.log empty; spread108.log empty

The unit bench ``tests/cases/vote_add`` and ``make upset`` upset one copy and
check the repair at the pins in their place.

Survivors outside the copies
----------------------------

In both runs each of these passed all ten testbench runs on the mutated
design, and its proof stopped at the limit as above (an empty
``proofN.log`` for each). The reading of the RTL gives the condition under
which the mutant differs from the design. For seven of them no input
sequence at the pins meets that condition, and an assertion in the RTL, with
no change to the logic, now states it:

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Mutant
     - Change
     - Assertion (commit)
     - Caught
   * - 9
     - scrubber ``state[0]`` stuck at 0 in the ``NEXT`` match, in the logic
       of ``word``: differs only in state code 7
     - ``scrubber.state_named``: state code 7 is never entered (6381619)
     - no, unreachable
   * - 97
     - scrubber ``DECIDE`` match inverted, in the logic of ``event_macro``:
       loads in every state but ``DECIDE``
     - ``scrubber.event_macro_held``: with ``corrected`` or
       ``uncorrectable`` high, the only cycles the log reads it,
       ``event_macro`` equals ``macro_dump`` (2439511)
     - no, unreachable
   * - 92, 107, 110
     - host access ``DECODE`` code or match, in the logic of ``channel`` and
       ``memory_we``: load the held command in other states
     - ``host_access.command_held``: the command is stable in every state
       but ``IDLE`` (043fd7e)
     - no, unreachable
   * - 30
     - sample buffer ``!write_hit`` stuck at 1 in ``ren_q``: differs only
       when the writer and the lanes meet on one half
     - ``sample_buffer.port[b].halves_apart``: a write and a read never meet
       on one macro (2f151e9)
     - no, unreachable
   * - 95
     - sample buffer ``read_buffer == 0`` stuck at 1 for ``sample_ram0``:
       reads macro 0 beside every read of buffer 1
     - ``sample_buffer.capture_requested``: a capture register is taken only
       three cycles after a read of its buffer, so the extra reads never
       reach the samples (83cdfb6)
     - no, unreachable
   * - 104
     - scrubber ``WRITE`` grant arm never taken, in the logic of
       ``dump_req``: the dump request stays up for two cycles after a dump
       write-back
     - none; no test, see below
     - no

Commit 6225397 holds all five assertions off while the core reset is not a
known 1. A four-state start leaves the synchronized reset unknown for the
first edges, and ``state_named`` and ``halves_apart`` failed on unknown state
at 3.76 ns in ``make upset`` before it.

Each assertion was seen to fail once on a bad copy of the RTL, built in
Verilator outside the repository with the sign-off command's flags:
``state_named`` when ``NEXT`` goes to code 7 (run reset_core, 778 ns),
``event_macro_held`` when ``event_macro`` takes ``!macro_dump`` (spi_corner,
1,091,118 ns), ``halves_apart`` when the writer fills the half being read
(workload, 297,946 ns), ``capture_requested`` when ``fresh_buffer`` takes the
other macro (workload, 297,969 ns) and ``command_held`` when host access
leaves ``IDLE`` without a request (reset_core, 12,352 ns).

They hold in every run: the sign-off bench check, whose Verilator evaluates
them, passed its ten runs (below), the upset bench of ``make upset`` passed
(the unit benches of ``make unit`` hold none of these modules), the RTL part
of ``make reset-x`` passed (124,260 passed, 0 failed), and the ten bench runs
in the simulator from ``tb/files.f``, four-state, ended in BENCH PASS with no
failed assertion.

Mutant 104
----------

After the scrubber's write-back grant of dump word ``W`` the mutant keeps
the dump request up through ``NEXT`` and ``IDLE``. The port grants it once,
as a read of ``W + 1`` that the scrubber ignores, and the real read of
``W + 1`` comes a cycle later than in the design. The order against other
requesters changes only if a lane dump write or an SPI read of that macro
first requests exactly four cycles after the write-back grant. The design's
scrubber then holds the port and reads ``W + 1`` first, and the mutant lets
the other requester go first. The pins show the difference only if
``W + 1`` holds an error when one of them reads it: an old error, which the
design's scrubber reports and the mutant's does not, or an injected error in
the word the lane writes, which the mutant's scrubber finds a sweep earlier.
``W`` held a single error too, or there was no write-back, so the mutant
needs errors in two adjacent dump words.

Neither two injections nor an injection and a scrubber pass set that up. A
kind 3 injection flips the next dump write of the lane (Blanes-CORR
interface, section Error injection), and a dump write goes ahead of the SPI
and of a waiting scrubber (Blanes-CORR specification, section Swap window
and arbitration), so its early, prompt and late words are granted in
successive cycles. An injection armed by an SPI write lands on the early
word, at ``bank * 32 + slot * 3``, unless the INJECT write falls between two
grants of one dump, and two injections leave errors three addresses apart.
The scrubber's writes are never targets and remove errors, so a scrubber
pass adds none. The RTL also pauses a dump during the six write-back cycles
of a pass. An INJECT write landing in such a pause could put a second error
next to the first, and the scrubber's write-back of the first word would
then have to fall exactly four cycles before a lane or SPI request for the
second. No test was built for that alignment of single cycles, and 104 stays
a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (3f22251)
     - After (6225397)
   * - mutants, all
     - 14 of 30 caught, 8 proved equivalent
     - 14 of 30 caught, 8 proved equivalent
   * - mutants, control
     - 8 of 20 caught, 1 proved equivalent
     - 8 of 20 caught, 1 proved equivalent
   * - survivors outside the copies with a stated reason
     - 0 of 8 (reading only)
     - 7 of 8 asserted, holding in every run
   * - sign-off bench (10 runs)
     - pass (signoff-whole-2)
     - pass, 34 s, ``bench_pass_cycles`` 542
   * - coverage
     - met (signoff-whole-2)
     - 99.79% of lines, 98.701% of branches
   * - ``make unit upset``
     - pass (upset-1)
     - pass (72,043 and 252,459 unit checks, 0 of 14 upsets at the pins,
       both two-copy variants fail and are named)
   * - synthesis
     - 68,437 cells (route-l3-2)
     - 68,437 cells, 8,198 registers

The bars are not met. The item stays open in ``signoff/pending`` as a 'tool:'
row. Not done: no test reaches mutant 104, and the chip-level bench is not
run in the simulator by any make target (its ten runs were started by hand
for this record).
