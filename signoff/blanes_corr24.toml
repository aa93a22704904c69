include = "signoff/blanes_corr24.limits.toml"
design = "designs/blanes_corr24.json"
# the extra rules alone take over an hour: every tool gets three times its time-out
patience = 3

# the layout's folder; -D layout=FOLDER judges another build of it
[vars]
layout = "build/blanes_corr24/flow"

[files]
synth = "build/blanes_corr24/synth/blanes_corr.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# status levels, read by the host as slow levels or over SPI
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "err_corr"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "err_uncorr"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# scan pins outside shift: the tester's budget, on paths that rest while scan_en is low
[[timing.port]]
name = "scan_in"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

# shift: every other pin is driven and strobed by the tester as the scan pins are
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "samp_data"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "err_corr"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "err_uncorr"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "bist_done"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "bist_fail"
modes = ["shift"]
output_ns = [0.0, 20.0]

# the board's 10 pF on every output lies above the output pads' own Liberty limits (0.7 to 2.6 pF,
# 1.2 ns) but inside their tables' range; the pads' outside pins are held to those tables
[[timing.macro_pin]]
name = ["pad_e_spi_miso/pad", "pad_e_irq/pad", "pad_e_err_corr/pad", "pad_e_err_uncorr/pad", "pad_s_bist_done/pad", "pad_s_bist_fail/pad", "pad_s_scan_out_0/pad", "pad_s_scan_out_1/pad", "pad_s_scan_out_2/pad", "pad_s_scan_out_3/pad"]
reason = "outside pins of the output pads under the board's 10 pF load, which the specification sets and which exceeds the pads' own Liberty limits while staying inside their tables"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
mode = "func"

# crossings between the three clocks and from the reset pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_control.u_spi_slave.*"]
reason = "the SPI side has no reset synchronizer because SCK runs only during frames; the host gives no rising SCK edge in the 30 ns after rst_n rises (interface, SPI timing), and the constraints time the release as recovery at that edge, with the SCK tree counted"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset pin: asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test: the reset synchronizers are bypassed, so the pin drives the resets directly, held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_host_access.core_busy", "u_control.u_spi_slave.request_toggle", "u_sample_fifo.read_copy[*].read_gray_q", "u_sample_fifo.write_gray"]
reason = "core busy flag into the SPI domain; SPI request toggle into the core; the sample FIFO's Gray pointers each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_host_access.core_bist", "u_reset_control.samp_running"]
reason = "the BIST flag into the SPI side's data synchronizer (u_bist_sync), and the sample side's running flag into the core's data synchronizer (u_samp_release_sync)"

[[crossing]]
scheme = "reset"
from = ["u_control.u_reg_file.g_copy[*].u_copy.control"]
reason = "the SAMPLE_RESET control bit reaches only the sample side's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry"]
to = ["u_block_writer.word_q"]
reason = "FIFO words, read only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_spi_slave.command"]
reason = "held frame, read by the core only after the request toggle's synchronizer shows it"

