--timescale 1ns/1ps
rtl/blanes_pkg.sv
rtl/vote3.sv
rtl/hsiao64_enc.sv
rtl/hsiao64_dec.sv
rtl/scrubber.sv
tests/cases/scrub_unused/scrub_unused_pkg.sv
tests/cases/scrub_unused/scrub_unused_port.sv
tests/cases/scrub_unused/scrub_unused_bench.sv
tests/cases/scrub_unused/scrub_unused_tb.sv
