module control
  import blanes_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic [2:0]                rst_n,
  input  logic                      scan_en,
  input  logic                      bist_mode,

  // SPI pins, on the SPI clock tree
  input  logic                      spi_clk,
  input  logic                      spi_rst_n,
  input  logic                      spi_cs_n,
  input  logic                      spi_mosi,
  output logic                      spi_miso,
  output logic                      spi_miso_en,

  // level outputs
  output logic                      irq,
  output logic                      err_corr,
  output logic                      err_uncorr,
  output logic                      bist_done,
  output logic                      bist_fail,

  // initialization and sample path
  input  logic                      init_done,
  output logic                      sample_reset,
  input  logic                      sample_reset_active,
  input  logic                      block_active,
  input  logic                      overrun,
  input  logic                      pass_length_valid,
  input  logic [15:0]               pass_length,
  input  logic                      sample_inject_done,

  // lanes: register bits and events
  output logic [2:0][LANES*6-1:0]   restart_pending,
  output logic                      inject_valid,
  output logic [2:0]                inject_kind,
  output logic [2:0]                inject_lane,
  output logic [5:0]                inject_bit_a,
  output logic [5:0]                inject_bit_b,
  output logic                      inject_two,
  input  logic [LANES-1:0]          lane_inject_done,
  input  logic [LANES-1:0][5:0]     restart_clear,
  input  logic [LANES-1:0][5:0]     ch_err_set,
  input  logic [LANES-1:0]          epoch,
  input  logic [LANES-1:0]          sample_corr,
  input  logic [LANES-1:0]          sample_uncorr,
  input  logic [LANES-1:0]          state_corr,
  input  logic [LANES-1:0]          state_uncorr,
  input  logic [LANES-1:0][5:0]     state_event_addr,
  input  logic [LANES-1:0][6:0]     state_event_syndrome,

  // lanes: macro ports
  output logic [LANES-1:0]          state_spi_req,
  output logic                      state_spi_we,
  output logic [5:0]                state_spi_addr,
  output logic [63:0]               state_spi_wdata,
  input  logic [LANES-1:0]          state_spi_gnt,
  output logic [LANES-1:0]          state_scrub_req,
  output logic                      state_scrub_lock,
  output logic                      state_scrub_we,
  output logic [5:0]                state_scrub_addr,
  output logic [63:0]               state_scrub_wdata,
  input  logic [LANES-1:0]          state_scrub_gnt,
  input  logic [LANES-1:0][63:0]    state_rdata,
  output logic [LANES-1:0]          dump_spi_req,
  output logic                      dump_spi_we,
  output logic [5:0]                dump_spi_addr,
  output logic [63:0]               dump_spi_wdata,
  input  logic [LANES-1:0]          dump_spi_gnt,
  output logic [LANES-1:0]          dump_scrub_req,
  output logic                      dump_scrub_lock,
  output logic                      dump_scrub_we,
  output logic [5:0]                dump_scrub_addr,
  output logic [63:0]               dump_scrub_wdata,
  input  logic [LANES-1:0]          dump_scrub_gnt,
  input  logic [LANES-1:0][63:0]    dump_rdata,

  // memory BIST: every lane macro and both sample macros
  output logic [LANES-1:0]          lane_bist_men,
  output logic                      lane_bist_wen,
  output logic                      lane_bist_ren,
  output logic [5:0]                lane_bist_addr,
  output logic [63:0]               lane_bist_din,
  output logic                      sample_bist_men,
  output logic                      sample_bist_wen,
  output logic                      sample_bist_ren,
  output logic [7:0]                sample_bist_addr,
  output logic [31:0]               sample_bist_din,
  input  logic [1:0][31:0]          sample_rdata
);

endmodule
