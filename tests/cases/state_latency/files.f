+define+FUNCTIONAL
--timescale 1ns/1ps
rtl/blanes_pkg.sv
rtl/lane_pkg.sv
rtl/vote3.sv
rtl/hsiao64_enc.sv
rtl/hsiao64_dec.sv
rtl/hsiao30_dec.sv
rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/carrier_nco.sv
rtl/code_nco.sv
rtl/ca_code_gen.sv
rtl/l5_code_gen.sv
rtl/lane_sample.sv
rtl/lane_mixer.sv
rtl/lane_accumulators.sv
rtl/lane_port.sv
rtl/lane_sequencer.sv
rtl/lane_copy.sv
rtl/lane.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/cases/state_latency/state_latency_pkg.sv
tests/cases/state_latency/state_latency_scrubber.sv
tests/cases/state_latency/state_latency_host.sv
tests/cases/state_latency/state_latency_tb.sv
