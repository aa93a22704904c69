# core clock
create_clock -name core_clk -period 7.519 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded sample clock
create_clock -name samp_clk -period 48.876 [get_ports samp_clk]
set_clock_uncertainty -setup 1.466 [get_clocks samp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks samp_clk]

# spi clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# test_mode low: the clock muxes pass the sample and spi pads, and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# scan_en low: no shift, and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# sample port, against its forwarded clock at the pin
set_input_delay -clock samp_clk -max 22.0 [get_ports {samp_data[*]}]
set_input_delay -clock samp_clk -min 2.0 [get_ports {samp_data[*]}]

# spi port
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 22.5 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# status levels
set status_levels [get_ports {irq err_corr err_uncorr bist_done bist_fail}]
set_output_delay -clock core_clk -max 0.0 $status_levels
set_output_delay -clock core_clk -min 0.0 $status_levels
# These pins are levels that hold until the host clears them over SPI, and the host reads them as slow
# levels or in the SPI status byte. None changes in two successive core cycles (the register file
# updates them every second cycle; assertion levels_held), so each has two core cycles to reach its pin.
set_multicycle_path 2 -setup -to $status_levels
# hold stays at the launching edge
set_multicycle_path 1 -hold -to $status_levels

# scan ports, at the tester's budget
set_input_delay -clock core_clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
# The chains are stitched after placement, so the scan ports reach flops only in a netlist with scan flops.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*" *]]} {
    # scan_in reaches only the scan inputs of the chains' first flops, which rest while scan_en is low
    set_false_path -from [get_ports {scan_in[*]}]
    # scan_out shows the chains' last flops, which the tester reads in shift mode alone
    set_false_path -to [get_ports {scan_out[*]}]
}

# reset pin
# rst_n asserts asynchronously everywhere. The core and sample sides leave reset through their synchronizers,
# which the release reaches within one core period.
set_max_delay 7.519 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {core_clk samp_clk}]
# The spi side leaves reset straight from the pin. The host gives no rising spi_sck edge in the 30 ns after
# rst_n rises (interface, SPI timing), so the release must meet recovery at an edge 30 ns after the pin,
# counted with the spi_sck tree's insertion delay.
set_max_delay 30.0 -from [get_ports rst_n] -to [get_clocks spi_sck]
# An asynchronous pin has no hold relation to any clock. A spi_sck edge before the release belongs to no frame
# that the interface allows.
set_false_path -hold -from [get_ports rst_n]

# crossings
# The three clocks are asynchronous. Every path between them ends on a synchronizer or carries a word that
# a synchronized toggle or Gray pointer qualifies, so each is bounded to one core period, which also keeps
# the bits of a Gray pointer within one write of each other, and has no hold check.
# sample to core: write pointers, FIFO words and the sample reset release
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_clocks core_clk]
# sample to core, asynchronous: no hold
set_false_path -hold -from [get_clocks samp_clk] -to [get_clocks core_clk]
# core to sample: read pointers and the sample reset request
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks samp_clk]
# core to sample, asynchronous: no hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks samp_clk]
# spi to core: the held command and its request toggle
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# spi to core, asynchronous: no hold
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# core to spi: the response, its acknowledge toggle and the busy and BIST flags
set_max_delay 7.519 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# core to spi, asynchronous: no hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
# The acknowledge toggle drives READY on spi_miso while spi_sck idles between frames. The bound is one SCK
# period, of which the host takes its 22.5 ns.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports spi_miso]
