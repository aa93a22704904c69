kind = "block"
kit = "ihp-sg13g2"
# four-lane derivative: 24 channels and ten macros; planned size from its first synthesis at LANES 4
cells = 84000

# static drop is linear in current, so the 2% allowed at 1.25 times the peak
# workload's power is 1.6% at the workload's own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock: functional and memory BIST at 132.99 MHz, scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# forwarded sample clock, 20.46 MHz
[[timing.clock]]
name = "samp_clk"
modes = ["func", "bist"]
period_ns = 48.876
uncertainty_ns = [0.05, 1.466]

# SPI clock, up to 20 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# sample port, to its forwarded clock
[[timing.port]]
name = "samp_data"
modes = ["func", "bist"]
input_ns = [2.0, 22.0]
driver = "sg13g2_buf_4"
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.5]
load_ff = 10000.0
against = "pin"

# scan, shifted from the core clock pad
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000.0
against = "pin"

# board drive and load of every other pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# real time: one channel through one block, state swap included
[[goal]]
figure = "bench_pass_cycles"
max = 550
