module reg_file #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic [2:0]                  rst_n,

  // host access
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic [18:0]                 write_data,
  output logic [47:0]                 read_data,
  output logic                        writable,
  input  logic [LANES*6-1:0]          restart_set,

  // control and status
  output logic                        sample_reset,
  output logic                        scrub_enable,
  input  logic                        sample_reset_active,
  input  logic                        block_active,
  input  logic                        bist_mode,
  input  logic                        overrun,
  input  logic                        pass_length_valid,
  input  logic [15:0]                 pass_length,

  // memory BIST result
  input  logic                        bist_done,
  input  logic                        bist_done_pulse,
  input  logic                        bist_fail,
  input  logic [2*LANES+1:0]          bist_fail_mask,

  // lanes
  output logic [2:0][LANES*6-1:0]     restart_pending,
  output logic                        inject_valid,
  output logic [2:0]                  inject_kind,
  output logic [2:0]                  inject_lane,
  output logic [5:0]                  inject_bit_a,
  output logic [5:0]                  inject_bit_b,
  output logic                        inject_two,
  input  logic [LANES-1:0]            lane_inject_done,
  input  logic                        sample_inject_done,
  input  logic [LANES-1:0][5:0]       restart_clear,
  input  logic [LANES-1:0][5:0]       ch_err_set,
  input  logic [LANES-1:0]            epoch,
  input  logic [LANES-1:0]            sample_corr,
  input  logic [LANES-1:0]            sample_uncorr,
  input  logic [LANES-1:0]            state_corr,
  input  logic [LANES-1:0]            state_uncorr,
  input  logic [LANES-1:0][5:0]       state_event_addr,
  input  logic [LANES-1:0][6:0]       state_event_syndrome,

  // scrubber and host read events
  input  logic                        scrub_corr,
  input  logic                        scrub_uncorr,
  input  logic                        scrub_macro,
  input  logic [2:0]                  scrub_lane,
  input  logic [5:0]                  scrub_word,
  input  logic [6:0]                  scrub_syndrome,
  input  logic                        host_corr,
  input  logic                        host_uncorr,
  input  logic                        host_macro,
  input  logic [2:0]                  host_lane,
  input  logic [5:0]                  host_word,
  input  logic [6:0]                  host_syndrome,

  // voted levels for the pins
  output logic                        irq,
  output logic                        err_corr,
  output logic                        err_uncorr,
  output logic                        bist_done_level,
  output logic                        bist_fail_level
);

  localparam int CHANNELS = LANES * 6;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERR = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] ADDRESS_CORR_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_UNCORR_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_ERR_LOG = 8'h08;
  localparam logic [7:0] ADDRESS_PASS_MAX = 8'h09;
  localparam logic [7:0] ADDRESS_CH_ERR = 8'h0A;
  localparam logic [7:0] ADDRESS_INJECT = 8'h0B;
  localparam logic [7:0] ADDRESS_BIST = 8'h0C;

  localparam logic [31:0] ID_TAG = 32'h424C_4352;

  localparam logic [1:0] SOURCE_SAMPLE = 2'd0;
  localparam logic [1:0] SOURCE_STATE = 2'd1;
  localparam logic [1:0] SOURCE_SCRUB = 2'd2;
  localparam logic [1:0] SOURCE_HOST = 2'd3;

  logic [2:0][1:0]          control_all;
  logic [2:0][8:0]          error_all;
  logic [2:0][2:0]          irq_status_all;
  logic [2:0][2:0]          irq_enable_all;
  logic [2:0][15:0]         corr_count_all;
  logic [2:0][15:0]         uncorr_count_all;
  logic [2:0][20:0]         error_log_all;
  logic [2:0][15:0]         pass_max_all;
  logic [2:0][CHANNELS-1:0] channel_error_all;
  logic [2:0][18:0]         inject_all;
  logic [2:0][4:0]          levels_all;
  logic [2:0]               level_phase_all;

  logic [1:0]               control;
  logic [8:0]               error;
  logic [2:0]               irq_status;
  logic [2:0]               irq_enable;
  logic [15:0]              corr_count;
  logic [15:0]              uncorr_count;
  logic [20:0]              error_log;
  logic [15:0]              pass_max;
  logic [CHANNELS-1:0]      channel_error;
  logic [18:0]              inject;
  logic [4:0]               levels;

  logic [8:0]               error_set;
  logic [2:0]               irq_set;
  logic                     corr_event;
  logic                     uncorr_event;
  logic                     log_valid;
  logic [19:0]              log_entry;
  logic                     inject_clear;

  // events
  assign error_set[0] = |sample_corr;
  assign error_set[1] = |sample_uncorr;
  assign error_set[2] = |state_corr;
  assign error_set[3] = |state_uncorr;
  assign error_set[4] = scrub_corr;
  assign error_set[5] = scrub_uncorr;
  assign error_set[6] = host_corr;
  assign error_set[7] = host_uncorr;
  assign error_set[8] = overrun;

  assign corr_event = error_set[0] || error_set[2] || error_set[4] || error_set[6];
  assign uncorr_event = error_set[1] || error_set[3] || error_set[5] || error_set[7];

  assign irq_set[0] = |epoch;
  assign irq_set[1] = |error_set;
  assign irq_set[2] = bist_done_pulse;

  assign inject_clear = (|lane_inject_done) || sample_inject_done;

  // error log entry, one source per cycle: syndrome, word, lane, macro, source, uncorrectable
  always_comb begin
    log_valid = 1'b0;
    log_entry = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (sample_corr[l] || sample_uncorr[l]) begin
        log_valid = 1'b1;
        log_entry = {7'd0, 6'd0, 3'(l), 1'b0, SOURCE_SAMPLE, sample_uncorr[l]};
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (state_corr[l] || state_uncorr[l]) begin
        log_valid = 1'b1;
        log_entry = {state_event_syndrome[l], state_event_addr[l], 3'(l), 1'b0, SOURCE_STATE, state_uncorr[l]};
      end
    end
    if (host_corr || host_uncorr) begin
      log_valid = 1'b1;
      log_entry = {host_syndrome, host_word, host_lane, host_macro, SOURCE_HOST, host_uncorr};
    end
    if (scrub_corr || scrub_uncorr) begin
      log_valid = 1'b1;
      log_entry = {scrub_syndrome, scrub_word, scrub_lane, scrub_macro, SOURCE_SCRUB, scrub_uncorr};
    end
  end

  // three copies
  for (genvar i = 0; i < 3; i++) begin : g_copy
    reg_file_copy #(
      .CHANNELS(CHANNELS)
    ) u_copy (
      .clk(clk),
      .rst_n(rst_n[i]),
      .control_all(control_all),
      .error_all(error_all),
      .irq_status_all(irq_status_all),
      .irq_enable_all(irq_enable_all),
      .corr_count_all(corr_count_all),
      .uncorr_count_all(uncorr_count_all),
      .error_log_all(error_log_all),
      .pass_max_all(pass_max_all),
      .channel_error_all(channel_error_all),
      .restart_pending_all(restart_pending),
      .inject_all(inject_all),
      .levels_all(levels_all),
      .level_phase_all(level_phase_all),
      .write(write),
      .address(address),
      .write_data(write_data),
      .error_set(error_set),
      .irq_set(irq_set),
      .corr_event(corr_event),
      .uncorr_event(uncorr_event),
      .log_valid(log_valid),
      .log_entry(log_entry),
      .pass_valid(pass_length_valid),
      .pass_length(pass_length),
      .channel_error_set(ch_err_set),
      .restart_clear(restart_clear),
      .restart_set(restart_set),
      .inject_clear(inject_clear),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .control(control_all[i]),
      .error(error_all[i]),
      .irq_status(irq_status_all[i]),
      .irq_enable(irq_enable_all[i]),
      .corr_count(corr_count_all[i]),
      .uncorr_count(uncorr_count_all[i]),
      .error_log(error_log_all[i]),
      .pass_max(pass_max_all[i]),
      .channel_error(channel_error_all[i]),
      .restart_pending(restart_pending[i]),
      .inject(inject_all[i]),
      .levels(levels_all[i]),
      .level_phase(level_phase_all[i])
    );
  end

  // votes for reads and outputs
  vote3 #(.WIDTH(2)) u_vote_control (
    .a(control_all[0]),
    .b(control_all[1]),
    .c(control_all[2]),
    .y(control)
  );

  vote3 #(.WIDTH(9)) u_vote_error (
    .a(error_all[0]),
    .b(error_all[1]),
    .c(error_all[2]),
    .y(error)
  );

  vote3 #(.WIDTH(3)) u_vote_irq_status (
    .a(irq_status_all[0]),
    .b(irq_status_all[1]),
    .c(irq_status_all[2]),
    .y(irq_status)
  );

  vote3 #(.WIDTH(3)) u_vote_irq_enable (
    .a(irq_enable_all[0]),
    .b(irq_enable_all[1]),
    .c(irq_enable_all[2]),
    .y(irq_enable)
  );

  vote3 #(.WIDTH(16)) u_vote_corr_count (
    .a(corr_count_all[0]),
    .b(corr_count_all[1]),
    .c(corr_count_all[2]),
    .y(corr_count)
  );

  vote3 #(.WIDTH(16)) u_vote_uncorr_count (
    .a(uncorr_count_all[0]),
    .b(uncorr_count_all[1]),
    .c(uncorr_count_all[2]),
    .y(uncorr_count)
  );

  vote3 #(.WIDTH(21)) u_vote_error_log (
    .a(error_log_all[0]),
    .b(error_log_all[1]),
    .c(error_log_all[2]),
    .y(error_log)
  );

  vote3 #(.WIDTH(16)) u_vote_pass_max (
    .a(pass_max_all[0]),
    .b(pass_max_all[1]),
    .c(pass_max_all[2]),
    .y(pass_max)
  );

  vote3 #(.WIDTH(CHANNELS)) u_vote_channel_error (
    .a(channel_error_all[0]),
    .b(channel_error_all[1]),
    .c(channel_error_all[2]),
    .y(channel_error)
  );

  vote3 #(.WIDTH(19)) u_vote_inject (
    .a(inject_all[0]),
    .b(inject_all[1]),
    .c(inject_all[2]),
    .y(inject)
  );

  vote3 #(.WIDTH(5)) u_vote_levels (
    .a(levels_all[0]),
    .b(levels_all[1]),
    .c(levels_all[2]),
    .y(levels)
  );

  assign sample_reset = control[0];
  assign scrub_enable = control[1];

  assign inject_valid = (inject[2:0] != 3'd0);
  assign inject_kind = inject[2:0];
  assign inject_lane = inject[5:3];
  assign inject_bit_a = inject[11:6];
  assign inject_bit_b = inject[17:12];
  assign inject_two = inject[18];

  assign irq = levels[0];
  assign err_corr = levels[1];
  assign err_uncorr = levels[2];
  assign bist_done_level = levels[3];
  assign bist_fail_level = levels[4];

  // host read
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = {12'd0, 4'(LANES), ID_TAG};
      ADDRESS_CONTROL: read_data = {46'd0, control};
      ADDRESS_STATUS: read_data = {43'd0, bist_mode, bist_fail, bist_done, block_active, sample_reset_active};
      ADDRESS_ERR: read_data = {39'd0, error};
      ADDRESS_IRQ_STATUS: read_data = {45'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {45'd0, irq_enable};
      ADDRESS_CORR_COUNT: read_data = {32'd0, corr_count};
      ADDRESS_UNCORR_COUNT: read_data = {32'd0, uncorr_count};
      ADDRESS_ERR_LOG: read_data = {27'd0, error_log};
      ADDRESS_PASS_MAX: read_data = {32'd0, pass_max};
      ADDRESS_CH_ERR: read_data = 48'(channel_error);
      ADDRESS_INJECT: read_data = {29'd0, inject};
      ADDRESS_BIST: read_data = 48'({bist_fail_mask, bist_fail, bist_done});
      default: read_data = '0;
    endcase
  end

  always_comb begin
    case (address)
      ADDRESS_CONTROL,
      ADDRESS_ERR,
      ADDRESS_IRQ_STATUS,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_CORR_COUNT,
      ADDRESS_UNCORR_COUNT,
      ADDRESS_ERR_LOG,
      ADDRESS_PASS_MAX,
      ADDRESS_INJECT: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  // the pins' two-cycle path is true only while a level never changes in two successive cycles
  levels_held: assert property (@(posedge clk) disable iff (!rst_n[0]) $changed(levels) |=> $stable(levels));

endmodule