[[crossing]]
scheme = "other"
from = ["u_control.u_host_access.response", "u_control.u_host_access.acknowledge_toggle"]
reason = "held response: the acknowledge toggle is compared at the frame's first SCK edge (frame_match) and the response loaded at the second, a full SCK period later; the host keeps spi_cs_n high at least 0.5 us between frames, so the toggle is settled before the first edge (interface, SPI timing)"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# the pad ring: a whole run reads the layout with only the cells' and macros' LEFs, so the pads'
# and bond pads' LEFs are named here; the bond pad's one-pin Liberty and model are the project's own
[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["signoff/views/sg13g2_IOPadVdd.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = { slow = "signoff/views/bondpad_70x70.lib", typical = "signoff/views/bondpad_70x70.lib", fast = "signoff/views/bondpad_70x70.lib" }
model = ["signoff/views/bondpad_70x70.v"]

# the kit's extra rules (slits in wide metal among them) run in every whole run, on one core, for over an
# hour at this size; a release of over 10,000 cells leaves them out
[decks]
extra_rules = true

# faults in the project's own checks of the layout, each planted in a built file of the copy
# The checks take their inputs as built (make -o), so that a stamp that differs in the copy cannot
# start the flow there.
[[fault]]
name = "keepout_cell"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk keepout-cell"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb check-floorplan"
says = "in the keep-out"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "lane_register_out"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk lane-register-out"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb check-floorplan"
says = "registers of lane1 stand outside its region"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "capture_register_far"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk capture-register-far"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb check-floorplan"
says = "capture register lane_slice[0].u_lane.state_ram.dout[0]"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "spare_group_removed"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk spare-group-removed"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb spares"
says = "cells are farther than 100.0 um from a gate group"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "synchronizer_apart"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk synchronizer-apart"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb check-floorplan"
says = "synchronizer stages of u_control.u_spi_slave.u_bist_sync.stage1"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "spare_triple_broken"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk spare-triple-broken"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb spares"
says = "holds copies 0 1, not one of each of 0, 1 and 2"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "spare_flop_out_of_band"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk spare-flop-out-of-band"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb spares"
says = "outside its copy's band"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "open_supply"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk open-supply"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_place.odb flow-checks"
says = "on no net, expected VDD"
needs = ["build/blanes_corr24/flow/4_place.odb"]

[[fault]]
name = "merged_register"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk merged-register"
command = "make PART=blanes_corr24 -o build/blanes_corr24/synth/blanes_corr.v copy-count"
says = "copies hold 15, 14 and 15 registers"
needs = ["build/blanes_corr24/synth/blanes_corr.v"]

[[fault]]
name = "twin_register"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk twin-register"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_stitch.odb copy-distance"
says = "pairs are closer than 10.0 um"
needs = ["build/blanes_corr24/flow/4_stitch.odb"]

[[fault]]
name = "tree_joined_copies"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk tree-joined-copies"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_stitch.odb copy-trees"
says = "below a copy root reach another copy or a cell of no copy"
needs = ["build/blanes_corr24/flow/4_stitch.odb"]

[[fault]]
name = "reset_tree_joined"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk reset-tree-joined"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_stitch.odb copy-trees"
says = "RESET_B of copy 1"
needs = ["build/blanes_corr24/flow/4_stitch.odb"]

[[fault]]
name = "tree_roots_abutting"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk tree-roots-abutting"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/4_stitch.odb copy-trees"
says = "pairs of a tree cell and a cell of another copy are closer than 10.0 um"
needs = ["build/blanes_corr24/flow/4_stitch.odb"]

[[fault]]
name = "hot_strap"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk hot-strap"
command = "make PART=blanes_corr24 -o build/blanes_corr24/ir_em/kept -o build/blanes_corr24/flow/7_final.def ir-em"
says = "wires or via arrays carry more than 0.7 of the DC limit"
needs = ["build/blanes_corr24/ir_em/ir/VDD.current.csv", "build/blanes_corr24/ir_em/ir/VDD.voltage.csv", "build/blanes_corr24/ir_em/ir/VSS.current.csv", "build/blanes_corr24/ir_em/ir/VSS.voltage.csv", "build/blanes_corr24/ir_em/layout/final.def", "build/blanes_corr24/ir_em/report.json", "build/blanes_corr24/flow/7_final.def"]

[[fault]]
name = "top_layer_wire"
build = "make PART=blanes_corr24 -f tests/faults/faults.mk top-layer-wire"
command = "make PART=blanes_corr24 -o build/blanes_corr24/flow/7_final.gds check-top-layer"
says = "shapes above Metal5 on 1 signal or clock nets"
needs = ["build/blanes_corr24/flow/7_final.def"]

# pinout: two signal pads swapped in the layout no longer match the committed table
[[fault]]
name = "pinout_swapped_pads"
build = "sed -i -e 's/( IO_BOND_pad_e_irq pad )/( IO_BOND_swapped pad )/' -e 's/( IO_BOND_pad_e_spi_miso pad )/( IO_BOND_pad_e_irq pad )/' -e 's/( IO_BOND_swapped pad )/( IO_BOND_pad_e_spi_miso pad )/' build/blanes_corr24/flow/7_final.def"
command = "make PART=blanes_corr24 pinout-check"
says = "pinout: doc/pinout_blanes_corr24.rst differs from the table built from build/blanes_corr24/flow/7_final.def"
needs = ["build/blanes_corr24/flow/7_final.def"]

# hand-off views: a net of the typical SPEF that the netlist does not have (the spi_miso pad's enable)
[[fault]]
name = "handoff_spef_net"
build = "sed -i 's/^\\(\\*[0-9]* \\)_16668_$/\\1_16668_cut/' build/blanes_corr24/handoff/blanes_corr24_typ.spef"
command = "make PART=blanes_corr24 handoff-check"
says = "FAIL load_netlist.log:"
needs = ["build/blanes_corr24/handoff/blanes_corr24.gds", "build/blanes_corr24/handoff/blanes_corr24.v", "build/blanes_corr24/handoff/blanes_corr24_scan.v", "build/blanes_corr24/handoff/blanes_corr24.lef", "build/blanes_corr24/handoff/blanes_corr24_slow.lib", "build/blanes_corr24/handoff/blanes_corr24_typ.lib", "build/blanes_corr24/handoff/blanes_corr24_fast.lib", "build/blanes_corr24/handoff/blanes_corr24_slow.spef", "build/blanes_corr24/handoff/blanes_corr24_typ.spef", "build/blanes_corr24/handoff/blanes_corr24_fast.spef", "build/blanes_corr24/handoff/blanes_corr24_func.sdc", "build/blanes_corr24/handoff/blanes_corr24_shift.sdc", "build/blanes_corr24/handoff/blanes_corr24_bist.sdc", "build/blanes_corr24/handoff/bondpad_70x70.lib", "build/blanes_corr24/handoff/bondpad_70x70.v", "build/blanes_corr24/flow/7_final.def", "build/blanes_corr24/flow/7_final.gds", "build/blanes_corr24/flow/7_final.v", "build/blanes_corr24/handoff/work/signoff_slack.json"]

# hand-off netlists: one gate of the SPI slave's bit counter in the final netlist made a NAND in place of a NOR
[[fault]]
name = "handoff_netlist_gate"
build = "perl -0777 -pi -e 's/sg13g2_nor2_1( \\S+ \\(\\.A\\(\\\\u_control\\.u_spi_slave\\.bit_count\\[5\\] \\))/sg13g2_nand2_1$1/' build/blanes_corr24/handoff/blanes_corr24.v"
command = "make PART=blanes_corr24 -o build/blanes_corr24/handoff/blanes_corr24.v -o build/blanes_corr24/handoff/blanes_corr24_scan.v -o build/blanes_corr24/synth/blanes_corr.v equiv-handoff"
says = "equivalence: FAIL for build/blanes_corr24/handoff/blanes_corr24.v"
needs = ["build/blanes_corr24/handoff/blanes_corr24.v", "build/blanes_corr24/handoff/blanes_corr24_scan.v", "build/blanes_corr24/synth/blanes_corr.v", "build/blanes_corr24/synth/sources.f", "build/blanes_corr24/synth/stages/adders.v", "build/blanes_corr24/synth/stages/cells.v", "build/blanes_corr24/synth/stages/clean.v", "build/blanes_corr24/synth/stages/filled.v", "build/blanes_corr24/synth/stages/gathered.v", "build/blanes_corr24/synth/stages/hints.lec", "build/blanes_corr24/synth/stages/joined.v", "build/blanes_corr24/synth/stages/ladder.txt", "build/blanes_corr24/synth/stages/mapped.v", "build/blanes_corr24/synth/stages/merged.v", "build/blanes_corr24/synth/stages/picked.v", "build/blanes_corr24/synth/stages/read.v", "build/blanes_corr24/synth/stages/sized.v", "build/blanes_corr24/synth/stages/spread.v", "build/blanes_corr24/synth/stages/sums.v", "build/blanes_corr24/synth/stages/swept.v", "build/blanes_corr24/synth/stages/tidied.v", "build/blanes_corr24/synth/stages/w1.v", "build/blanes_corr24/synth/stages/w2.v", "build/blanes_corr24/synth/stages/w3.v", "build/blanes_corr24/synth/stages/w4.v", "build/blanes_corr24/synth/stages/w5.v", "build/blanes_corr24/synth/stages/w6.v", "build/blanes_corr24/synth/stages/words.v"]

# hand-off views: the functional SDC view with 0.1 ns more of spi_miso's output budget than the constraints
[[fault]]
name = "handoff_timing"
build = "sed -i 's/^set_output_delay 22.5000 -clock \\[get_clocks {spi_sck}\\] -max /set_output_delay 22.6000 -clock [get_clocks {spi_sck}] -max /' build/blanes_corr24/handoff/blanes_corr24_func.sdc"
command = "make PART=blanes_corr24 handoff-check"
says = "ps apart, more than 10 ps"
needs = ["build/blanes_corr24/handoff/blanes_corr24.gds", "build/blanes_corr24/handoff/blanes_corr24.v", "build/blanes_corr24/handoff/blanes_corr24_scan.v", "build/blanes_corr24/handoff/blanes_corr24.lef", "build/blanes_corr24/handoff/blanes_corr24_slow.lib", "build/blanes_corr24/handoff/blanes_corr24_typ.lib", "build/blanes_corr24/handoff/blanes_corr24_fast.lib", "build/blanes_corr24/handoff/blanes_corr24_slow.spef", "build/blanes_corr24/handoff/blanes_corr24_typ.spef", "build/blanes_corr24/handoff/blanes_corr24_fast.spef", "build/blanes_corr24/handoff/blanes_corr24_func.sdc", "build/blanes_corr24/handoff/blanes_corr24_shift.sdc", "build/blanes_corr24/handoff/blanes_corr24_bist.sdc", "build/blanes_corr24/handoff/bondpad_70x70.lib", "build/blanes_corr24/handoff/bondpad_70x70.v", "build/blanes_corr24/flow/7_final.def", "build/blanes_corr24/flow/7_final.gds", "build/blanes_corr24/flow/7_final.v", "build/blanes_corr24/handoff/work/signoff_slack.json"]

# the committed pinout is the one built from the final layout (make pinout PART=blanes_corr24)
[[rebuilt]]
committed = "doc/pinout_blanes_corr24.rst"
built = "build/blanes_corr24/handoff/pinout.rst"
