module blanes_corr
  import blanes_pkg::*;
#(
  // the lane count: the define of the part's design file
  parameter int LANES = `BLANES_LANES
) (
  input  wire        core_clk,
  input  wire        samp_clk,
  // lint counts a bit select into a pad's inout pin as unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] samp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  output wire        err_corr,
  output wire        err_uncorr,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  scan_out,
  output wire        bist_done,
  output wire        bist_fail
);

  // pad side nets
  logic        core_clk_pad;
  logic        samp_clk_pad;
  logic [11:0] samp_data_pad;
  logic        spi_sck_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_core;
  logic        spi_miso_en;
  logic        irq_core;
  logic        err_corr_core;
  logic        err_uncorr_core;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        bist_en_pad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  scan_in_pad;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  scan_out_core;
  logic        bist_done_core;
  logic        bist_fail_core;

  // clocks and resets
  logic        samp_clk_tree;
  logic        spi_clk_tree;
  logic [2:0]  core_rst_n;
  logic        core_single_rst_n;
  logic        samp_rst_n;
  logic        bist_mode;

  // sample path
  logic [2:0]       fifo_write;
  logic [29:0]      fifo_write_data;
  logic [2:0]       fifo_empty;
  logic [2:0]       fifo_pop;
  logic [2:0]       fifo_clear;
  logic [29:0]      fifo_read_data;
  logic             sample_reset;
  logic             sample_reset_active;
  logic             ram_write_valid;
  logic             ram_write_buffer;
  logic [7:0]       ram_write_addr;
  logic [29:0]      ram_write_data;
  logic             ram_read_valid;
  logic             ram_read_buffer;
  logic [7:0]       ram_read_addr;
  logic [1:0][31:0] ram_capture;
  logic             ram_fresh;
  logic             ram_fresh_buffer;
  logic [2:0]       block_ready;
  logic [2:0]       block_ready_buffer;
  logic             block_active;
  logic             block_buffer;
  logic             overrun;
  logic             pass_length_valid;
  logic [15:0]      pass_length;
  logic [LANES-1:0][2:0][29:0] lane_sample_word;
  logic [2:0]       pass_start;
  logic [2:0][2:0]  pass_slot;

  // register file
  logic                    init_done;
  logic [2:0][LANES*6-1:0] restart_pending;
  logic                    inject_valid;
  logic [2:0]              inject_kind;
  logic [2:0]              inject_lane;
  logic [5:0]              inject_bit_a;
  logic [5:0]              inject_bit_b;
  logic                    inject_two;
  logic                    sample_inject_valid;
  logic                    sample_inject_done;

  // lane events and macro ports
  logic [LANES-1:0]        lane_init_done;
  logic [LANES-1:0]        lane_inject_done;
  logic [LANES-1:0][5:0]   restart_clear;
  logic [LANES-1:0][5:0]   ch_err_set;
  logic [LANES-1:0]        epoch;
  logic [LANES-1:0]        pass_done;
  logic [LANES-1:0]        sample_corr;
  logic [LANES-1:0]        sample_uncorr;
  logic [LANES-1:0]        state_corr;
  logic [LANES-1:0]        state_uncorr;
  logic [LANES-1:0][5:0]   state_event_addr;
  logic [LANES-1:0][6:0]   state_event_syndrome;
  logic [LANES-1:0]        state_spi_req;
  logic                    state_spi_we;
  logic [5:0]              state_spi_addr;
  logic [63:0]             state_spi_wdata;
  logic [LANES-1:0]        state_spi_gnt;
  logic [LANES-1:0]        state_scrub_req;
  logic                    state_scrub_lock;
  logic                    state_scrub_we;
  logic [5:0]              state_scrub_addr;
  logic [63:0]             state_scrub_wdata;
  logic [LANES-1:0]        state_scrub_gnt;
  logic [LANES-1:0][63:0]  state_rdata;
  logic [LANES-1:0]        dump_spi_req;
  logic                    dump_spi_we;
  logic [5:0]              dump_spi_addr;
  logic [63:0]             dump_spi_wdata;
  logic [LANES-1:0]        dump_spi_gnt;
  logic [LANES-1:0]        dump_scrub_req;
  logic                    dump_scrub_lock;
  logic                    dump_scrub_we;
  logic [5:0]              dump_scrub_addr;
  logic [63:0]             dump_scrub_wdata;
  logic [LANES-1:0]        dump_scrub_gnt;
  logic [LANES-1:0][63:0]  dump_rdata;

  // memory BIST
  logic [LANES-1:0]        lane_bist_men;
  logic                    lane_bist_wen;
  logic                    lane_bist_ren;
  logic [5:0]              lane_bist_addr;
  logic [63:0]             lane_bist_din;
  logic                    sample_bist_men;
  logic                    sample_bist_wen;
  logic                    sample_bist_ren;
  logic [7:0]              sample_bist_addr;
  logic [31:0]             sample_bist_din;

  // every pad is kept, because scan_in has no reader until the scan chains are stitched
  /* verilator lint_off ASSIGNIN */
  // west edge
  (* keep *)
  sg13g2_IOPadIn pad_w_core_clk (
    .pad(core_clk),
    .p2c(core_clk_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_clk (
    .pad(samp_clk),
    .p2c(samp_clk_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_0 (
    .pad(samp_data[0]),
    .p2c(samp_data_pad[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_1 (
    .pad(samp_data[1]),
    .p2c(samp_data_pad[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_2 (
    .pad(samp_data[2]),
    .p2c(samp_data_pad[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_3 (
    .pad(samp_data[3]),
    .p2c(samp_data_pad[3])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_4 (
    .pad(samp_data[4]),
    .p2c(samp_data_pad[4])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_5 (
    .pad(samp_data[5]),
    .p2c(samp_data_pad[5])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_6 (
    .pad(samp_data[6]),
    .p2c(samp_data_pad[6])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_7 (
    .pad(samp_data[7]),
    .p2c(samp_data_pad[7])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_8 (
    .pad(samp_data[8]),
    .p2c(samp_data_pad[8])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_9 (
    .pad(samp_data[9]),
    .p2c(samp_data_pad[9])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_10 (
    .pad(samp_data[10]),
    .p2c(samp_data_pad[10])
  );

  (* keep *)
  sg13g2_IOPadIn pad_w_samp_data_11 (
    .pad(samp_data[11]),
    .p2c(samp_data_pad[11])
  );

  (* keep *)
  sg13g2_IOPadVdd pad_w_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_w_vss_0 ();

  // east edge
  (* keep *)
  sg13g2_IOPadIn pad_e_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_e_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_e_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_pad)
  );

  (* keep *)
  sg13g2_IOPadTriOut16mA pad_e_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core),
    .c2p_en(spi_miso_en)
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_e_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_e_err_corr (
    .pad(err_corr),
    .c2p(err_corr_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_e_err_uncorr (
    .pad(err_uncorr),
    .c2p(err_uncorr_core)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_e_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_e_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss pad_e_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_e_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_e_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_e_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_e_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_e_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_e_iovss_1 ();

  // south edge
  (* keep *)
  sg13g2_IOPadIn pad_s_rst_n (
    .pad(rst_n),
    .p2c(rst_n_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_test_mode (
    .pad(test_mode),
    .p2c(test_mode_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_scan_en (
    .pad(scan_en),
    .p2c(scan_en_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_bist_en (
    .pad(bist_en),
    .p2c(bist_en_pad)
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_pad[0])
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_pad[1])
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_pad[2])
  );

  (* keep *)
  sg13g2_IOPadIn pad_s_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_pad[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_bist_done (
    .pad(bist_done),
    .c2p(bist_done_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA pad_s_bist_fail (
    .pad(bist_fail),
    .c2p(bist_fail_core)
  );

  (* keep *)
  sg13g2_IOPadVdd pad_s_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_s_vss_0 ();

  // north edge
  (* keep *)
  sg13g2_IOPadVdd pad_n_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_n_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss pad_n_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_n_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_n_iovdd_5 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_3 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_4 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_n_iovss_5 ();

  /* verilator lint_on ASSIGNIN */

  // scan chains are stitched after synthesis
  assign scan_out_core = '0;

  // test clock muxes
  clock_mux u_samp_clk_mux (
    .clk0(samp_clk_pad),
    .clk1(core_clk_pad),
    .select(test_mode_pad),
    .clk_out(samp_clk_tree)
  );

  clock_mux u_spi_clk_mux (
    .clk0(spi_sck_pad),
    .clk1(core_clk_pad),
    .select(test_mode_pad),
    .clk_out(spi_clk_tree)
  );

  // resets
  reset_control u_reset_control (
    .core_clk(core_clk_pad),
    .samp_clk(samp_clk_tree),
    .rst_n(rst_n_pad),
    .test_mode(test_mode_pad),
    .sample_reset(sample_reset),
    .core_rst_n(core_rst_n),
    .core_single_rst_n(core_single_rst_n),
    .samp_rst_n(samp_rst_n),
    .sample_reset_active(sample_reset_active)
  );

  // no reset here, so bist_mode has settled while rst_n is low and holds from the first cycle after release
  sync_bit u_bist_mode_sync (
    .clk(core_clk_pad),
    .rst_n(1'b1),
    .d(bist_en_pad),
    .q(bist_mode)
  );

  // sample domain
  sample_capture u_sample_capture (
    .clk(samp_clk_tree),
    .rst_n(samp_rst_n),
    .samp_data(samp_data_pad),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data)
  );

  sample_fifo u_sample_fifo (
    .write_clk(samp_clk_tree),
    .write_rst_n(samp_rst_n),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .read_clk(core_clk_pad),
    .read_rst_n(core_rst_n),
    .read_clear(fifo_clear),
    .read_pop(fifo_pop),
    .read_empty(fifo_empty),
    .read_data(fifo_read_data)
  );

  // sample buffer
  assign sample_inject_valid = inject_valid && (inject_kind == INJECT_SAMPLE);

  block_writer u_block_writer (
    .clk(core_clk_pad),
    .rst_n(core_rst_n),
    .single_rst_n(core_single_rst_n),
    .hold(sample_reset),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_read_data),
    .fifo_pop(fifo_pop),
    .fifo_clear(fifo_clear),
    .block_active(block_active),
    .block_buffer(block_buffer),
    .inject_valid(sample_inject_valid),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_two(inject_two),
    .inject_done(sample_inject_done),
    .write_valid(ram_write_valid),
    .write_buffer(ram_write_buffer),
    .write_addr(ram_write_addr),
    .write_data(ram_write_data),
    .ready(block_ready),
    .ready_buffer(block_ready_buffer),
    .overrun(overrun)
  );

  sample_buffer u_sample_buffer (
    .clk(core_clk_pad),
    .rst_n(core_single_rst_n),
    .bist_mode(bist_mode),
    .write_valid(ram_write_valid),
    .write_buffer(ram_write_buffer),
    .write_addr(ram_write_addr),
    .write_data(ram_write_data),
    .read_valid(ram_read_valid),
    .read_buffer(ram_read_buffer),
    .read_addr(ram_read_addr),
    .capture(ram_capture),
    .fresh(ram_fresh),
    .fresh_buffer(ram_fresh_buffer),
    .bist_men(sample_bist_men),
    .bist_wen(sample_bist_wen),
    .bist_ren(sample_bist_ren),
    .bist_addr(sample_bist_addr),
    .bist_din(sample_bist_din)
  );

  block_sequencer u_block_sequencer (
    .clk(core_clk_pad),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .ready(block_ready),
    .ready_buffer(block_ready_buffer),
    .pass_done(|pass_done),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .read_valid(ram_read_valid),
    .read_buffer(ram_read_buffer),
    .read_addr(ram_read_addr),
    .block_active(block_active),
    .block_buffer(block_buffer),
    .pass_length_valid(pass_length_valid),
    .pass_length(pass_length)
  );

  sample_distribution #(
    .LANES(LANES)
  ) u_sample_distribution (
    .clk(core_clk_pad),
    .rst_n(core_single_rst_n),
    .capture(ram_capture),
    .fresh(ram_fresh),
    .fresh_buffer(ram_fresh_buffer),
    .sample_word(lane_sample_word)
  );

  // lanes
  assign init_done = &lane_init_done;

  for (genvar i = 0; i < LANES; i++) begin : lane_slice
    logic lane_inject_valid;

    assign lane_inject_valid = inject_valid && (inject_lane == 3'(i)) && (inject_kind >= INJECT_STATE) && (inject_kind <= INJECT_ADDRESS);

    lane #(
      .LANE(i)
    ) u_lane (
      .clk(core_clk_pad),
      .rst_n(core_rst_n),
      .scan_en(scan_en_pad),
      .bist_mode(bist_mode),
      .init_done(lane_init_done[i]),
      .pass_start(pass_start),
      .pass_slot(pass_slot),
      .sample_word(lane_sample_word[i]),
      .restart_pending({restart_pending[2][i*6 +: 6], restart_pending[1][i*6 +: 6], restart_pending[0][i*6 +: 6]}),
      .inject_valid(lane_inject_valid),
      .inject_kind(inject_kind),
      .inject_bit_a(inject_bit_a),
      .inject_bit_b(inject_bit_b),
      .inject_two(inject_two),
      .inject_done(lane_inject_done[i]),
      .restart_clear(restart_clear[i]),
      .ch_err_set(ch_err_set[i]),
      .epoch(epoch[i]),
      .pass_done(pass_done[i]),
      .sample_corr(sample_corr[i]),
      .sample_uncorr(sample_uncorr[i]),
      .state_corr(state_corr[i]),
      .state_uncorr(state_uncorr[i]),
      .state_event_addr(state_event_addr[i]),
      .state_event_syndrome(state_event_syndrome[i]),
      .state_spi_req(state_spi_req[i]),
      .state_spi_we(state_spi_we),
      .state_spi_addr(state_spi_addr),
      .state_spi_wdata(state_spi_wdata),
      .state_spi_gnt(state_spi_gnt[i]),
      .state_scrub_req(state_scrub_req[i]),
      .state_scrub_lock(state_scrub_lock),
      .state_scrub_we(state_scrub_we),
      .state_scrub_addr(state_scrub_addr),
      .state_scrub_wdata(state_scrub_wdata),
      .state_scrub_gnt(state_scrub_gnt[i]),
      .state_rdata(state_rdata[i]),
      .dump_spi_req(dump_spi_req[i]),
      .dump_spi_we(dump_spi_we),
      .dump_spi_addr(dump_spi_addr),
      .dump_spi_wdata(dump_spi_wdata),
      .dump_spi_gnt(dump_spi_gnt[i]),
      .dump_scrub_req(dump_scrub_req[i]),
      .dump_scrub_lock(dump_scrub_lock),
      .dump_scrub_we(dump_scrub_we),
      .dump_scrub_addr(dump_scrub_addr),
      .dump_scrub_wdata(dump_scrub_wdata),
      .dump_scrub_gnt(dump_scrub_gnt[i]),
      .dump_rdata(dump_rdata[i]),
      .bist_men(lane_bist_men[i]),
      .bist_wen(lane_bist_wen),
      .bist_ren(lane_bist_ren),
      .bist_addr(lane_bist_addr),
      .bist_din(lane_bist_din)
    );
  end

  // host interface, registers, scrubber and BIST
  control #(
    .LANES(LANES)
  ) u_control (
    .clk(core_clk_pad),
    .rst_n(core_rst_n),
    .single_rst_n(core_single_rst_n),
    .scan_en(scan_en_pad),
    .bist_mode(bist_mode),
    .spi_clk(spi_clk_tree),
    .spi_rst_n(rst_n_pad),
    .spi_cs_n(spi_cs_n_pad),
    .spi_mosi(spi_mosi_pad),
    .spi_miso(spi_miso_core),
    .spi_miso_en(spi_miso_en),
    .irq(irq_core),
    .err_corr(err_corr_core),
    .err_uncorr(err_uncorr_core),
    .bist_done(bist_done_core),
    .bist_fail(bist_fail_core),
    .init_done(init_done),
    .sample_reset(sample_reset),
    .sample_reset_active(sample_reset_active),
    .block_active(block_active),
    .overrun(overrun),
    .pass_length_valid(pass_length_valid),
    .pass_length(pass_length),
    .sample_inject_done(sample_inject_done),
    .restart_pending(restart_pending),
    .inject_valid(inject_valid),
    .inject_kind(inject_kind),
    .inject_lane(inject_lane),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_two(inject_two),
    .lane_inject_done(lane_inject_done),
    .restart_clear(restart_clear),
    .ch_err_set(ch_err_set),
    .epoch(epoch),
    .sample_corr(sample_corr),
    .sample_uncorr(sample_uncorr),
    .state_corr(state_corr),
    .state_uncorr(state_uncorr),
    .state_event_addr(state_event_addr),
    .state_event_syndrome(state_event_syndrome),
    .state_spi_req(state_spi_req),
    .state_spi_we(state_spi_we),
    .state_spi_addr(state_spi_addr),
    .state_spi_wdata(state_spi_wdata),
    .state_spi_gnt(state_spi_gnt),
    .state_scrub_req(state_scrub_req),
    .state_scrub_lock(state_scrub_lock),
    .state_scrub_we(state_scrub_we),
    .state_scrub_addr(state_scrub_addr),
    .state_scrub_wdata(state_scrub_wdata),
    .state_scrub_gnt(state_scrub_gnt),
    .state_rdata(state_rdata),
    .dump_spi_req(dump_spi_req),
    .dump_spi_we(dump_spi_we),
    .dump_spi_addr(dump_spi_addr),
    .dump_spi_wdata(dump_spi_wdata),
    .dump_spi_gnt(dump_spi_gnt),
    .dump_scrub_req(dump_scrub_req),
    .dump_scrub_lock(dump_scrub_lock),
    .dump_scrub_we(dump_scrub_we),
    .dump_scrub_addr(dump_scrub_addr),
    .dump_scrub_wdata(dump_scrub_wdata),
    .dump_scrub_gnt(dump_scrub_gnt),
    .dump_rdata(dump_rdata),
    .lane_bist_men(lane_bist_men),
    .lane_bist_wen(lane_bist_wen),
    .lane_bist_ren(lane_bist_ren),
    .lane_bist_addr(lane_bist_addr),
    .lane_bist_din(lane_bist_din),
    .sample_bist_men(sample_bist_men),
    .sample_bist_wen(sample_bist_wen),
    .sample_bist_ren(sample_bist_ren),
    .sample_bist_addr(sample_bist_addr),
    .sample_bist_din(sample_bist_din),
    .sample_rdata(ram_capture)
  );

endmodule
