`timescale 1ns/1ps

module upset_tb;

  localparam real CORE_PERIOD = 7.519;
  localparam real SAMP_PERIOD = 48.876;
  localparam real SAMP_DELAY = 10.0;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_SETUP = 22.5;
  localparam real SPI_GAP = 500.0;
  localparam int BLOCK = 512;
  localparam real BLOCK_TIME = BLOCK * SAMP_PERIOD;
  localparam int STREAM_LENGTH = 96 * BLOCK;
  localparam int MESSAGE_LIMIT = 20;
  localparam real TIME_LIMIT = 3.5e6;

  // vector layout of the reference model's workload run
  localparam int VECTOR_CHANNELS = 30;
  localparam int MAX_EPOCHS = 32;
  localparam int SLOTS = 6;

  localparam logic [7:0] CMD_NOP = 8'h00;
  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_ERR = 16'h0003;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] REG_CORR_COUNT = 16'h0006;
  localparam logic [15:0] REG_UNCORR_COUNT = 16'h0007;
  localparam logic [15:0] REG_PASS_MAX = 16'h0009;
  localparam logic [15:0] REG_CH_ERR = 16'h000A;

  localparam int READY = 7;
  localparam int INIT = 6;
  localparam int REFUSED = 5;
  localparam int CORRECTED = 4;
  localparam int UNCORR = 3;

  localparam int PASS_LIMIT = 550;
  localparam int ACC_PROMPT = 7;

  // synchronizer bits of the pointer crossing that are upset
  localparam int WRITE_SYNC_BIT = 2;
  localparam int READ_SYNC_BIT = 1;

  typedef enum {
    RESET_STAGE1,
    RESET_STAGE2,
    WRITE_GRAY,
    READ_GRAY,
    WRITE_SYNC_STAGE1,
    WRITE_SYNC_STAGE2,
    READ_SYNC_STAGE1,
    READ_SYNC_STAGE2,
    WRITE_BINARY,
    READ_BINARY
  } target_t;

  typedef struct {
    target_t target;
    int      copy;
    int      bit_index;
  } upset_t;

  localparam int UPSETS = 14;

  // copy 0 comes last, since its reset also reaches registers outside the triplicated logic
  upset_t schedule [UPSETS] = '{
    '{RESET_STAGE1, 1, 0},
    '{RESET_STAGE2, 1, 0},
    '{RESET_STAGE1, 2, 0},
    '{RESET_STAGE2, 2, 0},
    '{WRITE_GRAY, 1, 1},
    '{READ_GRAY, 2, 0},
    '{WRITE_SYNC_STAGE1, 0, WRITE_SYNC_BIT},
    '{WRITE_SYNC_STAGE2, 1, WRITE_SYNC_BIT},
    '{READ_SYNC_STAGE1, 2, READ_SYNC_BIT},
    '{READ_SYNC_STAGE2, 0, READ_SYNC_BIT},
    '{WRITE_BINARY, 2, 3},
    '{READ_BINARY, 1, 2},
    '{RESET_STAGE1, 0, 0},
    '{RESET_STAGE2, 0, 0}
  };

  // pins, shared by the upset chip and its reference
  logic        core_clk = 1'b0;
  logic        samp_clk = 1'b0;
  logic [11:0] samp_data = 12'h000;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  wire         spi_miso;
  wire         irq;
  wire         err_corr;
  wire         err_uncorr;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;
  wire         reference_miso;
  wire         reference_irq;
  wire         reference_err_corr;
  wire         reference_err_uncorr;
  wire  [3:0]  reference_scan_out;
  wire         reference_bist_done;
  wire         reference_bist_fail;

  blanes_corr dut (
    .core_clk(core_clk),
    .samp_clk(samp_clk),
    .samp_data(samp_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .err_corr(err_corr),
    .err_uncorr(err_uncorr),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // the same chip with the same inputs and no upset
  blanes_corr reference (
    .core_clk(core_clk),
    .samp_clk(samp_clk),
    .samp_data(samp_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(reference_miso),
    .irq(reference_irq),
    .err_corr(reference_err_corr),
    .err_uncorr(reference_err_uncorr),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .scan_in(4'h0),
    .scan_out(reference_scan_out),
    .bist_done(reference_bist_done),
    .bist_fail(reference_bist_fail)
  );

  // clocks
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  // vectors
  logic [11:0] stream [STREAM_LENGTH];
  logic [47:0] channel_config [VECTOR_CHANNELS * 3];
  logic [47:0] expected_dump [2 * VECTOR_CHANNELS * MAX_EPOCHS * 3];
  logic [15:0] expected_count [2 * VECTOR_CHANNELS];
  logic [31:0] expected_close [2 * VECTOR_CHANNELS * MAX_EPOCHS];

  initial begin
    $readmemh("tb/vectors/samples.hex", stream);
    $readmemh("tb/vectors/workload_config.hex", channel_config);
    $readmemh("tb/vectors/workload_dumps.hex", expected_dump);
    $readmemh("tb/vectors/workload_counts.hex", expected_count);
    $readmemh("tb/vectors/workload_closes.hex", expected_close);
  end

  // results
  int    passed = 0;
  int    failed = 0;
  string window_failure = "";
  string verdicts [$];
  string window_label = "";
  int    reached = 0;

  task automatic finish();
    if (window_label != "" && window_failure != "") begin
      verdicts.push_back($sformatf("%s reached the pins: %s", window_label, window_failure));
      reached++;
    end
    foreach (verdicts[n]) begin
      $display("%s", verdicts[n]);
    end
    $display("%0d of %0d upsets reached the pins", reached, verdicts.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "upset failed");
    end
    $finish;
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (window_failure == "") begin
      window_failure = $sformatf("%0.1f ns, %s", $realtime, message);
    end
    if (failed <= MESSAGE_LIMIT) begin
      $error("%0.1f ns: %s", $realtime, message);
    end
  endtask

  // a raised level or a faulty status repeats on every cycle or frame, so it counts once in a window
  task automatic check_once(input bit condition, inout bit reported, input string message);
    if (condition) begin
      passed++;
    end else if (!reported) begin
      reported = 1'b1;
      check(1'b0, message);
    end
  endtask

  // sample clock, data launched SAMP_DELAY after each rising edge
  bit  samp_run = 1'b1;
  bit  samp_idle = 1'b0;
  int  driven = -1000000;
  real zero_time = 1.0e12;

  function automatic logic [11:0] sample_at(input int position);
    if (position < 0) begin
      return 12'h000;
    end
    return stream[position % STREAM_LENGTH];
  endfunction

  initial begin
    forever begin
      if (!samp_run) begin
        samp_idle = 1'b1;
        wait (samp_run);
        samp_idle = 1'b0;
      end
      samp_clk = 1'b1;
      if (driven == 0) begin
        zero_time = $realtime;
      end
      #(SAMP_DELAY);
      driven++;
      samp_data = sample_at(driven);
      #(SAMP_PERIOD / 2.0 - SAMP_DELAY);
      samp_clk = 1'b0;
      #(SAMP_PERIOD / 2.0);
    end
  end

  // level pins of both chips on each core cycle, all low in a clean run with only ERROR enabled as an interrupt
  bit watching = 1'b0;
  bit pins_raised = 1'b0;
  longint pin_cycles = 0;

  wire [8:0] dut_levels = {irq, err_corr, err_uncorr, bist_done, bist_fail, scan_out};
  wire [8:0] reference_levels = {reference_irq, reference_err_corr, reference_err_uncorr, reference_bist_done,
                                 reference_bist_fail, reference_scan_out};

  always @(negedge core_clk) begin
    if (watching) begin
      pin_cycles++;
      if (dut_levels !== 9'h0 || reference_levels !== 9'h0) begin
        check_once(1'b0, pins_raised, $sformatf("{irq, err_corr, err_uncorr, bist_done, bist_fail, scan_out} %b, reference chip %b",
                                                dut_levels, reference_levels));
      end
    end
  end

  // spi host, mode 0, miso sampled SPI_SETUP before each rising edge
  real         cs_rise_time = -1.0e9;
  logic [71:0] miso_word;
  logic [71:0] reference_word;

  task automatic frame(input logic [71:0] mosi_word);
    real start;
    real rise;
    if ($realtime < cs_rise_time + SPI_GAP) begin
      #(cs_rise_time + SPI_GAP - $realtime);
    end
    start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[71];
    for (int k = 0; k < 72; k++) begin
      rise = start + SPI_LEAD + 2.0 * SPI_HALF * real'(k);
      #(rise - SPI_SETUP - $realtime);
      miso_word[71 - k] = spi_miso;
      reference_word[71 - k] = reference_miso;
      #(rise - $realtime);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      spi_mosi = (k < 71) ? mosi_word[70 - k] : 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
  endtask

  // each frame carries the response to the command before it
  logic [7:0]  previous_command = CMD_NOP;
  logic [15:0] previous_address = 16'h0000;
  bit          previous_sent = 1'b0;
  logic [47:0] response_data;
  logic [47:0] reference_data;
  bit          response_faulty = 1'b0;
  bit          reference_faulty = 1'b0;
  int          frames = 0;

  function automatic string response_fault(input logic [71:0] word);
    if (word[64 + READY] !== 1'b1 || word[64 + INIT] !== 1'b0 || word[64 + REFUSED] !== 1'b0 ||
        word[63:48] !== previous_address) begin
      return $sformatf("status %02h and address %04h", word[71:64], word[63:48]);
    end
    if (word[64 + CORRECTED] !== 1'b0 || word[64 + UNCORR] !== 1'b0 || word[66:64] !== 3'b000) begin
      return $sformatf("an error in status %02h", word[71:64]);
    end
    return "";
  endfunction

  task automatic command(input logic [7:0] code, input logic [15:0] address, input logic [47:0] data = 48'h0);
    string name;
    string fault;
    frame({code, address, data});
    frames++;
    response_data = miso_word[47:0];
    reference_data = reference_word[47:0];
    if (previous_sent) begin
      name = $sformatf("response to %s %04h", previous_command == CMD_READ ? "READ" :
                       previous_command == CMD_WRITE ? "WRITE" : "NOP", previous_address);
      fault = response_fault(miso_word);
      check_once(fault == "", response_faulty, $sformatf("%s has %s", name, fault));
      fault = response_fault(reference_word);
      check_once(fault == "", reference_faulty, $sformatf("reference chip: %s has %s", name, fault));
    end
    previous_command = code;
    previous_address = address;
    previous_sent = 1'b1;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [47:0] data);
    command(CMD_READ, address);
    command(CMD_NOP, 16'h0000);
    data = response_data;
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [47:0] value, input string name);
    logic [47:0] data;
    read_word(address, data);
    check(data === value, $sformatf("%s reads %012h, expected %012h", name, data, value));
    check(reference_data === value, $sformatf("reference chip: %s reads %012h, expected %012h", name, reference_data, value));
  endtask

  // addresses
  int channels = 0;

  function automatic logic [15:0] state_address(input int ch, input int word);
    return 16'h1000 + 16'((ch / SLOTS) * 64 + (ch % SLOTS) * 10 + word);
  endfunction

  function automatic logic [15:0] dump_address(input int ch, input int bank, input int k);
    return 16'h2000 + 16'((ch / SLOTS) * 64 + bank * 32 + (ch % SLOTS) * 3 + k);
  endfunction

  // dumps against the model, read once the specification's two block times after their last sample have passed
  int next_epoch [VECTOR_CHANNELS];
  int dumps_checked = 0;

  function automatic int required_epochs(input int ch);
    return int'(expected_count[ch][15:8]);
  endfunction

  function automatic real dump_due(input int ch);
    int taken;
    taken = int'(expected_close[ch * MAX_EPOCHS + next_epoch[ch]]);
    return zero_time + real'(taken - 1) * SAMP_PERIOD + 2.0 * BLOCK_TIME;
  endfunction

  function automatic bit dumps_done();
    for (int ch = 0; ch < channels; ch++) begin
      if (next_epoch[ch] < required_epochs(ch)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic service();
    int          due [VECTOR_CHANNELS];
    int          count;
    int          ch;
    logic [47:0] expected;
    count = 0;
    for (int n = 0; n < channels; n++) begin
      if (next_epoch[n] < required_epochs(n) && $realtime >= dump_due(n)) begin
        due[count] = n;
        count++;
      end
    end
    for (int n = 0; n <= 3 * count; n++) begin
      if (n < 3 * count) begin
        command(CMD_READ, dump_address(due[n / 3], next_epoch[due[n / 3]] % 2, n % 3));
      end else if (count > 0) begin
        command(CMD_NOP, 16'h0000);
      end
      if (n > 0) begin
        ch = due[(n - 1) / 3];
        expected = expected_dump[(ch * MAX_EPOCHS + next_epoch[ch]) * 3 + (n - 1) % 3];
        check(response_data === expected, $sformatf("channel %0d epoch %0d dump word %0d reads %012h, model %012h", ch,
                                                    next_epoch[ch], (n - 1) % 3, response_data, expected));
        check(reference_data === expected, $sformatf("reference chip: channel %0d epoch %0d dump word %0d reads %012h, model %012h",
                                                     ch, next_epoch[ch], (n - 1) % 3, reference_data, expected));
      end
    end
    for (int n = 0; n < count; n++) begin
      next_epoch[due[n]]++;
    end
    dumps_checked += count;
  endtask

  // registers that stay clear in a clean run
  int register_turn = 0;

  task automatic read_register();
    logic [47:0] data;
    case (register_turn % 5)
      0: expect_word(REG_ERR, 48'h0, "ERR");
      1: expect_word(REG_CH_ERR, 48'h0, "CH_ERR");
      2: begin
        read_word(REG_STATUS, data);
        check(data[0] === 1'b0 && data[47:2] === 46'h0, $sformatf("STATUS reads %012h", data));
      end
      3: expect_word(REG_CORR_COUNT, 48'h0, "CORR_COUNT");
      default: expect_word(REG_UNCORR_COUNT, 48'h0, "UNCORR_COUNT");
    endcase
    register_turn++;
  endtask

  task automatic traffic_for(input real duration);
    real deadline;
    deadline = $realtime + duration;
    while ($realtime < deadline) begin
      service();
      read_register();
    end
  endtask

  // prompt sums of every channel as written back at its last pass, against the reference chip
  // A differing word is read once more, because after an upset the scrubber of the upset chip can be at another
  // word, and a read that it stalls can then fall on the other side of a swap.
  int sums_compared = 0;

  task automatic sweep_channels();
    string       differing;
    logic [47:0] sums [VECTOR_CHANNELS];
    logic [47:0] reference_sums [VECTOR_CHANNELS];
    service();
    for (int ch = 0; ch <= channels; ch++) begin
      if (ch < channels) begin
        command(CMD_READ, state_address(ch, ACC_PROMPT));
      end else begin
        command(CMD_NOP, 16'h0000);
      end
      if (ch > 0) begin
        sums[ch - 1] = response_data;
        reference_sums[ch - 1] = reference_data;
      end
    end
    differing = "";
    for (int ch = 0; ch < channels; ch++) begin
      if (sums[ch] !== reference_sums[ch]) begin
        read_word(state_address(ch, ACC_PROMPT), sums[ch]);
        reference_sums[ch] = reference_data;
      end
      if (sums[ch] === reference_sums[ch]) begin
        passed++;
      end else if (differing == "") begin
        differing = $sformatf("prompt sums of channel %0d read %012h, reference chip %012h", ch, sums[ch], reference_sums[ch]);
      end else begin
        differing = {differing, $sformatf(", channel %0d", ch)};
      end
      sums_compared++;
    end
    if (differing != "") begin
      check(1'b0, differing);
    end
  endtask

  // the flip-flops that are upset, as three copies of one bit
  function automatic logic [2:0] copies_of(input target_t target, input int b);
    case (target)
      RESET_STAGE1: return {dut.u_reset_control.core_reset[2].u_sync.stage1, dut.u_reset_control.core_reset[1].u_sync.stage1,
                            dut.u_reset_control.core_reset[0].u_sync.stage1};
      RESET_STAGE2: return {dut.u_reset_control.core_reset[2].u_sync.stage2, dut.u_reset_control.core_reset[1].u_sync.stage2,
                            dut.u_reset_control.core_reset[0].u_sync.stage2};
      WRITE_GRAY: return {dut.u_sample_fifo.write_gray[2][b], dut.u_sample_fifo.write_gray[1][b],
                          dut.u_sample_fifo.write_gray[0][b]};
      READ_GRAY: return {dut.u_sample_fifo.read_copy[2].read_gray_q[b], dut.u_sample_fifo.read_copy[1].read_gray_q[b],
                         dut.u_sample_fifo.read_copy[0].read_gray_q[b]};
      WRITE_SYNC_STAGE1: return {dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1,
                                 dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1,
                                 dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1};
      WRITE_SYNC_STAGE2: return {dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2,
                                 dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2,
                                 dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2};
      READ_SYNC_STAGE1: return {dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1,
                                dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1,
                                dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1};
      READ_SYNC_STAGE2: return {dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2,
                                dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2,
                                dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2};
      WRITE_BINARY: return {dut.u_sample_fifo.write_binary[2][b], dut.u_sample_fifo.write_binary[1][b],
                            dut.u_sample_fifo.write_binary[0][b]};
      default: return {dut.u_sample_fifo.read_copy[2].read_binary_q[b], dut.u_sample_fifo.read_copy[1].read_binary_q[b],
                       dut.u_sample_fifo.read_copy[0].read_binary_q[b]};
    endcase
  endfunction

  // the register keeps the flipped bit until its next clock edge
  task automatic flip(input target_t target, input int copy, input int b);
    case (target)
      RESET_STAGE1: case (copy)
        0: dut.u_reset_control.core_reset[0].u_sync.stage1 = !dut.u_reset_control.core_reset[0].u_sync.stage1;
        1: dut.u_reset_control.core_reset[1].u_sync.stage1 = !dut.u_reset_control.core_reset[1].u_sync.stage1;
        default: dut.u_reset_control.core_reset[2].u_sync.stage1 = !dut.u_reset_control.core_reset[2].u_sync.stage1;
      endcase
      RESET_STAGE2: case (copy)
        0: dut.u_reset_control.core_reset[0].u_sync.stage2 = !dut.u_reset_control.core_reset[0].u_sync.stage2;
        1: dut.u_reset_control.core_reset[1].u_sync.stage2 = !dut.u_reset_control.core_reset[1].u_sync.stage2;
        default: dut.u_reset_control.core_reset[2].u_sync.stage2 = !dut.u_reset_control.core_reset[2].u_sync.stage2;
      endcase
      WRITE_GRAY: case (copy)
        0: dut.u_sample_fifo.write_gray[0][b] = !dut.u_sample_fifo.write_gray[0][b];
        1: dut.u_sample_fifo.write_gray[1][b] = !dut.u_sample_fifo.write_gray[1][b];
        default: dut.u_sample_fifo.write_gray[2][b] = !dut.u_sample_fifo.write_gray[2][b];
      endcase
      READ_GRAY: case (copy)
        0: dut.u_sample_fifo.read_copy[0].read_gray_q[b] = !dut.u_sample_fifo.read_copy[0].read_gray_q[b];
        1: dut.u_sample_fifo.read_copy[1].read_gray_q[b] = !dut.u_sample_fifo.read_copy[1].read_gray_q[b];
        default: dut.u_sample_fifo.read_copy[2].read_gray_q[b] = !dut.u_sample_fifo.read_copy[2].read_gray_q[b];
      endcase
      WRITE_SYNC_STAGE1: case (copy)
        0: dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1 =
             !dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1;
        1: dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1 =
             !dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1;
        default: dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1 =
                   !dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage1;
      endcase
      WRITE_SYNC_STAGE2: case (copy)
        0: dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2 =
             !dut.u_sample_fifo.crossing[0].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2;
        1: dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2 =
             !dut.u_sample_fifo.crossing[1].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2;
        default: dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2 =
                   !dut.u_sample_fifo.crossing[2].bits[WRITE_SYNC_BIT].u_write_pointer_sync.stage2;
      endcase
      READ_SYNC_STAGE1: case (copy)
        0: dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1 =
             !dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1;
        1: dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1 =
             !dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1;
        default: dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1 =
                   !dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage1;
      endcase
      READ_SYNC_STAGE2: case (copy)
        0: dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2 =
             !dut.u_sample_fifo.crossing[0].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2;
        1: dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2 =
             !dut.u_sample_fifo.crossing[1].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2;
        default: dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2 =
                   !dut.u_sample_fifo.crossing[2].bits[READ_SYNC_BIT].u_read_pointer_sync.stage2;
      endcase
      WRITE_BINARY: case (copy)
        0: dut.u_sample_fifo.write_binary[0][b] = !dut.u_sample_fifo.write_binary[0][b];
        1: dut.u_sample_fifo.write_binary[1][b] = !dut.u_sample_fifo.write_binary[1][b];
        default: dut.u_sample_fifo.write_binary[2][b] = !dut.u_sample_fifo.write_binary[2][b];
      endcase
      default: case (copy)
        0: dut.u_sample_fifo.read_copy[0].read_binary_q[b] = !dut.u_sample_fifo.read_copy[0].read_binary_q[b];
        1: dut.u_sample_fifo.read_copy[1].read_binary_q[b] = !dut.u_sample_fifo.read_copy[1].read_binary_q[b];
        default: dut.u_sample_fifo.read_copy[2].read_binary_q[b] = !dut.u_sample_fifo.read_copy[2].read_binary_q[b];
      endcase
    endcase
  endtask

  function automatic string target_name(input target_t target, input int b);
    case (target)
      RESET_STAGE1: return "stage 1 of the core reset synchronizer";
      RESET_STAGE2: return "stage 2 of the core reset synchronizer";
      WRITE_GRAY: return $sformatf("bit %0d of the FIFO write Gray pointer", b);
      READ_GRAY: return $sformatf("bit %0d of the FIFO read Gray pointer", b);
      WRITE_SYNC_STAGE1: return $sformatf("stage 1 of the write pointer synchronizer, bit %0d", b);
      WRITE_SYNC_STAGE2: return $sformatf("stage 2 of the write pointer synchronizer, bit %0d", b);
      READ_SYNC_STAGE1: return $sformatf("stage 1 of the read pointer synchronizer, bit %0d", b);
      READ_SYNC_STAGE2: return $sformatf("stage 2 of the read pointer synchronizer, bit %0d", b);
      WRITE_BINARY: return $sformatf("bit %0d of the FIFO write binary pointer", b);
      default: return $sformatf("bit %0d of the FIFO read binary pointer", b);
    endcase
  endfunction

  function automatic bit sample_side(input target_t target);
    return target inside {WRITE_GRAY, READ_SYNC_STAGE1, READ_SYNC_STAGE2, WRITE_BINARY};
  endfunction

  // +double=NAME upsets the same bit in two copies for every upset of that target
  string double_target = "";

  function automatic logic [2:0] copy_mask(input upset_t upset);
    logic [2:0] mask;
    mask = 3'(1 << upset.copy);
    if (double_target == upset.target.name()) begin
      mask |= 3'(1 << ((upset.copy + 1) % 3));
    end
    return mask;
  endfunction

  // FIFO bits flip while the FIFO is empty, where a wrong pointer would make the reader take a stale entry
  task automatic upset_now(input upset_t upset, input logic [2:0] mask, input string label);
    logic [2:0] original;
    logic [2:0] present;
    logic [2:0] held_low;
    bit         fifo_target;
    fifo_target = !(upset.target inside {RESET_STAGE1, RESET_STAGE2});
    do begin
      if (sample_side(upset.target)) begin
        @(negedge samp_clk);
      end else begin
        @(negedge core_clk);
      end
    end while (fifo_target && dut.fifo_empty !== 3'b111);

    original = copies_of(upset.target, upset.bit_index);
    for (int copy = 0; copy < 3; copy++) begin
      if (mask[copy]) begin
        flip(upset.target, copy, upset.bit_index);
      end
    end
    present = copies_of(upset.target, upset.bit_index);
    $display("%0.1f ns: %s", $realtime, label);
    check(present === (original ^ mask), $sformatf("%s did not take (%b before, %b after)", label, original, present));

    // a reset copy is held low for part of a cycle or a whole one, and the other copies never
    if (!fifo_target) begin
      held_low = 3'b000;
      for (int edge_count = 0; edge_count < 3; edge_count++) begin
        #0.1;
        held_low |= ~dut.core_rst_n;
        @(negedge core_clk);
      end
      check(held_low === mask, $sformatf("%s reset copies %b, expected %b", label, held_low, mask));
    end

    // the voted feedback rewrites the copy within two edges of its clock
    repeat (2) begin
      if (sample_side(upset.target)) begin
        @(posedge samp_clk);
      end else begin
        @(posedge core_clk);
      end
    end
    #0.1;
    present = copies_of(upset.target, upset.bit_index);
    check(present === 3'b000 || present === 3'b111, $sformatf("%s: copies still differ (%b)", label, present));
  endtask

  function automatic string copy_list(input logic [2:0] mask);
    string text;
    text = "";
    for (int copy = 0; copy < 3; copy++) begin
      if (mask[copy]) begin
        text = {text, text == "" ? "" : " and ", $sformatf("%0d", copy)};
      end
    end
    return text;
  endfunction

  // bring-up as the integration notes give it
  task automatic bring_up();
    logic [47:0] data;
    #(CORE_PERIOD);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;

    for (int attempt = 0; attempt < 8; attempt++) begin
      frame({CMD_READ, REG_ID, 48'h0});
      frame({CMD_NOP, 16'h0000, 48'h0});
      if (miso_word[64 + READY] === 1'b1 && miso_word[64 + INIT] === 1'b0) begin
        break;
      end
    end
    previous_command = CMD_NOP;
    previous_sent = 1'b1;
    watching = 1'b1;
    read_word(REG_ID, data);
    check(data[31:0] === 32'h424C_4352 && data[47:36] === 12'h0 && data[35:32] >= 4'd3 && data[35:32] <= 4'd5,
          $sformatf("ID reads %012h", data));
    channels = 6 * int'(data[35:32]);

    command(CMD_WRITE, REG_CONTROL, 48'h3);
    do begin
      read_word(REG_STATUS, data);
    end while (data[1] !== 1'b0);

    for (int ch = 0; ch < channels; ch++) begin
      command(CMD_WRITE, state_address(ch, 1), channel_config[ch * 3 + 1]);
      command(CMD_WRITE, state_address(ch, 2), channel_config[ch * 3 + 2]);
      command(CMD_WRITE, state_address(ch, 0), channel_config[ch * 3]);
      next_epoch[ch] = 0;
    end

    // read-back, each response in the frame after its read
    for (int n = 0; n <= 3 * channels; n++) begin
      if (n < 3 * channels) begin
        command(CMD_READ, state_address(n / 3, n % 3));
      end else begin
        command(CMD_NOP, 16'h0000);
      end
      if (n > 0) begin
        check(response_data === channel_config[n - 1] && reference_data === channel_config[n - 1],
              $sformatf("channel %0d word %0d reads %012h, reference chip %012h, written %012h", (n - 1) / 3, (n - 1) % 3,
                        response_data, reference_data, channel_config[n - 1]));
      end
    end

    // only errors interrupt, so irq stays low in a clean run
    command(CMD_WRITE, REG_ERR, 48'h1FF);
    command(CMD_WRITE, REG_IRQ_STATUS, 48'h7);
    command(CMD_WRITE, REG_IRQ_ENABLE, 48'h2);
    command(CMD_WRITE, REG_PASS_MAX, 48'h0);

    // released with the sample clock stopped, so the third edge after it takes sample 0
    samp_run = 1'b0;
    wait (samp_idle);
    command(CMD_WRITE, REG_CONTROL, 48'h2);
    command(CMD_NOP, 16'h0000);
    #(500.0);
    driven = -2;
    samp_data = sample_at(driven);
    samp_run = 1'b1;
    $display("%0d channels configured, stream started at %0.1f us", channels, $realtime / 1000.0);
  endtask

  task automatic open_window(input string label);
    window_label = label;
    window_failure = "";
    pins_raised = 1'b0;
    response_faulty = 1'b0;
    reference_faulty = 1'b0;
  endtask

  initial begin
    real upset_time;
    logic [2:0] mask;
    string label;
    logic [47:0] data;
    bit matched;

    void'($value$plusargs("double=%s", double_target));
    if (double_target != "") begin
      matched = 1'b0;
      foreach (schedule[n]) begin
        matched |= schedule[n].target.name() == double_target;
      end
      if (!matched) begin
        $fatal(1, "+double=%s names no upset target", double_target);
      end
      $display("upsets of %s hit two copies", double_target);
    end
    bring_up();
    traffic_for(2.0 * BLOCK_TIME);

    // each upset lands in register traffic at a later point of a frame than the one before, and a block
    // later every channel's prompt sums are compared
    for (int n = 0; n < UPSETS; n++) begin
      mask = copy_mask(schedule[n]);
      label = $sformatf("upset %0d, %s of copies %s", n + 1, target_name(schedule[n].target, schedule[n].bit_index),
                        copy_list(mask));
      open_window(label);
      upset_time = $realtime;
      fork
        begin
          #(1300.0 + 610.0 * real'(n));
          upset_now(schedule[n], mask, label);
        end
        traffic_for(BLOCK_TIME);
      join
      sweep_channels();
      if (window_failure == "") begin
        verdicts.push_back($sformatf("%s: nothing at the pins in %0.1f us", label, ($realtime - upset_time) / 1000.0));
      end else begin
        verdicts.push_back($sformatf("%s reached the pins: %s", label, window_failure));
        reached++;
      end
      $display("%s", verdicts[n]);
      open_window("");
    end

    // the last dumps, then the registers of a clean run
    while (!dumps_done() && $realtime < TIME_LIMIT - 100000.0) begin
      service();
      read_register();
    end
    check(dumps_done(), "not every dump was due before the time limit");
    expect_word(REG_ERR, 48'h0, "ERR");
    expect_word(REG_CH_ERR, 48'h0, "CH_ERR");
    read_word(REG_IRQ_STATUS, data);
    check(data[47:1] === 47'h0, $sformatf("IRQ_STATUS reads %012h", data));
    read_word(REG_PASS_MAX, data);
    check(data[15:0] != 16'd0 && int'(data[15:0]) <= PASS_LIMIT, $sformatf("PASS_MAX %0d", data[15:0]));
    $display("%0d dump words against the model, %0d prompt sums against the reference chip, %0d frames, %0d core cycles of level pins",
             3 * dumps_checked, sums_compared, frames, pin_cycles);
    finish();
  end

  initial begin
    #(TIME_LIMIT);
    check(1'b0, $sformatf("run not finished in %0.1f us", TIME_LIMIT / 1000.0));
    finish();
  end

endmodule
