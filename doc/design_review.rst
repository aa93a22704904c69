=========================
Blanes-CORR design review
=========================

The plan was reviewed twice, each time by working concrete cases through it
and recomputing its budgets, the copy separation method once more before its
first run, the release 1.1 layout method (lane regions, per-copy trees
and spare cells) twice, and the balance of the copies' clock trees once.
Rows R1 to R8 come from the first review, rows S1 to S6 from the second,
rows T1 to T6 from the review of copy separation, rows U1 to U5 from the
review of the release 1.1 plan, rows V1 to V6 from the review of its method
as written, before the first recorded run, and rows W1 to W7 from the review
of the balance as first written.
For release 1.3, rows X1 to X4 come from a functional review of release 1.2,
which traced the host's common operations and the cases where two requests
meet, and rows Y1 to Y5 from the review of the metal-only ECO that carries
their fixes.
Rows Z1 to Z4 come from the review of the plan for the four-lane part, which
recomputed its outline, columns, pad pitch, pad currents and regions.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it.
The testbench runs, unit benches and scripts are described in the
Blanes-CORR specification, section Verification, and their results are in the
README's table of targets and results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After power-up the macros hold random words, about half of them with
       an even syndrome. The scrubber's first sweep of the unused words raises
       ``err_uncorr``, and a new channel starts from random state.
     - high
     - After each ``rst_n`` release the zero word is written to all state
       and dump words, with the lanes, scrubber and SPI held until it ends.
       A restart clears the lane-owned words at the channel's next swap.
     - ``random_start``, which checks that no flag rises without injection
       and the first dump of a new channel against the model, and the
       sign-off ``gatesim`` check from random starts
   * - R2
     - The scrubber takes a lane's idle state port one cycle before a swap
       and holds it for its read, check and write-back. The state word then
       reaches the copies after 9 cycles and the lane falls out of step with
       the common sample stream.
     - high
     - The state port is closed to the scrubber and the SPI from five cycles
       before each swap until the swap's last read request, so the swap never
       waits. A scrub is granted only at ``c`` = 9 to 523 of a pass, so it
       never holds the port when the window closes, and the swap also goes
       ahead of a holding scrubber. Every copy holds a state word 3 cycles
       after its request.
     - ``tests/cases/state_latency`` (972 loads, all at 3 cycles, and
       directed scrubs at ``c`` = 523, 524 and 530 and before the first
       pass), and ``workload`` with the scrubber running
   * - R3
     - With ``spi_cs_n`` as a domain reset, a host raising it 25 ns after a
       write clears the held word and flips the toggle back, so a zero word
       is written as well. The next read can return stale data, and the
       first frame after ``rst_n`` loses two bits.
     - high
     - ``spi_cs_n`` resets only the bit counter, shift register and MISO
       enable. The held frame, toggles and synchronizers are reset by
       ``rst_n`` alone, and the SPI side has no release synchronizer.
     - ``spi_corner``, ``reset_spi``, ``reset_core`` and the sign-off
       ``crossings`` check
   * - R4
     - A sample reset in the sample domain alone clears the write pointer
       while the read pointer stands at 5. The core pops 11 stale words and
       the writer splices new samples into the old block, which is marked
       ready without a flag.
     - high
     - The reset is a sequence across both domains. The core holds the FIFO
       read side and restarts the writer at word 0 of the half being filled,
       and the lanes resume at the next whole block.
     - ``reset_sample``
   * - R5
     - The rotated 64x64 macros' Metal4 supply stripes run east to west,
       parallel to the Metal5 straps, which cross none of them.
     - high
     - Vertical TopMetal1 straps over the rotated macros reach the stripes
       through stacked vias. The first floorplan shows this and the signal
       pin access before placement.
     - ``scripts/check_floorplan.tcl``, and the sign-off ``macros``,
       ``grid`` and ``ir`` checks
   * - R6
     - MISO launched on the falling edge leaves 1.0 ns (25 - 22.5 - 1.5) for
       the pads, tree and clock-to-output, while the tri-state pad alone
       takes 4.35 to 4.64 ns into 10 pF.
     - medium
     - MISO is launched on the rising edge, a full period before the host
       samples it, which leaves 26 ns.
     - sign-off ``slack`` check on ``spi_miso`` in ``func`` and ``bist`` at
       both corners, and ``spi_corner``
   * - R7
     - An upset in the voted address puts a valid word for address 30 into
       address 31. Both words decode clean and the channel state is silently
       wrong.
     - medium
     - Each state and dump word carries its own address as a tag, checked
       on each read. A write lost at its intended address stays undetected,
       as the specification states.
     - ``inject`` with the address flip (kind 4)
   * - R8
     - The cell limit of 66,000 is twice the planned 33,000, so the size
       check passes far above plan.
     - medium
     - No change. The limit is a ceiling, since synthesis settings alone move
       the count by half. ``LANES`` is set at first synthesis to come nearest
       33,000 cells. The first synthesis gave 65,676 logic cells without
       buffers and ties at ``LANES`` = 3, 84,073 at 4 and 103,305 at 5, so
       ``LANES`` is 3 (18 channels). The planned 24 channels are not reached
       at the planned size. ``LANES`` = 4 stays a parameter setting for a
       larger die, within the ceiling of 99,000 cells.
     - run ``synth-lanes``, and the sign-off ``size`` check
   * - S1
     - An upset in the single core reset synchronizer resets all copies and
       reinitializes all memories, so all channels are lost. An upset in the
       scrubber's corrected word before encoding writes a valid codeword with
       wrong data.
     - high
     - There are three core reset synchronizers, one per copy index, so an
       upset resets one copy, which the vote repairs. Registers built once
       take the majority of the three resets, since the first version of
       ``make upset`` showed that an upset in copy 0's synchronizer reset
       them alone and corrupted dumps with no flag. The scrubber's word is
       held in three copies with three encoders and a vote.
     - ``scripts/copy_count.py``, and ``make upset``
       (``tests/cases/upset``), which flips each stage of every core
       reset synchronizer copy in mid-traffic and compares the dumps and
       flags at the pins with an unupset chip.
   * - S2
     - An upset FIFO write pointer makes the core read a stale entry and
       every later sample two positions late. No overrun is flagged and every
       L5 channel loses its prompt correlation with both flags low.
     - high
     - Both pointers and the pair select are triplicated with voted feedback.
       Three Gray pointers cross each way through separate synchronizers and
       are voted after them.
     - ``scripts/copy_count.py``, ``reset_sample``, the sign-off
       ``crossings`` check, and ``make upset``, which flips one bit of one
       copy of each Gray and binary pointer and of each pointer
       synchronizer stage, with the FIFO empty, and compares the pins with an
       unupset chip.
   * - S3
     - Placement pulls the three copies of a bit together, so one ion can
       upset two of them and the voters write the wrong value into the
       third.
     - high
     - The outlines of same-bit registers of different copies are at least
       10 um apart, an assumed separation while the process has no heavy-ion
       data. Placement keeps each copy's registers in row bands of its own
       with three rows (11.34 um) between bands of different copies.
     - ``make copy-distance`` on the placed database in CI and on the final
       layout in ``make signoff`` (run ``route-bands``)
   * - S4
     - A held control bit behind a closed clock gate keeps an upset in one
       copy until a second upset in another copy makes the majority wrong.
     - medium
     - Control registers are never clock-gated. Each lane copy's gate opens
       at every swap, so voted feedback rewrites an upset copy within a
       block. While no block arrives (for example while ``SAMPLE_RESET`` is
       held) the lane gates stay shut, and two upsets can outvote the third
       copy of a held lane register. This is harmless, because every gated
       lane register is reloaded from the state macro at each swap before it
       is used.
     - ``tests/cases/vote_add``, with two upsets in different copies
       separated in time, and two held upsets outvoting one copy while the
       lane is idle
   * - S5
     - After an uncorrectable state word the lane runs the block from the bad
       state and writes it back as valid codewords, so the bad channel is
       invisible once the host clears the flag.
     - medium
     - An uncorrectable swap-in read suspends the channel and sets
       ``CH_ERR``, and write-back and dumps stop until a ``SETUP`` write
       restarts it.
     - ``suspend``
   * - S6
     - In scan capture one pad clocks all three trees, so the FIFO and SPI
       crossings become synchronous paths that no mode times, and good parts
       can fail their patterns.
     - medium
     - The ``shift`` mode times shift and capture with ``test_mode`` = 1 and
       ``scan_en`` free, so the crossings are timed in capture at both
       corners.
     - sign-off ``slack`` check in ``shift`` at both corners
   * - T1
     - The scrubber's corrected word is built three times
       (``corrected_data[2:0][56:0]``) above any copy level, so the copy list
       missed it. In the trial route 99 of its 171 same-bit pairs were under
       10 um and the check still passed.
     - high
     - The word joins the list of copies as a packed array with a slice of
       57 bits, so placement bands it and the check measures it (6,615
       registers).
     - ``make copy-distance``, which now fails the trial route on those 99
       pairs (run ``route-bands``)
   * - T2
     - The scan enable tree clustered its leaves by location, so 796 of the
       trial's leaf nets reached two or three copies of one bit. A transient
       on such a leaf in the functional mode loads two copies' scan inputs.
     - medium
     - The leaf level of the scan enable tree clusters each copy's pins
       apart. From release 1.1 the whole tree below each copy's root serves
       that copy alone (row U2).
     - ``make copy-distance``, which fails on any scan enable net that
       reaches two copies (933 in the trial), and ``make copy-trees``
   * - T3
     - Registers of the copies that have no clock gate of their own share
       clock leaf buffers (251 leaf nets clock two or three copies of 489
       bits), so an extra edge from one strike on a leaf reaches two copies.
     - low
     - None in release 1.0. From release 1.1 every copy register that its own
       gate does not clock hangs from a root buffer of its copy (row V2).
     - ``make copy-trees-final``
   * - T4
     - The last cell before one copy's register can stand next to another
       copy's register of the same bit (703 abutting in the trial), so one
       strike can upset the one and disturb the other's input.
     - medium
     - None. The rule holds register outlines, as the plan states, and the
       transient must also fall in the capture window. Listed under what is
       not covered in the specification.
     - not covered
   * - T5
     - The band and distance checks counted no copies, so a bit with two of
       its three copies passed, and a copy index above 2 was accepted.
     - low
     - Both checks require every bit once in each of copies 0, 1 and 2 and
       reject any other index.
     - ``make copy-distance`` and the band check of every flow stage
   * - T6
     - No check read the final layout for copy separation.
     - low
     - ``make signoff`` runs the copy distance check on the final database.
     - ``make copy-distance-final``
   * - U1
     - Lane regions from the core's south edge up to the sample buffer's halo
       leave 47,700 um2 for the shared logic, which needs about 377,000 um2.
       The SPI logic and the ``scan_en`` roots fall inside lane regions, and
       the ``spi_miso`` enable inverter, which decides the worst setup path,
       would be legalized about 2 mm from its pad.
     - high
     - The regions are sized by area. The lanes end at y = 1,270 um, the
       shared logic takes the band under the sample buffer and a strip by the
       sample pads, the SPI slave the strip by the SPI pads, and lane 2 the
       space beside the keep-out. The enable inverter stays between its pads,
       and its nets are kept from repair.
     - ``make check-floorplan`` (each region's density, each lane's
       containment), run ``route-regions`` (``spi_miso`` path)
   * - U2
     - The three per-copy ``scan_en`` roots sit on one net and the placer
       abuts them. One strike across two roots pulses the scan enable of two
       copies at a clock edge, about 2,200 registers of each load their chain
       neighbour, and the voters write that into the third copy.
     - medium
     - Every buffer of a per-copy clock, scan enable or reset tree, roots
       included, is a cell of its copy, placed in its copy's band and held
       there.
     - ``make copy-trees`` (CI) and ``make copy-trees-final``, seen failing
       on the faults ``tree_roots_abutting`` and ``tree_joined_copies``
   * - U3
     - Spare plain flops break the flow's rule that every flop is a scan flop,
       and spare scan flops would be chained by stitching, so that a later
       change that uses one breaks a chain.
     - medium
     - Spare flip-flops are scan flops with their test pins tied, named as
       spares, which stitching, the floorplan check and the scan report skip.
     - ``make check-floorplan``, the stitching stage's count check and
       ``make scan-shift-final``, whose report lists the spares apart
   * - U4
     - A metal-only fix to a lane register needs three flops, one in each
       copy's band on its own copy's clock, and spares without a copy in
       their names escape the copy checks.
     - medium
     - Spare flip-flops come in triples, one member in each copy's band,
       clocked from its own copy's tree and named under its copy.
     - ``make spares``, and the copy distance and copy trees checks, which
       measure the spare triples
   * - U5
     - 1.5% of the cell area gives about 87 groups at a 181 um pitch, which
       leaves a cell 128 um from a group.
     - low
     - About 3% of the cell area: 140 gate groups on 13 x 13 tiles of
       134.4 um and 28 flop triples, 37,290 um2 in all.
     - ``make spares``, which measures every cell and row site, seen failing
       on the fault ``spare_group_removed``
   * - V1
     - The reset trees were outside the per-copy trees. In the 1.0 layout
       ``load_slew8282`` (copy 0's reset) abuts ``load_slew8629`` (copy 1's),
       and both reset lane 1's ``dump_port.q[15]``. 130 pairs of reset buffers
       of different copies stood closer than 10 um. One strike on such a pair
       clears two copies of a bit and the vote writes the reset value into
       the third.
     - high
     - The reset trees are copy trees. Each copy's root is the bypass mux of
       its core reset synchronizer, and every buffer below it is held in the
       copy's band.
     - ``make copy-trees``, which walks ``rst_n`` from its pad, seen failing
       on the fault ``reset_tree_joined``
   * - V2
     - Each lane copy's gate leaves 357 registers a lane on the free clock
       (sequencer and port registers). In the 1.0 clock tree 265 lane bits
       had two or three copies on one leaf net, for example
       ``dump_port.q[0]`` of all three copies of lane 0 on one leaf, and
       these leaves were below no copy root.
     - high
     - Every copy register that its own gate does not clock hangs from a root
       buffer of its copy, one for each unit, clock and place.
     - ``make copy-trees-final``, which fails on a copy register's pin on the
       shared part
   * - V3
     - The band step took the first row with any free site, not the nearest
       site. Twelve sample buffer capture registers moved 379 to 948 um along
       a row, 14 got a buffer before them, and the stages of
       ``u_bist_mode_sync`` stood 1,595 um apart.
     - medium
     - The search goes outwards until no nearer site can remain. Capture
       registers are placed first, from their macro's pin, and each
       synchronizer's second stage beside its first.
     - ``make check-floorplan``: capture registers within 50 um of their pin
       with nothing between, synchronizer stages within 20 um, seen failing
       on the fault ``capture_register_far``
   * - V4
     - Repair added 132 buffers below the 1.0 scan enable leaves, each
       serving one copy, 29 of them outside their copy's band and 19 within
       10 um of another copy's register. A name does not tell them apart.
     - medium
     - After every repair, the cells below each root are found by walking the
       tree, moved into their copy's band and held, and the nets below the
       roots are kept from later repair.
     - the band check of every flow stage and ``make copy-trees``, which
       walk the trees rather than read names
   * - V5
     - Spare flip-flops only on the lanes' gated clocks cannot serve the
       2,259 copy registers that no gate clocks (1,188 in the shared region,
       1,071 in the lanes), and a gated spare would break the rule that
       control registers are never gated.
     - medium
     - Two more triples a lane on the lane copies' free clock and four under
       the register file copies.
     - ``make spares``, which fails on a member below another copy's root
   * - V6
     - A regular 141 um grid loses its points in macro halos, the keep-out
       and the pad channels, and then leaves a cell 126.6 um from its
       nearest group.
     - low
     - Each of 13 x 13 tiles that holds free sites takes a group at the free
       site nearest its centre, and the reach is measured rather than
       assumed.
     - ``make spares``, at every placed cell and row site
   * - W1
     - The balance evens each root's mean arrival, not each bit. The spread
       inside one root's tree stays as the tree builder left it, up to
       about 125 ps at slow on estimated wires, and no check holds the
       spread over a bit's three copies to a figure.
     - medium
     - None in the flow: a tree rebuilt for each root would be needed. The
       spread is measured in ``func`` and ``shift`` at both corners on
       sign-off's parasitics, and sign-off times every path between copies
       with it. Listed as a known limit.
     - ``make copy-skew-final``, runs balance-1 and signoff-whole-7
   * - W2
     - A root can only be slowed, in steps of one kit size, and a root that
       no step brings nearer stays early without a failure.
     - low
     - Every root left early is written to the stage's log with its gap at
       both corners. One root of a single register (lane 1's
       ``core_clk_copy0.root_2``) stays 85 ps early at slow.
     - the ``balance:`` lines of the clock tree and ECO logs, run balance-1
   * - W3
     - The first method balanced only roots of ``core_clk``, for a reason
       that does not hold: a sample clock root takes ``core_clk`` in shift
       mode through the mux above all three roots, so the copies'
       differences are kept.
     - low
     - Every group of three roots is balanced, and a group of fewer is
       written to the log.
     - run balance-1
   * - W4
     - A narrower head cell can break the clock slew limit, and the copy
       trees are kept from repair.
     - medium
     - A size is refused where the slow corner's slew would pass 150 ps at
       the root's registers or 300 ps inside the tree.
     - sign-off ``clocks`` and ``electrical`` in signoff-whole-7
   * - W5
     - The balance ran on estimated wires before routing, which moved the
       arrivals again (168 ps worst at the clock tree stage, 190 ps on
       sign-off's parasitics).
     - medium
     - The ECO stage balances again on the extracted wires of the routed
       layout, before its repair.
     - run balance-1
   * - W6
     - Only the slow corner started a balance, while hold is signed off at
       the fast one.
     - medium
     - A root is slowed when it is 20 ps early at slow or 10 ps at fast, and
       a size is judged by the larger of the slow gap and 2.5 times the fast
       gap, and refused where it would carry the root past the group's
       latest.
     - run balance-1
   * - W7
     - The specification said the copies' trees are built to one insertion
       delay, with no figure, and the hold margin at the copies' inputs left
       out their scan data pins, where the chip's worst hold lies.
     - low
     - The specification states the balance and its limit, and the copy skew
       script takes the scan data pins.
     - ``make copy-skew-final``
   * - X1
     - ``INJECT`` armed for lane 0 is applied in cycle ``X`` and its done
       pulse clears the register at the end of ``X + 1``. A write in ``X`` is
       cleared by that pulse, so nothing is injected. A write in ``X + 1``
       wins, but the lane's busy flag falls only when ``INJECT`` clears, so
       the new injection is never applied and ``INJECT`` holds it for good.
     - medium
     - Each register file copy keeps a flag of a write to ``INJECT`` in the
       previous cycle and ignores the done pulse while it is set. The lanes'
       and the block writer's busy flags last one cycle, so a write in ``X``
       or ``X + 1`` is applied at the unit's next target.
     - ``x1_inject``, which writes ``INJECT`` in each cycle from ``X - 3`` to
       ``X + 4`` and checks that each injection is applied once (seen failing
       on the release 1.2 RTL and passing on release 1.3's RTL in run bench-x,
       and on its final netlist in run signoff-whole-10's gatesim), and the
       model's self-test of the injection path (``make
       model-check``, which fails with the release 1.2 rule put back)
   * - X2
     - With the lanes idle, a ``SETUP`` write of a slot-0 channel granted one
       or two cycles before the block's first pass is read by that pass, but
       sets restart-pending three cycles after its grant, after the lane
       sampled it at the pass start. The channel runs a block with the new
       setup over its old phases, code state and epoch count, and restarts a
       block later.
     - high
     - The lane samples and clears restart-pending in cycle 2 of the pass,
       when every write that the swap's read finds has set it. The sample
       decodes each copy's own pass count, since the base layers hold no
       voted count, and an upset in it misleads one copy for one cycle,
       which the vote masks.
     - ``x2_setup``, which grants ``SETUP`` in each cycle from ``S - 5`` to
       ``S + 2`` of the first pass start ``S`` and checks the restart at the
       pins (seen failing on the release 1.2 RTL and passing on release 1.3's
       RTL in run bench-x, and on its final netlist in signoff-whole-10's
       gatesim), and the model's self-test of the restart sample
       against the swap's read of word 0 (``make model-check``)
   * - X3
     - Kind 4 with address bit 2 on slot 0 flips the first write-back word,
       so word 3 goes to address 7, and four cycles later the same
       write-back writes word 7 there as a good codeword. Nothing is
       reported, ``INJECT`` clears itself and the channel runs on from a
       stale carrier phase. Six of the 36 slot and bit pairs behave so.
     - medium
     - The flip takes the last write-back word (word 8, cycle 541), which no
       later word of the write-back follows. Word 8 at its own address keeps
       the previous write-back, a lost write as the specification lists.
     - ``x3_address_flip``, kind 4 over every slot and address bit with the
       uncorrectable report checked each time (6 of 36 failing on the
       release 1.2 RTL, 36 of 36 passing on release 1.3's RTL in run
       bench-x and on its final netlist in signoff-whole-10's gatesim), and the
       model's self-test of each flipped address against the write-back
       (``make model-check``, which finds the same six pairs with the first
       word)
   * - X4
     - A state word with a wrong tag and one flipped bit, read by the lane's
       swap, sets both ``STATE_CORR`` and ``STATE_UNCORR``, because the lane
       does not mask its corrected flag with the tag check, while the SPI and
       scrubber reads do.
     - low
     - Not reproduced, so the RTL is left as in release 1.2 and the
       interface document states the outcome with its reason (section
       Registers, ERR): the swap read sets both flags, and the host treats
       them as one event.
     - No pin sequence makes such a word: kind 4 leaves the codeword
       unchanged and kind 2 flips a word written at its own address (run
       bench-x), so ``x4_corr_uncorr`` checks the flags of a wrong tag
       alone, and passes on release 1.2. The stated outcome is in the
       model's self-test (``make model-check``).
   * - Y1
     - The GDS is written twice (stream-out and fill) with the write date in
       its headers, so the rebuilt base's GDS checksum never matches the
       manifest's although the layout repeats. Either the ECO stops at its
       first step or nothing ties the base to release 1.2.
     - medium
     - The base is identified by the DEF and netlist checksums of
       signoff-whole-8's manifest, and its GDS is compared with release
       1.2's layer by layer, with no difference allowed.
     - ``make base``, its checksums and its GDS comparison, run twice with
       the same result (run base-1), and again in the closing run of
       release 1.3 (signoff-whole-10)
   * - Y2
     - The three copies of a register have one next-state function, so a
       patch that drives one copy's flop from another copy's gate, or a name
       query that puts one new net on pins of two copies, passes
       equivalence, the bench and the copy count, distance and tree checks.
       One gate then upsets two copies.
     - high
     - Each copy's part of a fix uses cells and nets of its own. A project
       check traces every new or rewired net to the registers that it reads
       and feeds, and fails where it joins two copies other than at a
       voter's inputs. The upset bench flips each flop put to use and forces
       each new gate's output in one copy.
     - the cross-copy check, with its fault of one gate shared by two
       copies (run cross-copy-1, and on the patch of release 1.3 in
       eco-patch-1 and signoff-whole-10), and the upset bench on the final
       netlist, each copy's new gates forced and its flip-flop flipped, with
       its fault of a gate shared by two copies (runs upset-eco-1 and
       signoff-whole-10)
   * - Y3
     - A spare flip-flop put to use keeps ``RESET_B`` on its tie while the RTL
       register takes the core reset, so sign-off's equivalence fails. The
       chain file and the scan-inserted netlist come from stitching, which
       the ECO does not touch, so the final scan shift expects the old
       chains, the scan report finds a listed spare in a chain, and the
       handed-over scan netlist lacks the fix.
     - medium
     - The patch moves each used spare's reset pin to its copy's reset tree
       and joins the flop to a chain, balanced to one flop. The ECO writes
       its own chain file, spare list with the used spares marked, and
       scan-inserted netlist.
     - scan shift and the scan report on the final netlist (``make
       scan-shift-final``), and the hand-off netlists' equivalence (``make
       equiv-handoff``) after the ECO, and sign-off's equivalence, which
       compares resets (runs eco-patch-1 and signoff-whole-10)
   * - Y4
     - The copy bands repeat every 18 rows, so the three copies of X2's
       logic lie in one area with one nearest group. A group a tile away for
       each copy adds about 270 to 380 um of wire per new gate, driven by a
       size-1 or size-2 spare against +0.170 ns of setup at slow, and long
       Metal2 runs break antenna ratios whose repair would insert diodes,
       which the frozen placement forbids.
     - medium
     - Each copy's group is chosen from estimated wire length and slack, a
       different group for each copy where timing allows, and groups that
       two copies share are listed. Antennas are repaired by layer change
       only.
     - the ECO record of group, copy, wire length and slack for each new
       gate (``blanes_corr_eco_record.rst`` of the hand-off, with the groups
       that two copies share), and sign-off's antenna check on the ECO
       layout (run signoff-whole-10)
   * - Y5
     - Fill exists only in the GDS. The ECO's GDS, streamed again from its
       DEF, either lacks the base-layer fill (density fails, masks change) or
       has it redrawn with nothing to show that it is the same. The frozen
       check compares the database's cells and fillers, not GDS shapes, so
       it passes either way.
     - high
     - Every fill layer is filled again, and the ECO's GDS is compared with
       release 1.2's layer by layer, with no difference allowed outside the
       metal and via layers up to Metal5. The comparison also gives the
       hand-off's list of changed masks.
     - the layer-by-layer comparison, with its fault of one base-layer fill
       shape moved (runs base-1 and signoff-whole-10)
   * - Z1
     - The two parts share one build tree and one committed pinout. A
       four-lane synthesis writes ``build/synth/blanes_corr.v``, against which
       the three-lane metal-only change is then proved, so its equivalence
       fails, and one pinout table cannot give both dies' bond pads (2,476
       and 2,684 um, pad pitch 114.75 and 127.75 um).
     - medium
     - Each part has its own build folder (``build/`` and
       ``build/blanes_corr24/``), committed pinout, hand-off file names and
       sign-off configuration, which names them, and ``make PART=...``
       chooses the part. The three-lane paths and names stay as released.
     - after a four-lane build in the same tree, the three-lane ``make final``
       gives release 1.3's final DEF and netlist checksums (run parts-1), and
       each part's pinout check in a whole run (runs release-6 and
       signoff-24-1)
   * - Z2
     - The lane count is a make variable passed as a parameter override,
       which wins over the RTL's default. A design file with a define of 4
       gives four lanes to the sign-off command's bench and netlist-to-RTL
       check while make synthesizes three, and the gate-level runs pass on
       the wrong part, since the bench reads the lane count from the ID
       register. A top module of its own would rename every instance.
     - medium
     - The RTL's ``LANES`` default is the define ``BLANES_LANES`` of the
       part's design file. Synthesis, the equivalence reference, the
       simulations and the sign-off command take it from there, no parameter
       is overridden, and no wrapper is used.
     - ``make copy-count``, which requires the part's lanes and macros (ten
       macros and four lanes' copies in run synth-24, seen failing when
       three lanes are asked of the four-lane netlist), and the bench's
       check of the ID register's lane count against its define (run
       bench-24)
   * - Z3
     - At 1.25 times 100 mW each rail carries 104 mA, 17.4 mA a pad on
       average, and the three-lane part's pads spread to 1.38 times their
       average, so the worst four-lane pad carries about 24 mA, not 19 mA.
     - low
     - The grid is derived from a worst pad of 24 mA (specification, section
       Four-lane part, Power grid).
     - the drop and electromigration run at 1.25 times the four-lane
       workload's power, which reports every core pad's current (``make
       ir-em PART=blanes_corr24``, run signoff-24-1): the worst pad carries
       28.0 mA, more than the 24 mA assumed, with the pad connections at
       0.043 of the bound and the worst strap at 0.564
   * - Z4
     - The keep-out cuts lane 3's column above y = 1,508 um and leaves it 69
       um west of the keep-out, so lane 3's region cannot reach the density
       of the other lanes' regions sized as in the three-lane part.
     - low
     - Every lane region is sized to the density that lane 3's region can
       hold: lanes 0 to 2 end at y = 1,428.84 um and the rest goes to the
       shared band.
     - the floorplan check, which gives every region's box and density
       (lanes at 61.4 to 63.3% after placement, run signoff-24-1)

The functional review of release 1.2 also found two points that need no
change to the design and are now stated in the Blanes-CORR interface.
The lane writes the epoch count of state word 4 back only at the end of the
pass, so a host that reads it within about 515 cycles of the ``EPOCH``
interrupt gets the count before the dump and can choose the wrong dump bank.
The host keeps its own epoch number for each channel and checks the dump
words' epoch field instead (section Requests that meet).
One flipped state bit can be reported by both the swap read and the
scrubber, so ``CORR_COUNT`` counts reports, not words (section Registers).
