# core clock pad, which the test muxes also put on the sample and spi trees
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# test_mode high: core_clk on all three trees and the reset synchronizers bypassed, so shift and capture,
# crossings included, are timed as one clock; scan_en stays free
set_case_analysis 1 [get_ports test_mode]
# bist_en low: the memory BIST stays idle during scan
set_case_analysis 0 [get_ports bist_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# scan pins
set_input_delay -clock core_clk -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock core_clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# other pins, driven and strobed by the tester as the scan pins are
set_input_delay -clock core_clk -max 20.0 [get_ports {samp_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -min 0.0 [get_ports {samp_data[*] spi_cs_n spi_mosi}]
set_output_delay -clock core_clk -max 20.0 [get_ports {spi_miso irq err_corr err_uncorr bist_done bist_fail}]
set_output_delay -clock core_clk -min 0.0 [get_ports {spi_miso irq err_corr err_uncorr bist_done bist_fail}]

# reset pin
# rst_n reaches every register's clear through the bypass and is held by the tester; bound like a tester input
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous pin has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
