include = "signoff/blanes_corr24.limits.toml"
design = "designs/blanes_corr24.json"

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
reason = "the SPI domain has no reset synchronizer because SCK runs only during frames; the host keeps SCK idle while rst_n rises (interface, SPI frame timing), so the release meets no clock edge"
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
scheme = "reset"
from = ["u_control.u_host_access.core_bist", "u_control.u_reg_file.g_copy[*].u_copy.control", "u_reset_control.samp_running"]
reason = "the BIST flag and the SAMPLE_RESET control bit reach only reset synchronizers of the other domain"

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
reason = "held response: the acknowledge toggle is compared at the frame's first SCK edge (frame_match) and the response loaded at the second, a full SCK period later; the host keeps spi_cs_n high at least 0.5 us between frames, so the toggle is settled before the first edge (interface, SPI frame timing)"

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

# the extra rules run on one core and take over an hour at this size; a release leaves them out too
[decks]
extra_rules = false

# the committed pinout is the one built from the final layout (make pinout PART=blanes_corr24)
[[rebuilt]]
committed = "doc/pinout_blanes_corr24.rst"
built = "build/blanes_corr24/handoff/pinout.rst"
