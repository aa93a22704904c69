module lane
  import blanes_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic [2:0]       rst_n,
  input  logic             scan_en,
  input  logic             bist_mode,

  // initialization after reset
  output logic             init_done,

  // block sequencer, one copy each
  input  logic [2:0]       pass_start,
  input  logic [2:0][2:0]  pass_slot,
  input  logic [2:0][29:0] sample_word,

  // register file
  input  logic [2:0][5:0]  restart_pending,
  input  logic             inject_valid,
  input  logic [2:0]       inject_kind,
  input  logic [5:0]       inject_bit_a,
  input  logic [5:0]       inject_bit_b,
  input  logic             inject_two,
  output logic             inject_done,

  // events, voted, one-cycle pulses
  output logic [5:0]       restart_clear,
  output logic [5:0]       ch_err_set,
  output logic             epoch,
  output logic             pass_done,
  output logic             sample_corr,
  output logic             sample_uncorr,
  output logic             state_corr,
  output logic             state_uncorr,
  output logic [5:0]       state_event_addr,
  output logic [6:0]       state_event_syndrome,

  // state macro, host and scrubber ports
  input  logic             state_spi_req,
  input  logic             state_spi_we,
  input  logic [5:0]       state_spi_addr,
  input  logic [63:0]      state_spi_wdata,
  output logic             state_spi_gnt,
  input  logic             state_scrub_req,
  input  logic             state_scrub_lock,
  input  logic             state_scrub_we,
  input  logic [5:0]       state_scrub_addr,
  input  logic [63:0]      state_scrub_wdata,
  output logic             state_scrub_gnt,
  output logic [63:0]      state_rdata,

  // dump macro, host and scrubber ports
  input  logic             dump_spi_req,
  input  logic             dump_spi_we,
  input  logic [5:0]       dump_spi_addr,
  input  logic [63:0]      dump_spi_wdata,
  output logic             dump_spi_gnt,
  input  logic             dump_scrub_req,
  input  logic             dump_scrub_lock,
  input  logic             dump_scrub_we,
  input  logic [5:0]       dump_scrub_addr,
  input  logic [63:0]      dump_scrub_wdata,
  output logic             dump_scrub_gnt,
  output logic [63:0]      dump_rdata,

  // memory BIST, both macros
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [5:0]       bist_addr,
  input  logic [63:0]      bist_din
);

endmodule
