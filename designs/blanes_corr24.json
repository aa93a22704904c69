{
  "top": "blanes_corr",
  "files": [
    "rtl/blanes_pkg.sv",
    "rtl/lane_pkg.sv",
    "rtl/blanes_corr.sv",
    "rtl/block_sequencer.sv",
    "rtl/block_sequencer_copy.sv",
    "rtl/block_writer.sv",
    "rtl/ca_code_gen.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_nco.sv",
    "rtl/control.sv",
    "rtl/host_access.sv",
    "rtl/hsiao30_dec.sv",
    "rtl/hsiao30_enc.sv",
    "rtl/hsiao64_dec.sv",
    "rtl/hsiao64_enc.sv",
    "rtl/l5_code_gen.sv",
    "rtl/lane.sv",
    "rtl/lane_accumulators.sv",
    "rtl/lane_copy.sv",
    "rtl/lane_mixer.sv",
    "rtl/lane_port.sv",
    "rtl/lane_sample.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mbist.sv",
    "rtl/reg_file.sv",
    "rtl/reg_file_copy.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_distribution.sv",
    "rtl/sample_fifo.sv",
    "rtl/scrubber.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/vote3.sv"
  ],
  "inc": [],
  "defines": {
    "BLANES_LANES": "4"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "samp_clk",
      "period_ns": 48.876,
      "target_ns": 48.876
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_blanes_corr",
    "files": [
      "tb/tb_blanes_corr.sv"
    ],
    "inc": [],
    "defines": {
      "BLANES_LANES": "4"
    },
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_spi",
      "+test=inject",
      "+test=random_start",
      "+test=spi_corner",
      "+test=bist",
      "+test=overrun",
      "+test=suspend",
      "+test=x1_inject,x2_setup",
      "+test=x3_address_flip,x4_corr_uncorr,scrub_unused"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blanes_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sg13g2_IOPadVdd"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
