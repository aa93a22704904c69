+define+FUNCTIONAL
rtl/blanes_pkg.sv
rtl/lane_pkg.sv
rtl/blanes_corr.sv
rtl/block_sequencer.sv
rtl/block_sequencer_copy.sv
rtl/block_writer.sv
rtl/ca_code_gen.sv
rtl/carrier_nco.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/code_nco.sv
rtl/control.sv
rtl/host_access.sv
rtl/hsiao30_dec.sv
rtl/hsiao30_enc.sv
rtl/hsiao64_dec.sv
rtl/hsiao64_enc.sv
rtl/l5_code_gen.sv
rtl/lane.sv
rtl/lane_accumulators.sv
rtl/lane_copy.sv
rtl/lane_mixer.sv
rtl/lane_port.sv
rtl/lane_sample.sv
rtl/lane_sequencer.sv
rtl/mbist.sv
rtl/reg_file.sv
rtl/reg_file_copy.sv
rtl/reset_control.sv
rtl/reset_sync.sv
rtl/sample_buffer.sv
rtl/sample_capture.sv
rtl/sample_distribution.sv
rtl/sample_fifo.sv
rtl/scrubber.sv
rtl/spi_slave.sv
rtl/sram_256x32.sv
rtl/sram_64x64.sv
rtl/sync_bit.sv
rtl/vote3.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/tb_blanes_corr.sv
