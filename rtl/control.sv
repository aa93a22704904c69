module control
  import blanes_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic [2:0]                rst_n,
  input  logic                      single_rst_n,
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

  localparam int CHANNELS = LANES * 6;

  logic [71:0]        command;
  logic               request_toggle;
  logic               acknowledge_toggle;
  logic [1:0][69:0]   response;
  logic               core_busy;
  logic               core_bist;

  logic               reg_write;
  logic [7:0]         reg_address;
  logic [18:0]        reg_write_data;
  logic [47:0]        reg_read_data;
  logic               reg_writable;
  logic [CHANNELS-1:0] restart_set;

  logic               host_corr;
  logic               host_uncorr;
  logic               host_macro;
  logic [2:0]         host_lane;
  logic [5:0]         host_word;
  logic [6:0]         host_syndrome;
  logic               host_we;
  logic [5:0]         host_address;
  logic [63:0]        host_write_data;

  logic               scrub_enable;
  logic               scrub_run;
  logic               scrub_corr;
  logic               scrub_uncorr;
  logic               scrub_macro;
  logic [2:0]         scrub_lane;
  logic [5:0]         scrub_word;
  logic [6:0]         scrub_syndrome;
  logic               scrub_we;
  logic [5:0]         scrub_address;
  logic [63:0]        scrub_write_data;

  logic               bist_clk;
  logic               bist_result_done;
  logic               bist_done_pulse;
  logic               bist_result_fail;
  logic [2*LANES+1:0] bist_fail_mask;

  // host interface, SPI side
  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .spi_rst_n(spi_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .command(command),
    .request_toggle(request_toggle),
    .acknowledge_toggle(acknowledge_toggle),
    .response(response),
    .core_busy(core_busy),
    .core_bist(core_bist)
  );

  // host interface, core side
  host_access #(
    .LANES(LANES)
  ) u_host_access (
    .clk(clk),
    .rst_n(single_rst_n),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .command(command),
    .request_toggle(request_toggle),
    .acknowledge_toggle(acknowledge_toggle),
    .response(response),
    .core_busy(core_busy),
    .core_bist(core_bist),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_writable(reg_writable),
    .pin_levels({err_uncorr, err_corr, irq}),
    .restart_set(restart_set),
    .read_corrected(host_corr),
    .read_uncorrectable(host_uncorr),
    .event_macro(host_macro),
    .event_lane(host_lane),
    .event_word(host_word),
    .event_syndrome(host_syndrome),
    .state_req(state_spi_req),
    .dump_req(dump_spi_req),
    .memory_we(host_we),
    .memory_address(host_address),
    .memory_write_data(host_write_data),
    .state_gnt(state_spi_gnt),
    .dump_gnt(dump_spi_gnt),
    .state_rdata(state_rdata),
    .dump_rdata(dump_rdata)
  );

  assign state_spi_we = host_we;
  assign state_spi_addr = host_address;
  assign state_spi_wdata = host_write_data;
  assign dump_spi_we = host_we;
  assign dump_spi_addr = host_address;
  assign dump_spi_wdata = host_write_data;

  // registers
  reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .clk(clk),
    .rst_n(rst_n),
    .write(reg_write),
    .address(reg_address),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .writable(reg_writable),
    .restart_set(restart_set),
    .sample_reset(sample_reset),
    .scrub_enable(scrub_enable),
    .sample_reset_active(sample_reset_active),
    .block_active(block_active),
    .bist_mode(bist_mode),
    .overrun(overrun),
    .pass_length_valid(pass_length_valid),
    .pass_length(pass_length),
    .bist_done(bist_result_done),
    .bist_done_pulse(bist_done_pulse),
    .bist_fail(bist_result_fail),
    .bist_fail_mask(bist_fail_mask),
    .restart_pending(restart_pending),
    .inject_valid(inject_valid),
    .inject_kind(inject_kind),
    .inject_lane(inject_lane),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_two(inject_two),
    .lane_inject_done(lane_inject_done),
    .sample_inject_done(sample_inject_done),
    .restart_clear(restart_clear),
    .ch_err_set(ch_err_set),
    .epoch(epoch),
    .sample_corr(sample_corr),
    .sample_uncorr(sample_uncorr),
    .state_corr(state_corr),
    .state_uncorr(state_uncorr),
    .state_event_addr(state_event_addr),
    .state_event_syndrome(state_event_syndrome),
    .scrub_corr(scrub_corr),
    .scrub_uncorr(scrub_uncorr),
    .scrub_macro(scrub_macro),
    .scrub_lane(scrub_lane),
    .scrub_word(scrub_word),
    .scrub_syndrome(scrub_syndrome),
    .host_corr(host_corr),
    .host_uncorr(host_uncorr),
    .host_macro(host_macro),
    .host_lane(host_lane),
    .host_word(host_word),
    .host_syndrome(host_syndrome),
    .irq(irq),
    .err_corr(err_corr),
    .err_uncorr(err_uncorr),
    .bist_done_level(bist_done),
    .bist_fail_level(bist_fail)
  );

  // scrubber
  assign scrub_run = scrub_enable && !core_busy && !core_bist;

  scrubber #(
    .LANES(LANES)
  ) u_scrubber (
    .clk(clk),
    .rst_n(single_rst_n),
    .enable(scrub_run),
    .state_req(state_scrub_req),
    .dump_req(dump_scrub_req),
    .state_lock(state_scrub_lock),
    .dump_lock(dump_scrub_lock),
    .we(scrub_we),
    .address(scrub_address),
    .write_data(scrub_write_data),
    .state_gnt(state_scrub_gnt),
    .dump_gnt(dump_scrub_gnt),
    .state_rdata(state_rdata),
    .dump_rdata(dump_rdata),
    .corrected(scrub_corr),
    .uncorrectable(scrub_uncorr),
    .event_macro(scrub_macro),
    .event_lane(scrub_lane),
    .event_word(scrub_word),
    .event_syndrome(scrub_syndrome)
  );

  assign state_scrub_we = scrub_we;
  assign state_scrub_addr = scrub_address;
  assign state_scrub_wdata = scrub_write_data;
  assign dump_scrub_we = scrub_we;
  assign dump_scrub_addr = scrub_address;
  assign dump_scrub_wdata = scrub_write_data;

  // memory BIST, clocked only in BIST mode
  clock_gate u_bist_clock_gate (
    .clk(clk),
    .enable(bist_mode),
    .test_enable(scan_en),
    .gclk(bist_clk)
  );

  mbist #(
    .LANES(LANES)
  ) u_mbist (
    .clk(bist_clk),
    .rst_n(single_rst_n),
    .start(bist_mode),
    .lane_men(lane_bist_men),
    .lane_wen(lane_bist_wen),
    .lane_ren(lane_bist_ren),
    .lane_address(lane_bist_addr),
    .lane_din(lane_bist_din),
    .state_rdata(state_rdata),
    .dump_rdata(dump_rdata),
    .sample_men(sample_bist_men),
    .sample_wen(sample_bist_wen),
    .sample_ren(sample_bist_ren),
    .sample_address(sample_bist_addr),
    .sample_din(sample_bist_din),
    .sample_rdata(sample_rdata),
    .done(bist_result_done),
    .done_pulse(bist_done_pulse),
    .fail(bist_result_fail),
    .fail_mask(bist_fail_mask)
  );

endmodule
