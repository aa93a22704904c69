`timescale 1ns/1ps

module tb_blanes_corr;

  // vectors hold 30 channels for up to 5 lanes, and a run uses the first 6 * LANES
  localparam int CHANNELS = 30;
  localparam int SLOTS = 6;
  localparam int MAX_LANES = CHANNELS / SLOTS;
  localparam int PHASES = 2;
  localparam int MAX_EPOCHS = 32;
  localparam int BLOCK = 512;
  localparam int STREAM_LENGTH = 96 * BLOCK;
  localparam int PASS_LIMIT = 550;

  // the lane count that the part's design file defines, which the ID register must give
  localparam int PART_LANES = `BLANES_LANES;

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
  localparam logic [15:0] REG_ERR_LOG = 16'h0008;
  localparam logic [15:0] REG_PASS_MAX = 16'h0009;
  localparam logic [15:0] REG_CH_ERR = 16'h000A;
  localparam logic [15:0] REG_INJECT = 16'h000B;
  localparam logic [15:0] REG_BIST = 16'h000C;

  localparam logic [31:0] ID_NAME = 32'h424C_4352;

  localparam int PIN_IRQ = 0;
  localparam int PIN_CORR = 1;
  localparam int PIN_UNCORR = 2;
  localparam int PIN_BIST_DONE = 3;

  localparam int READY = 7;
  localparam int INIT = 6;
  localparam int REFUSED = 5;
  localparam int CORRECTED = 4;
  localparam int UNCORR = 3;

  // chip pins
  logic core_clk = 1'b0;
  logic samp_clk = 1'b0;
  logic [11:0] samp_data = 12'h000;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire err_corr;
  wire err_uncorr;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  string test_name;
  int errors = 0;
  bit verbose = 1'b0;

  // LANES as the ID register gives it, and a loop bound the simulator cannot unroll
  int lanes = 0;
  int last_lane = 0;
  int channel_total = CHANNELS;
  logic [47:0] id_value;

  // left unassigned, so it reads as x only in a four-state simulator
  logic x_probe;
  bit four_state;

  // vectors
  logic [11:0] stream [0:STREAM_LENGTH-1];
  logic [31:0] plan [0:15];
  logic [47:0] channel_config [0:CHANNELS*3-1];
  logic [47:0] expected_dump [0:PHASES*CHANNELS*MAX_EPOCHS*3-1];
  logic [15:0] expected_count [0:PHASES*CHANNELS-1];
  logic [47:0] expected_state [0:79];
  logic [31:0] expected_close [0:PHASES*CHANNELS*MAX_EPOCHS-1];

  // result
  task automatic finish_run();
    $display("%s ended at %0.1f us", test_name, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 12) begin
      finish_run();
    end
  endtask

  // core clock
  real core_period = 7.519;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // sample clock and data, changed 10 ns after each rising edge
  localparam real SAMP_NOMINAL = 48.876;
  real samp_period = SAMP_NOMINAL;
  real samp_delay = 10.0;
  bit samp_run = 1'b0;
  bit samp_stopped = 1'b1;
  int stream_origin = 0;
  int drive_position = -1000000;
  int presented = -1000000;
  int stop_position = -1;
  real position_zero_time = 0.0;

  function automatic logic [11:0] sample_at(input int position);
    if (position < 0) begin
      return 12'h000;
    end
    return stream[(stream_origin + position) % STREAM_LENGTH];
  endfunction

  initial begin
    forever begin
      if (!samp_run) begin
        samp_stopped = 1'b1;
        wait (samp_run);
        samp_stopped = 1'b0;
      end
      samp_clk = 1'b1;
      presented = drive_position;
      if (presented == 0) begin
        position_zero_time = $realtime;
      end
      if (stop_position >= 0 && presented >= stop_position - 1) begin
        samp_run = 1'b0;
        stop_position = -1;
      end
      #(samp_delay);
      drive_position++;
      samp_data = sample_at(drive_position);
      #(samp_period / 2.0 - samp_delay);
      samp_clk = 1'b0;
      #(samp_period / 2.0);
    end
  end

  task automatic stop_samples();
    samp_run = 1'b0;
    wait (samp_stopped);
  endtask

  // the rising edge after the samp side has released (two edges with the clock stopped) carries sample 0
  task automatic start_stream(input int origin);
    stream_origin = origin;
    drive_position = -2;
    samp_data = sample_at(drive_position);
    samp_run = 1'b1;
  endtask

  task automatic start_filler();
    drive_position = -1000000;
    samp_data = sample_at(drive_position);
    samp_run = 1'b1;
  endtask

  function automatic real position_time(input int position);
    return position_zero_time + real'(position) * SAMP_NOMINAL;
  endfunction

  // spi master, mode 0, miso sampled 22.5 ns before each rising edge
  real spi_half = 25.0;
  real spi_lead = 50.0;
  real spi_tail = 25.0;
  real spi_gap = 500.0;
  real spi_phase = -1.0;
  real spi_setup = 22.5;
  real cs_rise_time = 0.0;
  logic [71:0] miso_word;
  logic [71:0] miso_seen;

  task automatic spi_wait_gap();
    if ($realtime < cs_rise_time + spi_gap) begin
      #(cs_rise_time + spi_gap - $realtime);
    end
  endtask

  task automatic spi_frame_body(input logic [71:0] mosi_word, input int edges);
    real start;
    real rise;
    spi_wait_gap();
    if (spi_phase >= 0.0) begin
      @(posedge core_clk);
      #(spi_phase);
    end
    start = $realtime;
    miso_word = 'x;
    miso_seen = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[71];
    for (int k = 0; k < edges; k++) begin
      rise = start + spi_lead + 2.0 * spi_half * real'(k);
      if (k < 72 && rise - spi_setup > start) begin
        #(rise - spi_setup - $realtime);
        miso_word[71 - k] = spi_miso;
        miso_seen[71 - k] = 1'b1;
      end
      #(rise - $realtime);
      spi_sck = 1'b1;
      #(spi_half);
      spi_sck = 1'b0;
      spi_mosi = (k < 71) ? mosi_word[70 - k] : 1'b1;
    end
    if (spi_tail > spi_half) begin
      #(spi_tail - spi_half);
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    if (four_state) begin
      #1;
      if (spi_miso !== 1'bz) begin
        fail("spi_miso is driven while spi_cs_n is high");
      end
    end
  endtask

  // each frame shows the response to the command before
  logic [7:0] previous_command;
  logic [15:0] previous_address;
  bit previous_refused = 1'b0;
  bit previous_check = 1'b0;
  bit expect_init = 1'b0;
  bit allow_ecc_flags = 1'b0;
  bit lenient = 1'b0;
  logic [7:0] response_status;
  logic [15:0] response_address;
  logic [47:0] response_data;

  task automatic check_response();
    if (response_status[READY] !== 1'b1) begin
      if (!lenient) begin
        fail($sformatf("response to command %02h at %04h not ready (status %02h)", previous_command,
                       previous_address, response_status));
      end
    end else begin
      if (response_status[INIT] !== expect_init) begin
        fail($sformatf("status %02h: INIT is not %0d", response_status, expect_init));
      end
      if (response_status[REFUSED] !== previous_refused) begin
        fail($sformatf("command %02h at %04h: REFUSED is %b, expected %0d", previous_command,
                       previous_address, response_status[REFUSED], previous_refused));
      end
      if (response_address !== previous_address) begin
        fail($sformatf("response address %04h, expected %04h", response_address, previous_address));
      end
      if (!allow_ecc_flags && (response_status[CORRECTED] !== 1'b0 || response_status[UNCORR] !== 1'b0)) begin
        fail($sformatf("read of %04h flagged an error (status %02h)", previous_address, response_status));
      end
      if (previous_command != CMD_READ && response_data !== 48'h0) begin
        fail($sformatf("response to command %02h carries data %012h", previous_command, response_data));
      end
    end
  endtask

  // one engine performs every frame, because the simulator copies a task into each place that calls it
  logic [71:0] request_word;
  int request_edges;
  bit request_raw;
  bit request_refused;
  int spi_requests = 0;
  int spi_served = 0;

  initial begin
    forever begin
      wait (spi_requests != spi_served);
      spi_frame_body(request_word, request_edges);
      if (!request_raw) begin
        spi_response(request_word[71:64], request_word[63:48], request_refused);
      end
      if (verbose) begin
        $display("%0.1f ns: spi %018h (%0d edges), miso %018h", $realtime, request_word, request_edges, miso_word);
      end
      spi_served++;
    end
  end

  task automatic spi_frame(input logic [71:0] mosi_word, input int edges);
    request_word = mosi_word;
    request_edges = edges;
    request_raw = 1'b1;
    spi_requests++;
    wait (spi_served == spi_requests);
  endtask

  task automatic spi_command(input logic [7:0] command, input logic [15:0] address, input logic [47:0] data,
                             input bit refused = 1'b0, input int edges = 72);
    request_word = {command, address, data};
    request_edges = edges;
    request_raw = 1'b0;
    request_refused = refused;
    spi_requests++;
    wait (spi_served == spi_requests);
  endtask

  task automatic spi_response(input logic [7:0] command, input logic [15:0] address, input bit refused);
    {response_status, response_address, response_data} = miso_word;

    // with the first edge close behind spi_cs_n, bit 71 is sampled before the frame
    if (!miso_seen[71]) begin
      response_status[READY] = 1'b1;
    end
    if (previous_check) begin
      check_response();
    end
    previous_command = command;
    previous_address = address;
    previous_refused = refused;
    previous_check = 1'b1;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [47:0] data, input bit refused = 1'b0);
    spi_command(CMD_WRITE, address, data, refused);
  endtask

  task automatic spi_flush();
    spi_command(CMD_NOP, 16'h0000, 48'h0);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    spi_command(CMD_READ, address, 48'h0);
    spi_flush();
    data = response_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [47:0] value,
                                 input logic [47:0] mask = {48{1'b1}});
    logic [47:0] data;
    service();
    spi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %012h, expected %012h (mask %012h)", address, data, value, mask));
    end
  endtask

  // addresses
  function automatic logic [15:0] state_address(input int ch, input int word);
    return 16'h1000 + 16'((ch / SLOTS) * 64 + (ch % SLOTS) * 10 + word);
  endfunction

  function automatic logic [15:0] dump_address(input int ch, input int bank, input int k);
    return 16'h2000 + 16'((ch / SLOTS) * 64 + bank * 32 + (ch % SLOTS) * 3 + k);
  endfunction

  // error pin watch
  bit quiet = 1'b0;

  always @(posedge core_clk) begin
    if (quiet && (err_corr !== 1'b0 || err_uncorr !== 1'b0)) begin
      fail($sformatf("error flag raised without injection (err_corr %b, err_uncorr %b)", err_corr, err_uncorr));
      quiet = 1'b0;
    end
  end

  // the last rise of each level, so that a report between two looks at the pins is not missed
  real uncorr_rise = -1.0;
  real irq_rise = -1.0;

  always @(posedge err_uncorr) begin
    uncorr_rise = $realtime;
  end

  always @(posedge irq) begin
    irq_rise = $realtime;
  end

  function automatic logic pin_level(input int which);
    case (which)
      0: return irq;
      1: return err_corr;
      2: return err_uncorr;
      default: return bist_done;
    endcase
  endfunction

  // wait for a pin level while polling dumps
  task automatic wait_pin(input int which, input logic level, input real limit, input string name);
    real deadline;
    deadline = $realtime + limit;
    while (pin_level(which) !== level && $realtime < deadline) begin
      service();
      #(200.0);
    end
    if (pin_level(which) !== level) begin
      fail($sformatf("%s did not go to %b", name, level));
    end
  endtask

  // dump checker
  bit ch_active [CHANNELS];
  int ch_phase [CHANNELS];
  int ch_next [CHANNELS];
  int ch_first [CHANNELS];
  logic [47:0] ch_bank [CHANNELS][2][3];
  int ecc_channel = -1;
  int ecc_mode = 0;
  logic [47:0] ecc_mask = 48'h0;
  int ecc_seen = 0;

  // the late word of one epoch that lost a pass to a misplaced write-back, taken as written
  int lost_channel = -1;
  int lost_epoch = -1;
  bit irq_driven = 1'b0;
  real poll_interval = 20000.0;
  real last_poll = 0.0;
  real poll_deadline = 1.0e12;
  int verified = 0;

  // runs that check every dump poll to the end of the listed epochs, the others stop at the required ones
  bit check_all_epochs = 1'b0;

  function automatic int available_epochs(input int ch);
    if (!check_all_epochs) begin
      return int'(expected_count[ch_phase[ch] * CHANNELS + ch][15:8]);
    end
    return int'(expected_count[ch_phase[ch] * CHANNELS + ch][7:0]);
  endfunction

  function automatic int required_epochs(input int ch);
    return int'(expected_count[ch_phase[ch] * CHANNELS + ch][15:8]);
  endfunction

  function automatic logic [47:0] expected_word(input int ch, input int epoch, input int k);
    return expected_dump[((ch_phase[ch] * CHANNELS + ch) * MAX_EPOCHS + epoch) * 3 + k];
  endfunction

  // channel samples taken before each stream segment of reset_sample
  bit segmented = 1'b0;
  int segment_now = 0;
  int segment_total = 1;
  int segment_first [16];

  // time by which the lane has written the dump of the channel's next epoch
  function automatic real dump_due(input int ch);
    int taken;
    int position;
    int segment;
    taken = int'(expected_close[(ch_phase[ch] * CHANNELS + ch) * MAX_EPOCHS + ch_next[ch]]);
    position = ch_first[ch] + taken - 1;
    if (segmented) begin
      segment = 0;
      while (segment + 1 < segment_total && taken - 1 >= segment_first[segment + 1]) begin
        segment++;
      end
      if (segment < segment_now) begin
        return 0.0;
      end
      if (segment > segment_now) begin
        return 1.0e12;
      end
      position = taken - 1 - segment_first[segment];
    end
    return position_time((position / BLOCK) * BLOCK + BLOCK - 1) + 300.0 +
           real'((ch % SLOTS) * 544 + 16 + position % BLOCK + 30) * core_period;
  endfunction

  task automatic start_channel(input int ch, input int phase, input int first = 0);
    ch_active[ch] = 1'b1;
    ch_phase[ch] = phase;
    ch_next[ch] = 0;
    ch_first[ch] = first;
  endtask

  task automatic clear_banks();
    for (int ch = 0; ch < channel_total; ch++) begin
      ch_active[ch] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int k = 0; k < 3; k++) begin
          ch_bank[ch][bank][k] = 48'h0;
        end
      end
    end
  endtask

  function automatic bit all_done();
    for (int ch = 0; ch < channel_total; ch++) begin
      if (ch_active[ch] && ch_next[ch] < required_epochs(ch)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // dump polls run in an engine of their own for the same reason as the frames
  int poll_requests = 0;
  int poll_served = 0;

  initial begin
    forever begin
      wait (poll_requests != poll_served);
      poll_body();
      poll_served++;
    end
  end

  task automatic poll_dumps();
    poll_requests++;
    wait (poll_served == poll_requests);
  endtask

  task automatic poll_body();
    real frame;
    int list [CHANNELS];
    int count;
    logic [47:0] words [CHANNELS*3];
    logic [7:0] flags [CHANNELS*3];
    count = 0;
    frame = spi_lead + 142.0 * spi_half + spi_tail + spi_gap + 100.0;
    for (int ch = 0; ch < channel_total; ch++) begin
      if (ch_active[ch] && ch_next[ch] < available_epochs(ch) && $realtime >= dump_due(ch) &&
          $realtime + real'(count * 3 + 4) * frame < poll_deadline) begin
        list[count] = ch;
        count++;
      end
    end
    last_poll = $realtime;
    if (verbose) begin
      for (int ch = 0; ch < channel_total; ch++) begin
        if (ch_active[ch] && ch_next[ch] < available_epochs(ch)) begin
          $display("%0.1f ns: channel %0d epoch %0d due at %0.1f ns", $realtime, ch, ch_next[ch], dump_due(ch));
        end
      end
    end
    if (count == 0) begin
      return;
    end

    // pipelined reads, three words a channel
    allow_ecc_flags = 1'b1;
    for (int n = 0; n <= count * 3; n++) begin
      if (n < count * 3) begin
        spi_command(CMD_READ, dump_address(list[n / 3], ch_next[list[n / 3]] & 1, n % 3), 48'h0);
      end else begin
        spi_flush();
      end
      if (n > 0) begin
        words[n - 1] = response_data;
        flags[n - 1] = response_status;
      end
    end
    allow_ecc_flags = 1'b0;

    for (int i = 0; i < count; i++) begin
      int ch;
      int epoch;
      int bank;
      int fresh;
      ch = list[i];
      epoch = ch_next[ch];
      bank = epoch & 1;
      fresh = 0;
      for (int k = 0; k < 3; k++) begin
        logic [47:0] got;
        logic [47:0] want;
        logic [47:0] old;
        bit corrected;
        bit uncorrectable;
        bit injected;
        got = words[i * 3 + k];
        want = expected_word(ch, epoch, k);
        old = ch_bank[ch][bank][k];
        corrected = flags[i * 3 + k][CORRECTED];
        uncorrectable = flags[i * 3 + k][UNCORR];

        // a word with a two-bit injection reads back uncorrectable, as stored, until it is overwritten
        injected = ch == ecc_channel && ecc_mode == 2 && uncorrectable === 1'b1;
        if (injected && got === (want ^ ecc_mask)) begin
          ecc_seen++;
          fresh++;
          ch_bank[ch][bank][k] = got;
        end else if (injected && got !== old) begin
          fail($sformatf("channel %0d epoch %0d word %0d: uncorrectable read %012h", ch, epoch, k, got));
        end else if (!injected && (uncorrectable !== 1'b0 ||
                                   (corrected !== 1'b0 && !(ch == ecc_channel && ecc_mode == 1)))) begin
          fail($sformatf("channel %0d epoch %0d word %0d read with status %02h", ch, epoch, k, flags[i * 3 + k]));
        end else if (!injected && got !== want && ch == lost_channel && epoch == lost_epoch && k == 2 &&
                     got !== old && got[47:40] == 8'(epoch)) begin
          fresh++;
          ch_bank[ch][bank][k] = got;
          $display("channel %0d epoch %0d: late dump %012h, model %012h, one pass lost", ch, epoch, got, want);
        end else if (!injected && got === want) begin
          fresh++;
          ch_bank[ch][bank][k] = got;
          if (corrected === 1'b1) begin
            ecc_seen++;
          end
        end else if (!injected && got !== old && got[47:40] == 8'(epoch + 2)) begin
          fail($sformatf("channel %0d: epoch %0d overwritten before it was read", ch, epoch));
        end else if (!injected && got !== old) begin
          fail($sformatf("channel %0d epoch %0d word %0d: dump %012h, model %012h (bank held %012h)",
                         ch, epoch, k, got, want, old));
        end
      end
      if (verbose) begin
        $display("%0.1f ns: channel %0d epoch %0d, %0d of 3 words new", $realtime, ch, epoch, fresh);
      end
      if (fresh == 3) begin
        ch_next[ch]++;
        verified++;
      end
    end
  endtask

  task automatic service();
    if (irq_driven) begin
      if (irq === 1'b1) begin
        spi_write(REG_IRQ_STATUS, 48'h1);
        poll_dumps();
      end else if ($realtime - last_poll > poll_interval) begin
        poll_dumps();
      end
    end else if ($realtime - last_poll > poll_interval) begin
      poll_dumps();
    end
  endtask

  // wait while polling dumps, a strict wait polling only what fits before its deadline
  task automatic idle_until(input real deadline, input bit strict = 1'b0);
    while ($realtime + 0.01 < deadline) begin
      if (strict) begin
        poll_deadline = deadline;
      end
      service();
      poll_deadline = 1.0e12;
      if (deadline - $realtime > 1000.0) begin
        #(1000.0);
      end else if ($realtime + 0.01 < deadline) begin
        #(deadline - $realtime);
      end
    end
  endtask

  task automatic run_until_done(input real limit);
    real deadline;
    deadline = $realtime + limit;
    while (!all_done()) begin
      service();
      if ($realtime > deadline) begin
        for (int ch = 0; ch < channel_total; ch++) begin
          if (ch_active[ch] && ch_next[ch] < required_epochs(ch)) begin
            fail($sformatf("channel %0d phase %0d: %0d of %0d epochs seen", ch, ch_phase[ch], ch_next[ch],
                           required_epochs(ch)));
          end
        end
        return;
      end
      #(1000.0);
    end
  endtask

  task automatic run_for(input real time_ns);
    idle_until($realtime + time_ns);
  endtask

  task automatic snapshot(input int ch);
    logic [47:0] data;
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 3; k++) begin
        spi_read(dump_address(ch, bank, k), data);
        ch_bank[ch][bank][k] = data;
      end
    end
  endtask

  // bring-up and channel set-up

  task automatic wait_ready();
    previous_check = 1'b0;
    spi_command(CMD_NOP, 16'h0000, 48'h0);
    for (int n = 0; n < 6; n++) begin
      previous_check = 1'b0;
      spi_command(CMD_NOP, 16'h0000, 48'h0);
      if (response_status[READY] === 1'b1 && response_status[INIT] === expect_init) begin
        return;
      end
    end
    fail($sformatf("no ready response after reset (status %02h)", response_status));
  endtask

  task automatic check_quiet_pins();
    if (irq !== 1'b0 || err_corr !== 1'b0 || err_uncorr !== 1'b0) begin
      fail($sformatf("irq %b err_corr %b err_uncorr %b after reset", irq, err_corr, err_uncorr));
    end
  endtask

  task automatic bring_up();
    clear_banks();
    rst_n = 1'b0;
    if (samp_stopped) begin
      start_filler();
    end
    #(200.0);
    rst_n = 1'b1;
    wait_ready();
    check_quiet_pins();
    read_id();
  endtask

  task automatic read_id();
    logic [47:0] data;
    spi_read(REG_ID, data);
    if (data[31:0] !== ID_NAME || data[47:36] !== 12'h0 || data[35:32] < 4'd3 || data[35:32] > 4'd5) begin
      fail($sformatf("ID reads %012h", data));
    end else if (lanes == 0) begin
      lanes = int'(data[35:32]);
      last_lane = lanes - 1;
      channel_total = 6 * lanes;
      id_value = data;
      $display("LANES %0d, %0d channels", lanes, channel_total);
      if (lanes != PART_LANES) begin
        fail($sformatf("ID gives LANES %0d, the design file's BLANES_LANES is %0d", lanes, PART_LANES));
        finish_run();
      end
    end else if (int'(data[35:32]) != lanes) begin
      fail($sformatf("ID reads %012h after a reset", data));
    end
  endtask

  task automatic sample_reset_on();
    spi_write(REG_CONTROL, 48'h3);
    spi_flush();
  endtask

  task automatic configure(input int ch);
    spi_write(state_address(ch, 1), channel_config[ch * 3 + 1]);
    spi_write(state_address(ch, 2), channel_config[ch * 3 + 2]);
    spi_write(state_address(ch, 0), channel_config[ch * 3]);
  endtask

  task automatic configure_all();
    for (int ch = 0; ch < channel_total; ch++) begin
      if (channel_config[ch * 3][0]) begin
        configure(ch);
      end
    end
    spi_flush();
  endtask

  // the vectors give a slot a channel in every lane from first_lane up, for parts of each size, and only the
  // last lane's runs
  task automatic last_lane_only(input int slot, input int first_lane);
    for (int lane = first_lane; lane < last_lane; lane++) begin
      channel_config[(lane * SLOTS + slot) * 3][0] = 1'b0;
    end
  endtask

  task automatic start_all(input int phase);
    for (int ch = 0; ch < channel_total; ch++) begin
      if (channel_config[ch * 3][0]) begin
        start_channel(ch, phase);
      end
    end
  endtask

  // release SAMPLE_RESET with the sample clock stopped, then start the stream
  task automatic aligned_start(input int origin);
    stop_samples();
    spi_write(REG_CONTROL, 48'h2);
    spi_flush();
    #(500.0);
    start_stream(origin);
  endtask

  // a channel word written halfway between the slot's swaps in blocks block-1 and block
  task automatic timed_write(input int ch, input int word, input logic [47:0] value, input int block);
    real ready;
    real target;
    real frame_start;
    ready = position_time(block * BLOCK - 1) + 300.0;
    target = ready + real'((ch % SLOTS) * 544) * core_period + real'(BLOCK) * SAMP_NOMINAL / 2.0;
    frame_start = target - (spi_lead + 71.0 * 2.0 * spi_half + spi_tail) - 200.0;
    if ($realtime > frame_start - spi_gap) begin
      fail($sformatf("write to channel %0d for block %0d scheduled too late", ch, block));
    end
    idle_until(frame_start - spi_gap, 1'b1);
    spi_write(state_address(ch, word), value);
    spi_flush();
  endtask

  task automatic restart_in_block(input int ch, input int block, input int phase);
    timed_write(ch, 0, channel_config[ch * 3], block);
    start_channel(ch, phase, block * BLOCK);
  endtask

  task automatic load_vectors(input string name = "");
    if (name == "") begin
      name = test_name;
    end
    $readmemh("tb/vectors/samples.hex", stream);
    $readmemh({"tb/vectors/", name, "_plan.hex"}, plan);
    $readmemh({"tb/vectors/", name, "_config.hex"}, channel_config);
    $readmemh({"tb/vectors/", name, "_dumps.hex"}, expected_dump);
    $readmemh({"tb/vectors/", name, "_counts.hex"}, expected_count);
    $readmemh({"tb/vectors/", name, "_closes.hex"}, expected_close);
    if (name == "reset_sample") begin
      $readmemh("tb/vectors/reset_sample_states.hex", expected_state);
    end
  endtask

  // peak workload with every channel tracking, the scrubber on and dumps read after each EPOCH interrupt

  task automatic test_workload();
    logic [47:0] data;
    int tracked;
    bring_up();
    sample_reset_on();
    spi_write(REG_IRQ_ENABLE, 48'h1);
    configure_all();
    spi_write(REG_PASS_MAX, 48'h0);
    spi_flush();
    aligned_start(0);
    start_all(0);
    quiet = 1'b1;
    irq_driven = 1'b1;
    poll_interval = 200000.0;
    run_until_done(real'(plan[0] + 6) * real'(BLOCK) * SAMP_NOMINAL);
    irq_driven = 1'b0;

    // the next epochs are a millisecond away, so W1C of EPOCH leaves irq low
    spi_write(REG_IRQ_STATUS, 48'h1);
    spi_flush();
    run_for(500.0);
    if (irq !== 1'b0) begin
      fail("irq high after W1C of IRQ_STATUS.EPOCH");
    end
    expect_register(REG_IRQ_STATUS, 48'h0);

    spi_read(REG_PASS_MAX, data);
    $display("FIGURE pass_cycles %0d", data[15:0]);
    if (data[15:0] == 16'd0 || int'(data[15:0]) > PASS_LIMIT) begin
      fail($sformatf("longest pass %0d cycles, limit %0d", data[15:0], PASS_LIMIT));
    end
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_CH_ERR, 48'h0);
    tracked = 0;
    for (int ch = 0; ch < channel_total; ch++) begin
      if (ch_active[ch] && ch_next[ch] >= required_epochs(ch)) begin
        tracked++;
      end
    end
    $display("%0d of %0d channels tracked, %0d dumps match the model", tracked, channel_total, verified);
    if (tracked != channel_total) begin
      fail($sformatf("%0d of %0d channels tracked in the workload", tracked, channel_total));
    end
  endtask

  // register values after rst_n and a run of the configured channels from sample 0

  task automatic expect_reset_registers();
    expect_register(REG_CONTROL, 48'h2);
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_IRQ_STATUS, 48'h0, 48'h6);
    expect_register(REG_IRQ_ENABLE, 48'h0);
    expect_register(REG_CH_ERR, 48'h0);
    expect_register(REG_INJECT, 48'h0);
    check_quiet_pins();
  endtask

  task automatic run_configured(input int origin);
    sample_reset_on();
    configure_all();
    aligned_start(origin);
    start_all(0);
    quiet = 1'b1;
    run_until_done(real'(plan[0] + 6) * real'(BLOCK) * SAMP_NOMINAL);
  endtask

  task automatic test_reset_core();
    poll_interval = 15000.0;
    bring_up();
    run_configured(0);

    // rst_n low across a write frame whose last edge falls in the initialization
    quiet = 1'b0;
    spi_wait_gap();
    fork
      begin
        #(1000.0);
        rst_n = 1'b0;
        #(2450.0);
        rst_n = 1'b1;
      end
    join_none
    previous_check = 1'b0;
    spi_command(CMD_WRITE, REG_IRQ_ENABLE, 48'h5);
    previous_check = 1'b0;
    spi_command(CMD_READ, REG_IRQ_ENABLE, 48'h0);
    if (miso_word[71] !== 1'b0 || miso_word[69:0] !== 70'h0) begin
      fail($sformatf("frame cut by rst_n: next response %018h, expected not ready with the cleared fields",
                     miso_word));
    end
    spi_flush();
    if (response_data !== 48'h0) begin
      fail($sformatf("write during the initialization took effect (IRQ_ENABLE %012h)", response_data));
    end
    clear_banks();
    expect_reset_registers();
    run_configured(0);

    // a frame aborted inside the initialization leaves INIT and the cleared response
    quiet = 1'b0;
    stop_samples();
    spi_wait_gap();
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1.0);
    spi_gap = 0.0;
    spi_lead = 30.0;
    spi_frame({CMD_WRITE, REG_IRQ_ENABLE, 48'h7}, 6);
    spi_gap = 500.0;
    spi_lead = 50.0;
    previous_check = 1'b0;
    spi_command(CMD_NOP, 16'h0000, 48'h0);
    if (miso_word !== 72'h0) begin
      fail($sformatf("frame after one aborted in the initialization shows %018h, expected the cleared response",
                     miso_word));
    end
    spi_flush();
    if (response_status[INIT] !== 1'b0) begin
      fail($sformatf("status %02h after a frame that ended outside the initialization", response_status));
    end

    // rst_n pulse with the sample clock stopped, a write frame in the first cycle after the release
    spi_wait_gap();
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1.0);
    spi_gap = 0.0;
    spi_lead = 30.0;
    previous_check = 1'b0;
    spi_command(CMD_WRITE, REG_IRQ_ENABLE, 48'h6);
    if (miso_word !== 72'h0) begin
      fail($sformatf("first frame after rst_n shows %018h, expected the cleared response", miso_word));
    end
    spi_gap = 500.0;
    spi_lead = 50.0;
    spi_command(CMD_READ, REG_IRQ_ENABLE, 48'h0);
    spi_flush();
    if (response_data !== 48'h6) begin
      fail($sformatf("write in the first cycle after rst_n: IRQ_ENABLE %012h, expected 6", response_data));
    end
    spi_write(REG_IRQ_ENABLE, 48'h0);
    clear_banks();
    expect_register(REG_CONTROL, 48'h2);
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_CH_ERR, 48'h0);

    // the sample on the first edge after the sample side's release is sample 0 of the first block
    configure_all();
    #(1.3);
    start_stream(0);
    start_all(0);
    quiet = 1'b1;
    run_until_done(real'(plan[0] + 6) * real'(BLOCK) * SAMP_NOMINAL);
    expect_register(REG_ERR, 48'h0);
  endtask

  // SAMPLE_RESET with the FIFO pointers at every position, the stream restarting at sample 0 each time

  task automatic check_state(input int segment);
    int ch;
    logic [47:0] data;
    ch = int'(expected_state[segment * 8]);
    for (int w = 3; w <= 8; w++) begin
      spi_read(state_address(ch, w), data);
      if (data !== expected_state[segment * 8 + w - 2]) begin
        fail($sformatf("segment %0d: channel %0d state word %0d is %012h, model %012h", segment, ch, w, data,
                       expected_state[segment * 8 + w - 2]));
      end
    end
  endtask

  task automatic test_reset_sample();
    logic [31:0] segment;
    int segments;
    int target;
    poll_interval = 15000.0;
    segments = int'(plan[0]);
    segmented = 1'b1;
    segment_total = segments;
    segment_first[0] = 0;
    for (int j = 1; j < segments; j++) begin
      segment_first[j] = segment_first[j - 1] + int'(plan[j][19:16]) * BLOCK;
    end
    bring_up();
    sample_reset_on();
    configure_all();
    aligned_start(int'(plan[1][15:0]));
    start_all(0);
    quiet = 1'b1;

    for (int j = 0; j < segments - 1; j++) begin
      segment = plan[1 + j];
      target = int'(segment[19:16]) * BLOCK + int'(segment[28:20]);
      if (segment[31]) begin
        // clock stopped after exactly target samples, leaving the FIFO pointers at target / 2 modulo 8
        stop_position = target;
        while (samp_run) begin
          service();
          #(500.0);
        end
        wait (samp_stopped);
        spi_write(REG_CONTROL, 48'h3);
        spi_flush();
        start_filler();
        #(10.0 * SAMP_NOMINAL);
        stop_samples();
      end else begin
        // reset written while samples arrive, landing inside the broken block
        idle_until(position_time(target) - (spi_lead + 71.0 * 2.0 * spi_half + spi_tail) - 300.0, 1'b1);
        spi_write(REG_CONTROL, 48'h3);
        spi_flush();
        #(10.0 * SAMP_NOMINAL);
        stop_samples();
      end
      expect_register(REG_STATUS, 48'h1, 48'h1);
      if (j % 3 == 0) begin
        run_for(real'(BLOCK) * SAMP_NOMINAL);
        expect_register(REG_STATUS, 48'h1, 48'h3);
        check_state(j);
      end

      // released with the sample clock stopped, so the sample side stays in reset until its edges come
      spi_write(REG_CONTROL, 48'h2);
      spi_flush();
      expect_register(REG_STATUS, 48'h1, 48'h1);
      #(500.0 + 0.83 * real'(j));
      start_stream(int'(plan[2 + j][15:0]));
      segment_now = j + 1;
      run_for(2000.0);
      expect_register(REG_STATUS, 48'h0, 48'h1);
    end
    run_until_done(real'(int'(plan[segments][19:16]) + 6) * real'(BLOCK) * SAMP_NOMINAL);
    expect_register(REG_ERR, 48'h0);
  endtask

  // spi_cs_n as the SPI reset, with aborted and back-to-back frames at several core clock phases

  task automatic spi_sequence(input int round, input bit back_to_back);
    logic [15:0] addresses [7];
    logic [7:0] commands [7];
    logic [47:0] values [7];
    logic [47:0] irq_value;
    logic [47:0] word_a;
    logic [47:0] word_b;
    int channel_b;
    channel_b = last_lane * SLOTS + 3;
    irq_value = 48'(1 + (round % 7));
    word_a = 48'h0000_1357_0000 | 48'(round * 'h111);
    word_b = 48'h0000_2468_0000 | 48'(round * 'h222);
    commands[0] = CMD_WRITE;
    addresses[0] = REG_IRQ_ENABLE;
    values[0] = irq_value;
    commands[1] = CMD_WRITE;
    addresses[1] = state_address(6, 1);
    values[1] = word_a;
    commands[2] = CMD_READ;
    addresses[2] = REG_IRQ_ENABLE;
    values[2] = irq_value;
    commands[3] = CMD_WRITE;
    addresses[3] = state_address(channel_b, 2);
    values[3] = word_b;
    commands[4] = CMD_READ;
    addresses[4] = state_address(channel_b, 2);
    values[4] = word_b;
    commands[5] = CMD_READ;
    addresses[5] = state_address(6, 1);
    values[5] = word_a;
    commands[6] = CMD_READ;
    addresses[6] = REG_IRQ_ENABLE;
    values[6] = irq_value;
    spi_flush();

    // frames spaced by half a period, where a response not ready yet must be an older one
    if (back_to_back) begin
      spi_gap = 25.0;
      spi_lead = 30.0;
      lenient = 1'b1;
    end
    for (int n = 0; n < 7; n++) begin
      spi_command(commands[n], addresses[n], commands[n] == CMD_WRITE ? values[n] : 48'h0);
      if (n > 0 && response_status[READY] === 1'b1) begin
        if (commands[n - 1] == CMD_READ && response_data !== values[n - 1]) begin
          fail($sformatf("round %0d: read of %04h gave %012h, expected %012h", round, addresses[n - 1],
                         response_data, values[n - 1]));
        end
      end else if (n > 1 && response_status[READY] === 1'b0) begin
        if ((response_address !== addresses[n - 2] ||
             response_data !== (commands[n - 2] == CMD_READ ? values[n - 2] : 48'h0)) &&
            (response_address !== addresses[n - 1] ||
             response_data !== (commands[n - 1] == CMD_READ ? values[n - 1] : 48'h0))) begin
          fail($sformatf("round %0d: unready response %018h is that of neither command %0d nor %0d", round,
                         miso_word, n - 2, n - 1));
        end
      end
    end
    spi_gap = 500.0;
    spi_lead = 50.0;
    lenient = 1'b0;
    spi_flush();
    if (response_data !== irq_value) begin
      fail($sformatf("round %0d: last read of IRQ_ENABLE gave %012h, expected %012h", round, response_data,
                     irq_value));
    end
    expect_register(state_address(6, 1), word_a);
    expect_register(state_address(channel_b, 2), word_b);
  endtask

  task automatic test_reset_spi();
    real phases [4];
    logic [71:0] aborted;
    logic [71:0] aborted_seen;
    phases = '{0.0, 1.9, 3.8, 5.7};
    poll_interval = 15000.0;
    bring_up();
    sample_reset_on();
    configure_all();
    aligned_start(0);
    start_all(0);
    quiet = 1'b1;

    for (int round = 0; round < 4; round++) begin
      spi_phase = phases[round];
      if (round == 3) begin
        spi_half = 50.0;
      end
      spi_write(REG_IRQ_ENABLE, 48'h0);

      // write aborted after 40 edges, then a frame in the first cycle after spi_cs_n falls again
      spi_flush();
      spi_frame({CMD_WRITE, REG_IRQ_ENABLE, 48'h7}, 40);
      aborted = miso_word;
      aborted_seen = miso_seen;
      spi_lead = 30.0;
      spi_command(CMD_READ, REG_IRQ_ENABLE, 48'h0);
      if ((aborted & aborted_seen) !== (miso_word & aborted_seen)) begin
        fail($sformatf("round %0d: response changed by an aborted frame (%018h, then %018h)", round,
                       aborted & aborted_seen, miso_word & aborted_seen));
      end
      spi_lead = 50.0;
      spi_flush();
      if (response_data !== 48'h0) begin
        fail($sformatf("round %0d: aborted write took effect (IRQ_ENABLE %012h)", round, response_data));
      end

      // a read aborted one edge short leaves the response of the NOP
      spi_frame({CMD_READ, REG_ID, 48'h0}, 71);
      spi_flush();

      // back-to-back frames with spi_cs_n high for half a period, then for the specified 0.5 us
      spi_sequence(round, 1'b1);
      spi_sequence(round + 8, 1'b0);

      // spi_cs_n raised on the fall of the 72nd edge, first edge of the next frame 30 ns after spi_cs_n falls
      spi_lead = 30.0;
      spi_write(REG_IRQ_ENABLE, 48'h3);
      spi_flush();
      spi_lead = 50.0;
      expect_register(REG_IRQ_ENABLE, 48'h3);
      spi_half = 25.0;
    end
    spi_phase = -1.0;
    spi_write(REG_IRQ_ENABLE, 48'h0);
    run_until_done(real'(plan[0]) * real'(BLOCK) * SAMP_NOMINAL);
    expect_register(REG_ERR, 48'h0);
  endtask

  // error injection through INJECT, with flags, log, counters and IRQ

  task automatic clear_logs();
    spi_write(REG_ERR_LOG, 48'h0);
    spi_write(REG_CORR_COUNT, 48'h0);
    spi_write(REG_UNCORR_COUNT, 48'h0);
    spi_flush();
  endtask

  // macro -1 stands for a sample word, logged with macro, address and syndrome zero
  task automatic expect_log(input string name, input bit uncorrectable, input logic [3:0] sources,
                            input int macro, input int lane, input int word_low, input int word_high,
                            input int syndrome);
    logic [47:0] log;
    spi_read(REG_ERR_LOG, log);
    if (log[0] !== 1'b1 || log[1] !== uncorrectable || !sources[log[3:2]] || log[47:21] !== 27'd0) begin
      fail($sformatf("%s: ERR_LOG %012h", name, log));
    end else if (macro < 0) begin
      if (log[4] !== 1'b0 || log[13:8] !== 6'd0 || log[20:14] !== 7'd0) begin
        fail($sformatf("%s: ERR_LOG %012h, expected macro, address and syndrome zero", name, log));
      end
    end else begin
      if (int'(log[4]) != macro || int'(log[7:5]) != lane || int'(log[13:8]) < word_low ||
          int'(log[13:8]) > word_high) begin
        fail($sformatf("%s: ERR_LOG %012h names the wrong word", name, log));
      end
      if (syndrome >= 0 && int'(log[20:14]) != syndrome) begin
        fail($sformatf("%s: ERR_LOG syndrome %0d, expected %0d", name, log[20:14], syndrome));
      end
    end
  endtask

  task automatic expect_pin_bits(input logic [2:0] bits);
    logic [47:0] data;
    spi_read(REG_ID, data);
    if (response_status[2:0] !== bits) begin
      fail($sformatf("status pin bits %b, expected %b", response_status[2:0], bits));
    end
  endtask

  task automatic clear_errors();
    spi_write(REG_ERR, 48'h1FF);
    spi_write(REG_IRQ_STATUS, 48'h7);
    spi_flush();
  endtask

  task automatic test_inject();
    logic [47:0] data;
    logic [47:0] err;
    int target;
    int dump_target;
    bit host_first;
    real err_cleared;
    real irq_cleared;
    poll_interval = 12000.0;
    check_all_epochs = 1'b1;

    // every channel here is L1, so the L5 fields are set to ones
    // a one lost before the odd sample is decoded then turns a single error there into a double one
    for (int n = 0; n < STREAM_LENGTH; n++) begin
      stream[n][11:6] = 6'h3F;
    end
    bring_up();
    dump_target = last_lane * SLOTS + int'(plan[2]);
    last_lane_only(int'(plan[2]), int'(plan[3]));
    run_configured(0);
    quiet = 1'b0;
    spi_write(REG_IRQ_ENABLE, 48'h2);
    clear_logs();

    // kind 1, one bit of the even sample of a word, then one of the odd sample of a later word
    spi_write(REG_INJECT, 48'h1 | (48'd5 << 6));
    spi_write(REG_INJECT, 48'h1 | (48'd15 << 6));
    wait_pin(PIN_CORR, 1'b1, 3.0 * BLOCK * SAMP_NOMINAL, "err_corr after a single sample error");
    run_for(1000.0);
    if (err_uncorr !== 1'b0 || irq !== 1'b1) begin
      fail($sformatf("single sample error: err_uncorr %b irq %b", err_uncorr, irq));
    end
    expect_register(REG_ERR, 48'h001);
    expect_log("single sample error", 1'b0, 4'b0001, -1, 0, 0, 0, 0);
    spi_read(REG_CORR_COUNT, data);
    if (data[15:0] == 16'd0) begin
      fail("CORR_COUNT did not count the single sample error");
    end
    expect_register(REG_UNCORR_COUNT, 48'h0);
    expect_register(REG_INJECT, 48'h0);
    expect_register(REG_IRQ_STATUS, 48'h2, 48'h2);
    expect_pin_bits(3'b011);
    spi_write(REG_ERR, 48'h001);
    spi_flush();
    wait_pin(PIN_CORR, 1'b0, 2000.0, "err_corr after W1C");
    spi_write(REG_IRQ_STATUS, 48'h2);
    spi_flush();
    wait_pin(PIN_IRQ, 1'b0, 2000.0, "irq after W1C");
    expect_pin_bits(3'b000);
    clear_logs();
    expect_register(REG_CORR_COUNT, 48'h0);
    expect_register(REG_ERR_LOG, 48'h0);

    // kind 1, two check bits, uncorrectable with the data bits still right
    spi_write(REG_INJECT, 48'h1 | (48'd24 << 6) | (48'd27 << 12) | (48'd1 << 18));
    wait_pin(PIN_UNCORR, 1'b1, 3.0 * BLOCK * SAMP_NOMINAL, "err_uncorr after a double sample error");
    run_for(1000.0);
    expect_register(REG_ERR, 48'h002);
    expect_log("double sample error", 1'b1, 4'b0001, -1, 0, 0, 0, 0);
    spi_read(REG_UNCORR_COUNT, data);
    if (data[15:0] == 16'd0) begin
      fail("UNCORR_COUNT did not count the double sample error");
    end
    if (irq !== 1'b1) begin
      fail("irq low after a double sample error with IRQ_ENABLE.ERROR");
    end
    expect_pin_bits(3'b101);
    clear_errors();
    wait_pin(PIN_UNCORR, 1'b0, 2000.0, "err_uncorr after W1C");
    wait_pin(PIN_IRQ, 1'b0, 2000.0, "irq after W1C");
    clear_logs();

    // kind 2, one bit of a state write-back of lane 1 (channel 7 alone there)
    spi_write(REG_INJECT, 48'h2 | (48'd1 << 3) | (48'd3 << 6));
    wait_pin(PIN_CORR, 1'b1, 3.0 * BLOCK * SAMP_NOMINAL, "err_corr after a single state error");
    run_for(2.0 * BLOCK * SAMP_NOMINAL);
    spi_read(REG_ERR, err);
    if (err[8:0] == 9'd0 || (err[8:0] & ~9'h014) != 9'd0) begin
      fail($sformatf("single state error: ERR %012h", err));
    end
    expect_log("single state error", 1'b0, 4'b0110, 0, 1, 13, 18, 14);

    // kind 3, one bit of a dump write of the last lane, flags left from kind 2
    spi_write(REG_ERR_LOG, 48'h0);
    ecc_channel = dump_target;
    ecc_mode = 1;
    target = ch_next[dump_target] + 1;
    spi_write(REG_INJECT, 48'h3 | (48'(last_lane) << 3) | (48'd10 << 6));
    spi_flush();
    while (ch_next[dump_target] < target + 1 && ch_next[dump_target] < available_epochs(dump_target)) begin
      service();
      #(1000.0);
    end
    run_for(2.0 * BLOCK * SAMP_NOMINAL);
    ecc_mode = 0;
    expect_log("single dump error", 1'b0, 4'b1100, 1, last_lane, 0, 63, 35);
    spi_read(REG_ERR, err);
    if ((err[8:0] & 9'h050) == 9'd0 || (err[8:0] & 9'h1AB) != 9'd0) begin
      fail($sformatf("single dump error: ERR %012h", err));
    end

    // W1C one bit at a time
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (err[bit_index]) begin
        err[bit_index] = 1'b0;
        spi_write(REG_ERR, 48'h1 << bit_index);
        spi_flush();
        expect_register(REG_ERR, err);
        run_for(200.0);
        if (err_corr !== (err[8:0] != 9'd0)) begin
          fail($sformatf("err_corr %b with ERR %012h", err_corr, err));
        end
      end
    end
    spi_write(REG_IRQ_STATUS, 48'h2);
    spi_flush();
    wait_pin(PIN_IRQ, 1'b0, 2000.0, "irq after W1C");

    // kind 3, two data bits of a dump write of the same channel, read back as stored
    clear_logs();
    ecc_channel = dump_target;
    ecc_mode = 2;
    ecc_mask = 48'h3;
    ecc_seen = 0;
    spi_write(REG_INJECT, 48'h3 | (48'(last_lane) << 3) | (48'd1 << 12) | (48'd1 << 18));
    spi_flush();
    target = ch_next[dump_target] + 1;
    while (ecc_seen == 0 && ch_next[dump_target] < available_epochs(dump_target) &&
           ch_next[dump_target] <= target) begin
      service();
      #(1000.0);
    end
    if (ecc_seen == 0) begin
      fail("the double dump error was not read back as uncorrectable");
    end
    if (err_uncorr !== 1'b1) begin
      fail("err_uncorr low after a double dump error");
    end
    expect_log("double dump error", 1'b1, 4'b1100, 1, last_lane, 0, 63, 12);

    // once the word is overwritten, the flags clear for good
    target = ch_next[dump_target] + 2;
    while (ch_next[dump_target] < target && ch_next[dump_target] < available_epochs(dump_target)) begin
      service();
      #(1000.0);
    end
    ecc_mode = 0;
    ecc_channel = -1;
    run_for(2.0 * BLOCK * SAMP_NOMINAL);
    clear_errors();
    run_for(40000.0);
    expect_register(REG_ERR, 48'h0);
    check_quiet_pins();

    // kind 4, the last word of lane 0's next write-back (channel 5, word 58) lands at 58 ^ 4 = 62
    // bit 2 is used because no slot owns 62, while bit 3 would hit channel 5's SETUP at 50 and suspend it
    // The scrubber, on from reset, usually meets the word before the host's read and writes the zero word of 62
    // over it, so the read may find either. Only the log shows then where the word landed.
    clear_logs();
    ch_active[5] = 1'b0;
    spi_write(REG_INJECT, 48'h4 | (48'd0 << 3) | (48'd2 << 6));
    spi_flush();
    run_for(2.0 * BLOCK * SAMP_NOMINAL);
    allow_ecc_flags = 1'b1;
    spi_read(16'h1000 + 16'd62, data);
    allow_ecc_flags = 1'b0;
    host_first = response_status[UNCORR] === 1'b1;
    if (!host_first && (data !== 48'h0 || response_status[CORRECTED] !== 1'b0 || response_status[UNCORR] !== 1'b0)) begin
      fail($sformatf("read of the misplaced word 62 of lane 0: %012h with status %02h", data, response_status));
    end
    $display("misplaced word 62 of lane 0 first read by the %s", host_first ? "host" : "scrubber");
    wait_pin(PIN_UNCORR, 1'b1, 1000.0, "err_uncorr after the misplaced write");
    expect_log("misplaced write", 1'b1, host_first ? 4'b1000 : 4'b0100, 0, 0, 62, 62, -1);
    spi_read(16'h1000 + 16'd58, data);
    wait_pin(PIN_IRQ, 1'b1, 1000.0, "irq with IRQ_ENABLE.ERROR");

    // reported once by its first reader, and by the scrubber's write of the zero word if that came later
    run_for(sweep_time());
    spi_read(REG_ERR, err);
    spi_read(REG_UNCORR_COUNT, data);
    if (err[8:0] !== (host_first ? 9'h0A0 : 9'h020) || data[15:0] !== (host_first ? 16'd2 : 16'd1)) begin
      fail($sformatf("misplaced word 62, first read by the %s: ERR %012h, UNCORR_COUNT %0d a sweep later",
                     host_first ? "host" : "scrubber", err, data[15:0]));
    end
    spi_write(REG_ERR, 48'h1FF);
    err_cleared = $realtime;
    spi_write(REG_ERR_LOG, 48'h0);
    spi_write(REG_IRQ_STATUS, 48'h2);
    irq_cleared = $realtime;
    spi_flush();
    run_for(2.0 * sweep_time());
    if (uncorr_rise > err_cleared || irq_rise > irq_cleared || err_uncorr !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("misplaced word 62: err_uncorr %b, irq %b after the host's clear", err_uncorr, irq));
    end
    expect_register(REG_ERR_LOG, 48'h0);
    expect_register(REG_ERR, 48'h0);
    spi_read(16'h1000 + 16'd62, data);
    if (data !== 48'h0) begin
      fail($sformatf("word 62 of lane 0 reads %012h after the scrubber's sweep", data));
    end
    run_until_done(real'(plan[0]) * real'(BLOCK) * SAMP_NOMINAL);
  endtask

  // memories from random starts raise no flag, and channels enabled in mid-traffic match the model

  // plan words 2 to 11 hold five channels and their start blocks in time order, and a part runs those it has
  task automatic test_random_start();
    logic [15:0] words [6];
    logic [47:0] state [6];
    int ch;
    poll_interval = 12000.0;
    bring_up();
    words[0] = 16'h1000 + 16'(last_lane * 64 + 9);
    words[1] = 16'h1000 + 16'(last_lane * 64 + 59);
    words[2] = 16'h1000 + 16'(last_lane * 64 + 63);
    words[3] = 16'h2000;
    words[4] = 16'h201F;
    words[5] = 16'h203F;
    quiet = 1'b1;
    sample_reset_on();
    for (int n = 0; n < 5; n++) begin
      ch = int'(plan[2 + 2 * n]);
      if (ch < channel_total) begin
        spi_write(state_address(ch, 1), channel_config[ch * 3 + 1]);
        spi_write(state_address(ch, 2), channel_config[ch * 3 + 2]);
      end
    end
    spi_flush();
    aligned_start(0);
    for (int n = 0; n < 6; n++) begin
      expect_register(words[n], 48'h0);
    end
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_CORR_COUNT, 48'h0);
    expect_register(REG_UNCORR_COUNT, 48'h0);
    expect_register(REG_ERR_LOG, 48'h0);
    for (int n = 0; n < 5; n++) begin
      if (int'(plan[2 + 2 * n]) < channel_total) begin
        restart_in_block(int'(plan[2 + 2 * n]), int'(plan[3 + 2 * n]), 0);
      end
    end

    // a frequency write to a running channel counts from its next swap
    timed_write(int'(plan[8]), 1, {16'h0, plan[13]}, int'(plan[12]));
    run_until_done(real'(plan[0]) * real'(BLOCK) * SAMP_NOMINAL);

    // a SETUP write with enable 0 stops the channel's dumps and write-back
    ch = int'(plan[2]);
    ch_active[ch] = 1'b0;
    spi_write(state_address(ch, 0), channel_config[ch * 3] & ~48'h1);
    spi_flush();
    run_for(1.2 * BLOCK * SAMP_NOMINAL);
    snapshot(ch);
    for (int w = 3; w <= 8; w++) begin
      spi_read(state_address(ch, w), state[w - 3]);
    end
    run_for(3.0 * BLOCK * SAMP_NOMINAL);
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 3; k++) begin
        expect_register(dump_address(ch, bank, k), ch_bank[ch][bank][k]);
      end
    end
    for (int w = 3; w <= 8; w++) begin
      expect_register(state_address(ch, w), state[w - 3]);
    end

    // a channel never enabled keeps its zero words
    for (int w = 3; w <= 8; w++) begin
      expect_register(state_address(0, w), 48'h0);
    end
    for (int k = 0; k < 3; k++) begin
      expect_register(dump_address(0, 0, k), 48'h0);
      expect_register(dump_address(0, 1, k), 48'h0);
    end
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_CH_ERR, 48'h0);
    expect_register(REG_CORR_COUNT, 48'h0);
    expect_register(REG_UNCORR_COUNT, 48'h0);
  endtask

  // commands, refusals, frame lengths and clock rates

  task automatic test_spi_corner();
    logic [47:0] data;
    logic [7:0] unknown [4];
    logic [15:0] read_only [4];
    logic [15:0] closed [5];
    logic [71:0] shown;
    logic [71:0] shown_bits;
    logic [15:0] outside [6];
    unknown[0] = 8'h03;
    unknown[1] = 8'h7F;
    unknown[2] = 8'h80;
    unknown[3] = 8'hFF;
    read_only[0] = REG_ID;
    read_only[1] = REG_STATUS;
    read_only[2] = REG_CH_ERR;
    read_only[3] = REG_BIST;
    bring_up();
    quiet = 1'b1;
    closed[0] = 16'h1003;
    closed[1] = 16'h1009;
    closed[2] = 16'h1000 + 16'(last_lane * 64 + 60);
    closed[3] = 16'h2000;
    closed[4] = 16'h2060;

    // reset values
    expect_register(REG_CONTROL, 48'h2);
    expect_register(REG_STATUS, 48'h0, 48'h1D);
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_IRQ_STATUS, 48'h0);
    expect_register(REG_IRQ_ENABLE, 48'h0);
    expect_register(REG_CORR_COUNT, 48'h0);
    expect_register(REG_UNCORR_COUNT, 48'h0);
    expect_register(REG_ERR_LOG, 48'h0);
    expect_register(REG_CH_ERR, 48'h0);
    expect_register(REG_INJECT, 48'h0);
    expect_register(REG_BIST, 48'h0);
    spi_read(REG_PASS_MAX, data);
    if (int'(data[15:0]) > PASS_LIMIT || data[47:16] != 32'd0) begin
      fail($sformatf("PASS_MAX %012h", data));
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail high in functional mode");
    end

    // NOP echoes its address
    spi_command(CMD_NOP, 16'h1234, 48'h0);
    spi_flush();

    // unknown commands are refused and change nothing
    for (int n = 0; n < 4; n++) begin
      spi_command(unknown[n], REG_IRQ_ENABLE, 48'h7, 1'b1);
    end
    spi_flush();
    expect_register(REG_IRQ_ENABLE, 48'h0);

    // writes to read-only registers and closed memory words
    for (int n = 0; n < 4; n++) begin
      spi_write(read_only[n], 48'hFFFF_FFFF_FFFF, 1'b1);
    end
    for (int n = 0; n < 5; n++) begin
      spi_write(closed[n], 48'h0000_DEAD_BEEF, 1'b1);
    end
    spi_flush();
    expect_register(REG_ID, id_value);
    expect_register(REG_CH_ERR, 48'h0);
    expect_register(REG_BIST, 48'h0);
    for (int n = 0; n < 5; n++) begin
      expect_register(closed[n], 48'h0);
    end

    // outside the map reads return zero and writes are refused
    outside[0] = 16'h000D;
    outside[1] = 16'h00FF;
    outside[2] = 16'h0100;
    outside[3] = 16'h1000 + 16'(lanes * 64);
    outside[4] = 16'h2000 + 16'(lanes * 64);
    outside[5] = 16'h3000;
    for (int n = 0; n < 6; n++) begin
      expect_register(outside[n], 48'h0);
      spi_write(outside[n], 48'h5, 1'b1);
    end
    spi_flush();
    expect_register(REG_IRQ_ENABLE, 48'h0);

    // open words of a disabled channel read back
    spi_write(16'h1069, 48'h0000_89AB_CDEF);
    spi_write(16'h1068, 48'h0000_0000_1234);
    spi_flush();
    expect_register(16'h1069, 48'h0000_89AB_CDEF);
    expect_register(16'h1068, 48'h0000_0000_1234);

    // unused register bits read 0
    spi_write(REG_IRQ_ENABLE, 48'hFFFF_FFFF_FFFF);
    spi_flush();
    expect_register(REG_IRQ_ENABLE, 48'h7);
    spi_write(REG_IRQ_ENABLE, 48'h0);
    spi_write(REG_CONTROL, 48'hFFFF_FFFF_FFFC);
    spi_flush();
    expect_register(REG_CONTROL, 48'h0);
    spi_write(REG_CONTROL, 48'hFFFF_FFFF_FFFF);
    spi_flush();
    expect_register(REG_CONTROL, 48'h3);
    run_for(1000.0);
    expect_register(REG_STATUS, 48'h1, 48'h1);
    spi_write(REG_CONTROL, 48'h2);
    spi_flush();
    run_for(1000.0);
    expect_register(REG_STATUS, 48'h0, 48'h1);

    // a frame one edge short does nothing and leaves the response
    spi_flush();
    spi_frame({CMD_WRITE, REG_IRQ_ENABLE, 48'h1}, 71);
    shown = miso_word;
    shown_bits = miso_seen;
    spi_flush();
    if ((shown & shown_bits) !== (miso_word & shown_bits)) begin
      fail("response changed by a frame of 71 edges");
    end
    expect_register(REG_IRQ_ENABLE, 48'h0);

    // edges beyond 72 are ignored
    spi_command(CMD_WRITE, REG_IRQ_ENABLE, 48'h5, 1'b0, 80);
    spi_flush();
    expect_register(REG_IRQ_ENABLE, 48'h5);

    // 5 MHz, then the first rising edge half a period after spi_cs_n falls at 20 MHz
    spi_half = 100.0;
    expect_register(REG_ID, id_value);
    expect_register(16'h1069, 48'h0000_89AB_CDEF);
    spi_half = 25.0;
    spi_lead = 30.0;
    expect_register(REG_ID, id_value);
    expect_register(REG_IRQ_ENABLE, 48'h5);
    spi_lead = 50.0;

    // status pin bits follow err_corr and irq
    spi_write(REG_IRQ_ENABLE, 48'h2);
    quiet = 1'b0;
    spi_write(REG_INJECT, 48'h1 | (48'd7 << 6));
    spi_flush();
    wait_pin(PIN_CORR, 1'b1, 4.0 * BLOCK * SAMP_NOMINAL, "err_corr after a single sample error");
    wait_pin(PIN_IRQ, 1'b1, 1000.0, "irq after a single sample error");
    expect_pin_bits(3'b011);
    run_for(1.5 * BLOCK * SAMP_NOMINAL);
    clear_errors();
    run_for(500.0);
    expect_pin_bits(3'b000);
    check_quiet_pins();
  endtask

  // memory BIST from reset, result on pins and over SPI

  // release synchronizer, 2,560 operations, the last read at its capture register, its check and the pin register
  localparam int BIST_MIN_CYCLES = 2 + 2560 + 3 + 2;

  real bist_release = -1.0;
  int bist_cycles = -1;

  always @(posedge bist_done) begin
    if (bist_release >= 0.0 && bist_cycles < 0) begin
      bist_cycles = int'(($realtime - bist_release) / core_period);
    end
  end

  task automatic test_bist();
    logic [47:0] data;
    bist_en = 1'b1;
    expect_init = 1'b1;
    start_filler();
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    bist_release = $realtime;
    #(100.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b at the start of BIST", bist_done, bist_fail));
    end
    wait_ready();
    expect_register(REG_BIST, 48'h0);
    read_id();
    expect_register(REG_STATUS, 48'h10, 48'h10);

    // memories are closed to SPI in BIST
    spi_command(CMD_READ, 16'h1000, 48'h0, 1'b1);
    spi_command(CMD_READ, 16'h2000, 48'h0, 1'b1);
    spi_command(CMD_WRITE, 16'h1001, 48'h1, 1'b1);
    spi_command(CMD_READ, 16'h1000 + 16'(last_lane * 64 + 10), 48'h0, 1'b1);
    spi_command(CMD_READ, 16'h2000 + 16'(last_lane * 64 + 63), 48'h0, 1'b1);
    spi_flush();

    wait_pin(PIN_BIST_DONE, 1'b1, 300000.0, "bist_done");
    $display("bist_done after %0d core cycles", bist_cycles);
    if (bist_cycles < BIST_MIN_CYCLES) begin
      fail($sformatf("bist_done %0d cycles after rst_n, before the last read of March C- was checked",
                     bist_cycles));
    end
    #(100.0);
    if (bist_fail !== 1'b0) begin
      fail("bist_fail high on fault-free memories");
    end
    expect_register(REG_BIST, 48'h1);
    expect_register(REG_STATUS, 48'h14, 48'h1C);
    expect_register(REG_IRQ_STATUS, 48'h4, 48'h4);
    spi_write(REG_IRQ_ENABLE, 48'h4);
    spi_flush();
    wait_pin(PIN_IRQ, 1'b1, 1000.0, "irq with IRQ_ENABLE.BIST_DONE");
    spi_write(REG_IRQ_STATUS, 48'h4);
    spi_flush();
    wait_pin(PIN_IRQ, 1'b0, 1000.0, "irq after W1C of BIST_DONE");
    run_for(5000.0);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || err_corr !== 1'b0 || err_uncorr !== 1'b0) begin
      fail("BIST result not held");
    end

    // leaving BIST takes rst_n
    bist_en = 1'b0;
    expect_init = 1'b0;
    bring_up();
    expect_register(REG_STATUS, 48'h0, 48'h10);
    expect_register(16'h1009, 48'h0);
    expect_register(16'h203F, 48'h0);
    expect_register(16'h1000 + 16'(last_lane * 64 + 59), 48'h0);
    expect_register(16'h2000 + 16'(last_lane * 64), 48'h0);
  endtask

  // sample clock faster than the lanes

  task automatic test_overrun();
    logic [47:0] data;
    real fast;
    fast = 40.0;
    poll_interval = 12000.0;
    bring_up();
    run_configured(0);
    expect_register(REG_ERR, 48'h0);

    quiet = 1'b0;
    for (int ch = 0; ch < channel_total; ch++) begin
      ch_active[ch] = 1'b0;
    end
    samp_period = fast;
    run_for(real'(plan[2]) * real'(BLOCK) * fast);
    expect_register(REG_ERR, 48'h100, 48'h100);
    expect_register(REG_IRQ_STATUS, 48'h2, 48'h2);
    if (err_uncorr !== 1'b1) begin
      fail("err_uncorr low after an overrun");
    end
    spi_read(REG_PASS_MAX, data);
    if (data[15:0] == 16'd0 || int'(data[15:0]) > PASS_LIMIT) begin
      fail($sformatf("longest pass %0d cycles during the overrun", data[15:0]));
    end

    // no further overrun at the nominal rate
    samp_period = SAMP_NOMINAL;
    run_for(3.0 * BLOCK * SAMP_NOMINAL);
    clear_errors();
    wait_pin(PIN_UNCORR, 1'b0, 2000.0, "err_uncorr after W1C");
    run_for(3.0 * BLOCK * SAMP_NOMINAL);
    expect_register(REG_ERR, 48'h0);

    // restart the channels on a new stream
    // The SETUP writes wait for the lanes to finish the blocks that SAMPLE_RESET leaves them. A swap in one of
    // those would take the restart and run the channel on a block of the old stream.
    sample_reset_on();
    run_for(1.5 * BLOCK * SAMP_NOMINAL);
    for (int ch = 0; ch < channel_total; ch++) begin
      if (channel_config[ch * 3][0]) begin
        spi_write(state_address(ch, 0), channel_config[ch * 3]);
      end
    end
    spi_flush();
    for (int ch = 0; ch < channel_total; ch++) begin
      if (channel_config[ch * 3][0]) begin
        snapshot(ch);
      end
    end
    aligned_start(int'(plan[3]));
    start_all(1);
    quiet = 1'b1;
    run_until_done(real'(plan[4] + 4) * real'(BLOCK) * SAMP_NOMINAL);
  endtask

  // a channel of the last lane with an uncorrectable state word stays suspended until a SETUP write

  task automatic test_suspend();
    logic [47:0] data;
    logic [47:0] held [2][3];
    int ch;
    real deadline;
    poll_interval = 12000.0;
    check_all_epochs = 1'b1;
    bring_up();
    ch = last_lane * SLOTS + int'(plan[2]);
    last_lane_only(int'(plan[2]), int'(plan[5]));
    sample_reset_on();
    configure_all();
    aligned_start(0);
    start_all(0);
    quiet = 1'b1;
    while (ch_next[ch] < 1) begin
      service();
      #(1000.0);
    end

    // two bits of the channel's next state write-back
    quiet = 1'b0;
    spi_write(REG_INJECT, 48'h2 | (48'(ch / SLOTS) << 3) | (48'd20 << 6) | (48'd33 << 12) | (48'd1 << 18));
    spi_flush();
    deadline = $realtime + 5.0 * BLOCK * SAMP_NOMINAL;
    data = 48'h0;
    while (data[ch] !== 1'b1 && $realtime < deadline) begin
      service();
      #(2000.0);
      spi_read(REG_CH_ERR, data);
    end
    if (data !== (48'h1 << ch)) begin
      fail($sformatf("CH_ERR %012h after a double state error of channel %0d", data, ch));
    end
    expect_register(REG_ERR, 48'h8, 48'h8);
    expect_register(REG_INJECT, 48'h0);
    if (err_uncorr !== 1'b1) begin
      fail("err_uncorr low with a suspended channel");
    end

    // no dumps while suspended
    ch_active[ch] = 1'b0;
    snapshot(ch);
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 3; k++) begin
        held[bank][k] = ch_bank[ch][bank][k];
      end
    end
    run_for(4.0 * BLOCK * SAMP_NOMINAL);
    snapshot(ch);
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 3; k++) begin
        if (ch_bank[ch][bank][k] !== held[bank][k]) begin
          fail($sformatf("channel %0d wrote dump word %0d of bank %0d while suspended", ch, k, bank));
        end
      end
    end
    expect_register(REG_CH_ERR, 48'h1 << ch);

    // a SETUP write restarts it
    restart_in_block(ch, int'(plan[3]), 1);
    idle_until(position_time((int'(plan[3]) + 2) * BLOCK) + 2000.0);
    expect_register(REG_CH_ERR, 48'h0);
    clear_errors();
    run_for(40000.0);
    expect_register(REG_ERR, 48'h0);
    check_quiet_pins();
    quiet = 1'b1;
    run_until_done(real'(plan[0]) * real'(BLOCK) * SAMP_NOMINAL);
  endtask


  // scrubber against errors it did not cause, and SETUP restarts in lane 1 and the last lane

  localparam int SCRUB_WORD_CYCLES = 16;

  // slots 0 to 3 of lane 1, then of the last lane
  int scrub_channels [8];

  // one sweep of every state and dump word, with room for the closed swap windows
  function automatic real sweep_time();
    return real'(2 * lanes * 64 * SCRUB_WORD_CYCLES) * core_period;
  endfunction

  // back-to-back reads of INJECT until the armed injection has been applied
  task automatic wait_injected(input real limit, input string name);
    real deadline;
    deadline = $realtime + limit;
    spi_command(CMD_READ, REG_INJECT, 48'h0);
    do begin
      spi_command(CMD_READ, REG_INJECT, 48'h0);
    end while (response_data !== 48'h0 && $realtime < deadline);
    if (response_data !== 48'h0) begin
      fail($sformatf("%s: INJECT still armed (%012h)", name, response_data));
    end
  endtask

  task automatic wait_scrub(input int which, input string name);
    real start;
    start = $realtime;
    while (pin_level(which) !== 1'b1 && $realtime < start + sweep_time()) begin
      #(100.0);
    end
    if (pin_level(which) !== 1'b1) begin
      fail($sformatf("%s: not found within one sweep (%0.1f us)", name, sweep_time() / 1000.0));
    end else begin
      $display("%s found by the scrubber after %0.1f us", name, ($realtime - start) / 1000.0);
    end
  endtask

  function automatic logic [47:0] scrub_setup(input int ch);
    return 48'h1 | (48'(10'h3A5 ^ 10'(ch * 37)) << 2);
  endfunction

  // blocks each channel has run, from its carrier phase at one count per sample times ch + 1
  task automatic blocks_run(output int blocks [8]);
    logic [47:0] data;
    int ch;
    for (int n = 0; n < 8; n++) begin
      ch = scrub_channels[n];
      spi_read(state_address(ch, 3), data);
      if (data[31:0] % (32'(BLOCK) * 32'(ch + 1)) != 32'd0) begin
        fail($sformatf("channel %0d carrier phase %08h is no whole number of blocks", ch, data[31:0]));
      end
      blocks[n] = int'(data[31:0] / (32'(BLOCK) * 32'(ch + 1)));
    end
  endtask

  task automatic freeze_lanes(input logic [47:0] control);
    spi_write(REG_CONTROL, control);
    spi_flush();
    run_for(2.5 * BLOCK * SAMP_NOMINAL);
    expect_register(REG_STATUS, 48'h1, 48'h3);
  endtask

  task automatic test_scrub();
    logic [47:0] data;
    logic [47:0] log;
    logic [47:0] held [6];
    int earlier [8];
    int later [8];
    int word;
    int ch;
    bit restarted;
    poll_interval = 1.0e12;
    bring_up();
    for (int n = 0; n < 8; n++) begin
      scrub_channels[n] = (n < 4 ? SLOTS : last_lane * SLOTS) + n % 4;
    end
    quiet = 1'b0;
    sample_reset_on();
    spi_write(REG_CONTROL, 48'h1);
    for (int n = 0; n < 8; n++) begin
      ch = scrub_channels[n];
      spi_write(state_address(ch, 1), 48'(ch + 1));
      spi_write(state_address(ch, 2), 48'h4000_0000);
      spi_write(state_address(ch, 0), scrub_setup(ch));
    end
    spi_flush();

    // zero samples, so every dump holds only its epoch number
    stop_samples();
    spi_write(REG_CONTROL, 48'h0);
    spi_flush();
    #(500.0);
    start_filler();
    clear_logs();

    // one bit of the first dump write of lane 1, left alone while SCRUB_ENABLE is 0
    spi_write(REG_INJECT, 48'h3 | (48'd1 << 3) | (48'd10 << 6));
    wait_injected(12.0 * BLOCK * SAMP_NOMINAL, "single dump error");
    run_for(sweep_time());
    expect_register(REG_ERR, 48'h0);
    expect_register(REG_CORR_COUNT, 48'h0);
    expect_register(REG_ERR_LOG, 48'h0);
    spi_write(REG_CONTROL, 48'h2);
    spi_flush();
    wait_scrub(PIN_CORR, "single dump error");
    run_for(500.0);
    expect_register(REG_ERR, 48'h10);
    expect_log("scrubbed dump word", 1'b0, 4'b0100, 1, 1, 0, 0, 35);
    spi_read(REG_ERR_LOG, log);
    if (log[13:8] != 6'd0 && log[13:8] != 6'd32) begin
      fail($sformatf("scrubbed dump word: ERR_LOG %012h, expected word 0 or 32", log));
    end
    spi_read(16'h2000 + 16'd64 + 16'(log[13:8]), data);
    if (data[39:0] !== 40'h0) begin
      fail($sformatf("scrubbed dump word %0d of lane 1 reads %012h", log[13:8], data));
    end
    expect_register(REG_ERR, 48'h10);
    spi_read(REG_CORR_COUNT, data);
    if (data[15:0] == 16'd0) begin
      fail("CORR_COUNT did not count the scrubbed dump word");
    end
    clear_errors();
    clear_logs();

    // one bit of a state write-back of lane 1, with the next block dropped so that no swap reads it
    spi_write(REG_CONTROL, 48'h0);
    spi_write(REG_INJECT, 48'h2 | (48'd1 << 3) | (48'd3 << 6));
    wait_injected(3.0 * BLOCK * SAMP_NOMINAL, "single state error");
    freeze_lanes(48'h1);
    expect_register(REG_ERR, 48'h0);
    for (int k = 0; k < 6; k++) begin
      spi_read(16'h2000 + 16'd64 + 16'(k + 3), held[k]);
    end
    spi_write(REG_CONTROL, 48'h3);
    spi_flush();
    wait_scrub(PIN_CORR, "single state error");
    run_for(500.0);
    expect_register(REG_ERR, 48'h10);
    expect_log("scrubbed state word", 1'b0, 4'b0100, 0, 1, 3, 8, 14);
    spi_read(REG_ERR_LOG, log);
    word = int'(log[13:8]);
    spi_read(16'h1000 + 16'd64 + 16'(word), data);
    expect_register(REG_ERR, 48'h10);
    for (int k = 0; k < 6; k++) begin
      expect_register(16'h2000 + 16'd64 + 16'(k + 3), held[k]);
    end
    clear_errors();
    clear_logs();

    // SETUP rewritten to lane 1's slot 2 and the last lane's slot 3 restarts those two alone
    blocks_run(earlier);
    for (int n = 1; n < 8; n++) begin
      if (earlier[n] != earlier[0]) begin
        fail($sformatf("channel %0d ran %0d blocks, channel 6 %0d", scrub_channels[n], earlier[n], earlier[0]));
      end
    end
    spi_write(state_address(scrub_channels[2], 0), scrub_setup(scrub_channels[2]));
    spi_write(state_address(scrub_channels[7], 0), scrub_setup(scrub_channels[7]));
    spi_flush();
    spi_read(state_address(8, 0), data);
    spi_read(state_address(9, 0), data);
    if (data !== scrub_setup(9)) begin
      fail($sformatf("SETUP of channel 9 reads %012h after reads and writes of its neighbours", data));
    end
    spi_write(REG_CONTROL, 48'h2);
    spi_flush();
    run_for(4.0 * BLOCK * SAMP_NOMINAL);
    freeze_lanes(48'h3);
    blocks_run(later);
    for (int n = 0; n < 8; n++) begin
      ch = scrub_channels[n];
      restarted = n == 2 || n == 7;
      if (!restarted && later[n] != later[0]) begin
        fail($sformatf("channel %0d ran %0d blocks, channel 6 %0d", ch, later[n], later[0]));
      end
      if (restarted && later[n] != later[0] - earlier[0]) begin
        fail($sformatf("channel %0d ran %0d blocks since its SETUP write, expected %0d", ch, later[n],
                       later[0] - earlier[0]));
      end
    end
    if (later[0] - earlier[0] < 3) begin
      fail($sformatf("only %0d blocks after the release", later[0] - earlier[0]));
    end
    expect_register(REG_ERR, 48'h0);

    // two bits of a dump write of the last lane stay uncorrected
    clear_logs();
    spi_write(REG_CONTROL, 48'h0);
    spi_write(REG_INJECT, 48'h3 | (48'(last_lane) << 3) | (48'd0 << 6) | (48'd1 << 12) | (48'd1 << 18));
    wait_injected(12.0 * BLOCK * SAMP_NOMINAL, "double dump error");
    spi_write(REG_CONTROL, 48'h2);
    spi_flush();
    wait_scrub(PIN_UNCORR, "double dump error");
    run_for(500.0);
    expect_register(REG_ERR, 48'h20);
    expect_log("uncorrectable dump word", 1'b1, 4'b0100, 1, last_lane, 0, 63, -1);
    spi_read(REG_ERR_LOG, log);
    word = int'(log[13:8]);
    if (word % 32 >= 18 || log[20:14] == 7'd0) begin
      fail($sformatf("uncorrectable dump word: ERR_LOG %012h", log));
    end
    run_for(sweep_time());
    for (int pass = 0; pass < 2; pass++) begin
      allow_ecc_flags = 1'b1;
      spi_read(16'h2000 + 16'(last_lane * 64 + word), data);
      allow_ecc_flags = 1'b0;
      if (response_status[UNCORR] !== 1'b1 || data[39:0] !== 40'h3) begin
        fail($sformatf("uncorrectable dump word %0d of lane %0d: status %02h, data %012h", word, last_lane,
                       response_status, data));
      end
    end
    spi_read(REG_ERR, data);
    if (data[8:0] !== 9'h0A0) begin
      fail($sformatf("ERR %012h after the uncorrectable dump word", data));
    end
    spi_read(REG_CORR_COUNT, data);
    if (data[15:0] !== 16'd0) begin
      fail($sformatf("CORR_COUNT %0d with only uncorrectable words", data[15:0]));
    end
  endtask


  // cycle sweeps against the lanes' schedule

  // The sample clock is locked to 6.5 core periods as simulated, so every block lasts exactly 3,328 cycles and
  // a frame placed by time keeps its cycle against the passes from block to block.
  localparam int PASS_CYCLES = 544;
  localparam int WRITE_START = 536;

  real cycle = 7.52;

  // Cycles from the sample edge after a block's last sample to its first pass, an estimate. A frame whose 72nd
  // rising spi_sck edge comes frame_lead cycles before cycle c of that estimate writes a register, or is granted
  // a state word, in c. frame_lead was found by the INJECT and SETUP sweeps on release 1.2.
  int lane_lag = 40;
  int frame_lead = 45;

  int sweep_first = 0;
  int sweep_points = 0;
  int sweep_step = 1;

  task automatic locked_stream(input logic [47:0] control = 48'h0);
    real edge_time;
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    cycle = $realtime - edge_time;
    stop_samples();
    samp_period = 6.5 * cycle;
    spi_write(REG_CONTROL, control);
    spi_flush();
    #(500.0);
    @(posedge core_clk);
    #(2.0);
    start_stream(0);
    wait (presented == 0);
  endtask

  function automatic real pass_time(input int block, input int pass, input int c);
    return position_zero_time + real'(BLOCK * (block + 1)) * samp_period +
           real'(lane_lag + pass * PASS_CYCLES + c) * cycle;
  endfunction

  function automatic real landing(input int block, input int pass, input int c);
    return pass_time(block, pass, c - frame_lead);
  endfunction

  function automatic string cycle_name(input string base, input int offset);
    if (offset == 0) begin
      return base;
    end
    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic real frame_length();
    return spi_lead + 142.0 * spi_half;
  endfunction

  // waits so that the next frame has its 72nd rising spi_sck edge at edge_time
  task automatic frame_ending(input real edge_time, input string name);
    real start;
    real earliest;
    start = edge_time - frame_length();
    earliest = cs_rise_time + spi_gap > $realtime ? cs_rise_time + spi_gap : $realtime;
    if (start < earliest) begin
      fail($sformatf("%s: frame due %0.1f ns too late", name, earliest - start));
    end else begin
      #(start - $realtime);
    end
  endtask

  // first block from this one whose write-back of a slot leaves room for an INJECT frame before it
  function automatic int injection_block(input int slot, input int block);
    while (pass_time(block, slot, WRITE_START - 200) - frame_length() < cs_rise_time + spi_gap + 10.0 ||
           pass_time(block, slot, WRITE_START - 200) - frame_length() < $realtime) begin
      block++;
    end
    return block;
  endfunction

  function automatic logic [47:0] channel_setup(input int ch, input bit enable);
    return (scrub_setup(ch) & ~48'h1) | 48'(enable);
  endfunction

  function automatic logic [47:0] channel_carrier(input int ch);
    return 48'h0000_0001_0000 + 48'(ch * 'h111);
  endfunction

  task automatic configure_channel(input int ch, input logic [47:0] carrier);
    spi_write(state_address(ch, 1), carrier);
    spi_write(state_address(ch, 2), 48'h4000_0000);
    spi_write(state_address(ch, 0), channel_setup(ch, 1'b1));
  endtask

  task automatic sweep_limits(input int first, input int points);
    sweep_first = first;
    sweep_points = points;
    sweep_step = 1;
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_points=%d", sweep_points));
    void'($value$plusargs("sweep_step=%d", sweep_step));
  endtask

  // X1: a second INJECT written in each cycle around the application of the first

  localparam logic [47:0] INJECT_FIRST = 48'h2 | (48'd3 << 6);
  localparam logic [47:0] INJECT_SECOND = 48'h2 | (48'd0 << 6);
  localparam int SYNDROME_FIRST = 14;
  localparam int SYNDROME_SECOND = 7;

  // slots 0 and 1 of every lane write back in passes 0 and 1, so a second injection queued behind the first
  // lands in pass 1, and the sweep's points take the lanes in turn
  task automatic x1_start();
    bring_up();
    sample_reset_on();
    for (int lane = 0; lane < lanes; lane++) begin
      configure_channel(lane * SLOTS, channel_carrier(lane * SLOTS));
      configure_channel(lane * SLOTS + 1, channel_carrier(lane * SLOTS + 1));
    end
    spi_flush();
    locked_stream();
    clear_logs();
  endtask

  task automatic test_x1_inject();
    logic [47:0] log;
    logic [47:0] count;
    logic [47:0] armed;
    int total;
    int delta;
    int block;
    int offset;
    int lane;
    int replaced;
    int queued;
    int failed;
    int last_replaced;
    int first_queued;
    bit logged;
    poll_interval = 1.0e12;
    sweep_limits(-3, 8);
    replaced = 0;
    queued = 0;
    failed = 0;
    last_replaced = -1000;
    first_queued = 1000;
    x1_start();
    total = 0;
    block = 2;
    for (int n = 0; n < sweep_points; n++) begin
      offset = sweep_first + n * sweep_step;
      lane = n % lanes;

      // the first after the lane's last write-back of the block before, the second offset cycles from pass 0's
      frame_ending(pass_time(block - 1, 5, 100), "X1 first INJECT");
      spi_write(REG_INJECT, INJECT_FIRST | (48'(lane) << 3));
      frame_ending(landing(block, 0, WRITE_START + offset), "X1 second INJECT");
      spi_write(REG_INJECT, INJECT_SECOND | (48'(lane) << 3));

      // slot 0's word is read at the next block's first swap, slot 1's at its second
      frame_ending(pass_time(block + 1, 1, 30), "X1 reports");
      spi_command(CMD_READ, REG_ERR_LOG, 48'h0);
      spi_command(CMD_READ, REG_CORR_COUNT, 48'h0);
      log = response_data;
      spi_command(CMD_READ, REG_INJECT, 48'h0);
      count = response_data;
      spi_write(REG_ERR_LOG, 48'h0);
      armed = response_data;
      delta = int'(count[15:0]) - total;
      total = int'(count[15:0]);
      logged = log[3:0] === 4'b0101 && log[4] === 1'b0 && int'(log[7:5]) == lane && log[13:8] >= 6'd3 &&
               log[13:8] <= 6'd8;
      if (verbose) begin
        $display("X1 lane %0d write in %s: ERR_LOG %012h, %0d reports, INJECT %012h", lane, cycle_name("X", offset),
                 log, delta, armed);
      end

      if (armed !== 48'h0) begin
        fail($sformatf("X1 INJECT write to lane %0d in %s of an applied injection: still armed (%012h) after the next write-back",
                       lane, cycle_name("X", offset), armed));
      end else if (logged && log[20:14] == 7'(SYNDROME_SECOND) && delta == 1) begin
        replaced++;
        last_replaced = offset;
      end else if (logged && log[20:14] == 7'(SYNDROME_FIRST) && delta == 2) begin
        queued++;
        if (first_queued > offset) begin
          first_queued = offset;
        end
      end else if (logged && log[20:14] == 7'(SYNDROME_FIRST) && delta == 1) begin
        fail($sformatf("X1 INJECT write to lane %0d in %s of an applied injection: lost, never applied and INJECT reads 0",
                       lane, cycle_name("X", offset)));
      end else begin
        fail($sformatf("X1 INJECT write to lane %0d in %s of an applied injection: ERR_LOG %012h after %0d corrected reads",
                       lane, cycle_name("X", offset), log, delta));
      end

      // a failed point starts again from reset, so that it cannot spoil the next
      if (errors > failed) begin
        failed = errors;
        x1_start();
        total = 0;
        block = 2;
      end else begin
        block += 2;
      end
    end
    $display("X1: %0d writes replaced the armed injection (last in %s), %0d were queued behind it (first in %s)",
             replaced, cycle_name("X", last_replaced), queued, cycle_name("X", first_queued));
    if (replaced == 0 || queued == 0) begin
      fail("X1 sweep does not reach from writes that replace the armed injection to writes queued behind it");
    end else if (last_replaced > first_queued) begin
      fail($sformatf("X1 a write in %s replaced the armed injection, one in %s was queued",
                     cycle_name("X", last_replaced), cycle_name("X", first_queued)));
    end
  endtask

  // X2: SETUP of a stopped slot-0 channel written with enable 1 in each of the cycles around a block's start

  // The channel is stopped so that the three outcomes differ in CARRIER_PHASE after pass 0. A restart in the
  // block gives 512 times the new frequency, a restart a block later leaves the stopped phase, and a block run
  // without a restart adds the two. Slot 0 of every lane takes its turn and is stopped again in between.

  function automatic logic [31:0] x2_carrier(input int point);
    return 32'h0002_0000 + 32'(point * 'h135);
  endfunction

  task automatic test_x2_setup();
    logic [47:0] data;
    logic [31:0] held [MAX_LANES];
    logic [31:0] restarted;
    logic [31:0] late;
    int ch;
    int block;
    int offset;
    int now_count;
    int next_count;
    int last_now;
    int first_next;
    poll_interval = 1.0e12;
    sweep_limits(-5, 8);
    now_count = 0;
    next_count = 0;
    last_now = -1000;
    first_next = 1000;
    bring_up();
    sample_reset_on();
    for (int lane = 0; lane < lanes; lane++) begin
      configure_channel(lane * SLOTS, {16'h0, x2_carrier(-1)});
    end
    spi_flush();
    locked_stream();

    // every channel runs block 0 from restart and is stopped from block 1 on
    // Only the first point's frequency is written here, and each later one after the point before, so that the
    // writes fit in the block at four and five lanes.
    frame_ending(pass_time(0, 1, 0), "X2 stop");
    for (int lane = 0; lane < lanes; lane++) begin
      spi_write(state_address(lane * SLOTS, 0), channel_setup(lane * SLOTS, 1'b0));
    end
    spi_write(state_address(0, 1), {16'h0, x2_carrier(0)});
    frame_ending(pass_time(1, 1, 30), "X2 phases");
    for (int lane = 0; lane < lanes; lane++) begin
      spi_read(state_address(lane * SLOTS, 3), data);
      held[lane] = data[31:0];
    end

    block = 3;
    for (int n = 0; n < sweep_points; n++) begin
      offset = sweep_first + n * sweep_step;
      ch = (n % lanes) * SLOTS;
      restarted = 32'd512 * x2_carrier(n);
      late = held[n % lanes] + restarted;
      if (restarted == held[n % lanes] || late == restarted) begin
        fail($sformatf("X2 channel %0d: phases of a restart and of no restart would be equal", ch));
      end

      frame_ending(landing(block, 0, offset), "X2 SETUP");
      spi_write(state_address(ch, 0), channel_setup(ch, 1'b1));

      // CARRIER_PHASE after pass 0, then the channel is stopped again and the next one gets its frequency
      frame_ending(pass_time(block, 1, 30), "X2 phase");
      spi_command(CMD_READ, state_address(ch, 3), 48'h0);
      spi_write(state_address(ch, 0), channel_setup(ch, 1'b0));
      data = response_data;
      spi_write(state_address(((n + 1) % lanes) * SLOTS, 1), {16'h0, x2_carrier(n + 1)});
      if (verbose) begin
        $display("X2 grant in %s: channel %0d CARRIER_PHASE %08h (held %08h, restart %08h)", cycle_name("S", offset),
                 ch, data[31:0], held[n % lanes], restarted);
      end

      if (data[31:0] == restarted) begin
        now_count++;
        last_now = offset;
      end else if (data[31:0] == held[n % lanes]) begin
        next_count++;
        if (first_next > offset) begin
          first_next = offset;
        end
      end else if (data[31:0] == late) begin
        fail($sformatf("X2 SETUP granted in %s, the first pass in S: channel %0d ran the block from its old phase %08h (CARRIER_PHASE %08h) without a restart",
                       cycle_name("S", offset), ch, held[n % lanes], data[31:0]));
      end else begin
        fail($sformatf("X2 SETUP granted in %s: channel %0d CARRIER_PHASE %08h, expected %08h from a restart or %08h before one",
                       cycle_name("S", offset), ch, data[31:0], restarted, held[n % lanes]));
      end
      held[n % lanes] = data[31:0];
      block++;
    end
    $display("X2: %0d writes restarted the channel in the block (last in %s), %0d in the next (first in %s)",
             now_count, cycle_name("S", last_now), next_count, cycle_name("S", first_next));
    if (now_count == 0 || next_count == 0) begin
      fail("X2 sweep does not reach from writes seen by the block's first swap to writes after it");
    end else if (last_now > first_next) begin
      fail($sformatf("X2 a write in %s restarted the channel in the block, one in %s waited for the next",
                     cycle_name("S", last_now), cycle_name("S", first_next)));
    end
  endtask

  // X3: kind 4 on every slot and address bit, slot s in lane s mod LANES, one slot writing back at a time

  // The document does not say which word of the write-back goes astray, so each word's flipped address is read,
  // the first word's first. A word left by an earlier injection counts only if its payload has changed.
  int x3_words [6] = '{3, 8, 4, 5, 6, 7};

  function automatic int x3_channel(input int slot);
    return (slot % lanes) * SLOTS + slot;
  endfunction

  // the SPI word at an address of a lane, zero in a slot that the lane does not run
  function automatic logic [47:0] x3_word(input int lane, input int address, input int slot);
    int ch;
    ch = lane * SLOTS + address / 10;
    if (ch != x3_channel(address / 10)) begin
      return 48'h0;
    end
    case (address % 10)
      0: return channel_setup(ch, address / 10 == slot);
      1: return channel_carrier(ch);
      default: return 48'h4000_0000;
    endcase
  endfunction

  task automatic test_x3_address_flip();
    logic [47:0] data;
    bit stale [MAX_LANES * 64];
    logic [47:0] stale_payload [MAX_LANES * 64];
    logic [15:0] base;
    int block;
    int lane;
    int address;
    int found;
    int reported;
    string tried;
    poll_interval = 1.0e12;
    reported = 0;
    for (int a = 0; a < MAX_LANES * 64; a++) begin
      stale[a] = 1'b0;
    end
    bring_up();
    sample_reset_on();

    // words 1 and 2 of every slot in advance, so that a slot starts with its SETUP write alone
    for (int slot = 0; slot < SLOTS; slot++) begin
      spi_write(state_address(x3_channel(slot), 1), channel_carrier(x3_channel(slot)));
      spi_write(state_address(x3_channel(slot), 2), 48'h4000_0000);
    end
    spi_write(state_address(x3_channel(0), 0), channel_setup(x3_channel(0), 1'b1));
    spi_flush();
    locked_stream();

    // flipped words are read on purpose throughout
    allow_ecc_flags = 1'b1;
    block = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lane = slot % lanes;
      base = 16'h1000 + 16'(lane * 64);
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        block = injection_block(slot, block);
        frame_ending(pass_time(block, slot, WRITE_START - 200), "X3 INJECT");
        spi_write(REG_INJECT, 48'h4 | (48'(lane) << 3) | (48'(bit_index) << 6));

        // each response comes with the next frame, so the reads run one ahead
        frame_ending(pass_time(block, slot, WRITE_START + 400), "X3 read");
        found = -1;
        tried = "";
        spi_command(CMD_READ, base + 16'((slot * 10 + x3_words[0]) ^ (1 << bit_index)), 48'h0);
        for (int k = 1; k <= 6 && found < 0; k++) begin
          if (k < 6) begin
            spi_command(CMD_READ, base + 16'((slot * 10 + x3_words[k]) ^ (1 << bit_index)), 48'h0);
          end else begin
            spi_flush();
          end
          address = (slot * 10 + x3_words[k - 1]) ^ (1 << bit_index);
          tried = {tried, $sformatf(" %0d", address)};
          if (response_status[UNCORR] === 1'b1 &&
              !(stale[lane * 64 + address] && response_data === stale_payload[lane * 64 + address])) begin
            found = address;
            data = response_data;
          end
        end
        if (verbose) begin
          $display("X3 lane %0d slot %0d bit %0d in block %0d: read%s, uncorrectable at %0d", lane, slot, bit_index,
                   block, tried, found);
        end

        if (found < 0) begin
          fail($sformatf("X3 kind 4, lane %0d, slot %0d, address bit %0d: no uncorrectable word at the flipped addresses (read%s)",
                         lane, slot, bit_index, tried));
        end else begin
          reported++;
          stale[lane * 64 + found] = 1'b1;
          stale_payload[lane * 64 + found] = data;

          // an SPI word is written again, and a restart passes over a lane-owned word of the slot
          if (found < 60 && found % 10 <= 2) begin
            spi_write(base + 16'(found), x3_word(lane, found, slot));
            stale[lane * 64 + found] = 1'b0;
          end
          if (found < 60 && found / 10 == slot && found % 10 >= 3 && found % 10 <= 8) begin
            spi_write(state_address(x3_channel(slot), 0), channel_setup(x3_channel(slot), 1'b1));
          end
        end

        // the next slot starts a block before this one stops, and a lane writes back one slot at a time
        if (bit_index == 4 && slot + 1 < SLOTS) begin
          spi_write(state_address(x3_channel(slot + 1), 0), channel_setup(x3_channel(slot + 1), 1'b1));
        end else if (bit_index == 5) begin
          spi_write(state_address(x3_channel(slot), 0), channel_setup(x3_channel(slot), 1'b0));
        end
        block++;
      end
    end
    spi_flush();
    allow_ecc_flags = 1'b0;
    $display("X3: %0d of 36 kind 4 injections left an uncorrectable word, over lanes 0 to %0d", reported, last_lane);
  endtask

  // X4: a state word with a wrong tag and one flipped bit, met first by the last lane's swap read

  // Kind 4 with both set is the one pin sequence that could make such a word, if it also flipped codeword bit b.
  // Address bit 3 puts word 3 of slot 0 at word 1 of slot 1, or word 8 at word 0 of slot 0, and a swap reads
  // either before anything else does. The word is read back afterwards to see whether bit 40 was flipped.
  task automatic test_x4_corr_uncorr();
    logic [47:0] data;
    logic [47:0] err;
    logic [47:0] log;
    logic [47:0] count;
    logic [15:0] base;
    int address;
    poll_interval = 1.0e12;
    bring_up();
    base = 16'h1000 + 16'(last_lane * 64);
    sample_reset_on();
    configure_channel(last_lane * SLOTS, channel_carrier(last_lane * SLOTS));
    configure_channel(last_lane * SLOTS + 1, channel_carrier(last_lane * SLOTS + 1));
    spi_flush();
    locked_stream();
    clear_errors();
    clear_logs();

    frame_ending(pass_time(1, 0, WRITE_START - 200), "X4 INJECT");
    spi_write(REG_INJECT, 48'h4 | (48'(last_lane) << 3) | (48'd3 << 6) | (48'd40 << 12) | (48'd1 << 18));
    frame_ending(pass_time(2, 1, 30), "X4 flags");
    spi_command(CMD_READ, REG_ERR, 48'h0);
    spi_command(CMD_READ, REG_ERR_LOG, 48'h0);
    err = response_data;
    spi_command(CMD_READ, REG_CORR_COUNT, 48'h0);
    log = response_data;
    spi_flush();
    count = response_data;

    // the word as the swap met it, since a word that fails its tag is read back as stored
    address = -1;
    allow_ecc_flags = 1'b1;
    spi_read(base + 16'd11, data);
    if (response_status[UNCORR] === 1'b1) begin
      address = 11;
    end else begin
      spi_read(base, data);
      if (response_status[UNCORR] === 1'b1) begin
        address = 0;
      end
    end
    allow_ecc_flags = 1'b0;
    if (address < 0) begin
      fail($sformatf("X4 kind 4 with address bit 3 left no uncorrectable word at address 11 or 0 of lane %0d",
                     last_lane));
    end else if (data[40] === 1'b1) begin
      $display("X4: word %0d of lane %0d holds %012h with a wrong tag and bit 40 flipped", address, last_lane, data);
    end else begin
      $display("X4: kind 4 with both left bit 40 of word %0d of lane %0d alone (%012h), so no word with a wrong tag and one flipped bit was made; the flags are those of a wrong tag alone",
               address, last_lane, data);
    end

    if (err[3:2] === 2'b11) begin
      fail($sformatf("X4 swap read of a word with a wrong tag: STATE_CORR and STATE_UNCORR both set (ERR %012h, ERR_LOG %012h)",
                     err, log));
    end else if (err[3:2] !== 2'b10) begin
      fail($sformatf("X4 swap read of a word with a wrong tag: ERR %012h, expected STATE_UNCORR alone", err));
    end
    if (log[3:0] !== 4'b0111 || log[4] !== 1'b0 || int'(log[7:5]) != last_lane) begin
      fail($sformatf("X4 ERR_LOG %012h, expected an uncorrectable lane state read of lane %0d", log, last_lane));
    end
    if (count[15:0] !== 16'h0) begin
      fail($sformatf("X4 CORR_COUNT %0d, expected 0", count[15:0]));
    end
    if (err_corr !== 1'b0 || err_uncorr !== 1'b1) begin
      fail($sformatf("X4 err_corr %b err_uncorr %b, expected 0 and 1", err_corr, err_uncorr));
    end
  endtask


  // a misplaced word at an unused state address, found by the scrubber and answered by the host

  // Channels 2 and 3 of lane 0 both run channel 3 of the suspend vectors, so the model's dumps hold for both.
  // Kind 4 puts word 8 of slot 3 at 39 with address bit 0, or word 8 of slot 2 at 60 with bit 5.
  task automatic scrub_unused_case(input int slot, input int bit_index);
    logic [47:0] err;
    logic [47:0] log;
    logic [47:0] ch_err;
    logic [47:0] count;
    logic [47:0] irq_status;
    logic [47:0] data;
    logic [7:0] status;
    int address;
    int block;
    real landed;
    real deadline;
    real err_cleared;
    real irq_cleared;
    string name;
    address = (slot * 10 + 8) ^ (1 << bit_index);
    name = $sformatf("scrub_unused, address %0d", address);

    bring_up();
    sample_reset_on();
    spi_write(REG_IRQ_ENABLE, 48'h2);
    configure(2);
    configure(3);
    spi_flush();
    locked_stream(48'h2);
    start_channel(2, 0);
    start_channel(3, 0);

    // INJECT ahead of the slot's write-back in block 1
    block = injection_block(slot, 1);
    idle_until(pass_time(block, slot, WRITE_START - 200) - frame_length() - spi_gap - 100.0, 1'b1);
    frame_ending(pass_time(block, slot, WRITE_START - 200), "scrub_unused INJECT");
    spi_write(REG_INJECT, 48'h4 | (48'(bit_index) << 6));
    spi_flush();
    landed = pass_time(block, slot, WRITE_START + 5);

    // Word 8 stays at its own address as written a block earlier, so the slot's channel loses the late
    // accumulation of this block in the epoch still open after it.
    lost_channel = slot;
    lost_epoch = 0;
    while (int'(expected_close[slot * MAX_EPOCHS + lost_epoch]) <= (block + 1) * BLOCK) begin
      lost_epoch++;
    end

    // only the scrubber reads the address, within one sweep
    deadline = landed + sweep_time() + 2000.0;
    while (err_uncorr !== 1'b1 && $realtime < deadline) begin
      service();
      #(200.0);
    end
    if (err_uncorr !== 1'b1) begin
      fail($sformatf("%s: no report within a sweep (%0.1f us) of the misplaced write", name, sweep_time() / 1000.0));
      return;
    end
    $display("%s: found %0.1f us after the misplaced write", name, (uncorr_rise - landed) / 1000.0);
    if (uncorr_rise < landed - 1000.0 || irq !== 1'b1) begin
      fail($sformatf("%s: err_uncorr rose at %0.1f us, the write at %0.1f us, irq %b", name, uncorr_rise / 1000.0,
                     landed / 1000.0, irq));
    end

    // the host's response to err_uncorr
    spi_command(CMD_READ, REG_ERR, 48'h0);
    spi_command(CMD_READ, REG_ERR_LOG, 48'h0);
    err = response_data;
    spi_command(CMD_READ, REG_CH_ERR, 48'h0);
    log = response_data;
    spi_command(CMD_READ, REG_UNCORR_COUNT, 48'h0);
    ch_err = response_data;
    spi_write(REG_ERR, 48'h1FF);
    count = response_data;
    err_cleared = $realtime;
    spi_write(REG_ERR_LOG, 48'h0);
    spi_write(REG_IRQ_STATUS, 48'h2);
    irq_cleared = $realtime;
    spi_flush();
    if (err[8:0] !== 9'h020 || ch_err !== 48'h0 || count[15:0] == 16'd0) begin
      fail($sformatf("%s: ERR %012h, CH_ERR %012h, UNCORR_COUNT %0d at the first report", name, err, ch_err,
                     count[15:0]));
    end
    if (log[3:0] !== 4'b1011 || log[4] !== 1'b0 || log[7:5] !== 3'd0 || int'(log[13:8]) != address ||
        log[47:14] !== 34'd0) begin
      fail($sformatf("%s: ERR_LOG %012h, expected the scrubber, lane 0's state macro, the address and syndrome 0",
                     name, log));
    end

    // two sweeps with nothing to report
    run_for(2.0 * sweep_time());
    if (uncorr_rise > err_cleared || irq_rise > irq_cleared || err_uncorr !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("%s: err_uncorr back %0.1f us and irq %0.1f us after the host's clear, in two sweeps of %0.1f us",
                     name, (uncorr_rise - err_cleared) / 1000.0, (irq_rise - irq_cleared) / 1000.0,
                     sweep_time() / 1000.0));
    end
    spi_command(CMD_READ, REG_ERR, 48'h0);
    spi_command(CMD_READ, REG_ERR_LOG, 48'h0);
    err = response_data;
    spi_command(CMD_READ, REG_UNCORR_COUNT, 48'h0);
    log = response_data;
    spi_command(CMD_READ, REG_IRQ_STATUS, 48'h0);
    data = response_data;
    spi_flush();
    irq_status = response_data;
    if (err !== 48'h0 || log !== 48'h0 || data[15:0] !== count[15:0] || irq_status[1] !== 1'b0) begin
      fail($sformatf("%s: ERR %012h, ERR_LOG %012h, UNCORR_COUNT %0d (%0d at the report), IRQ_STATUS %012h two sweeps after the host's clear",
                     name, err, log, data[15:0], count[15:0], irq_status));
    end

    // the address now holds its zero word
    allow_ecc_flags = 1'b1;
    spi_read(16'h1000 + 16'(address), data);
    allow_ecc_flags = 1'b0;
    status = response_status;
    spi_read(REG_ERR, err);
    if (data !== 48'h0 || status[CORRECTED] !== 1'b0 || status[UNCORR] !== 1'b0 || err !== 48'h0) begin
      fail($sformatf("%s: the host's read gives %012h with status %02h, then ERR %012h", name, data, status, err));
    end

    // dumps read to the last one due
    poll_dumps();
    for (int ch = 2; ch <= 3; ch++) begin
      if (ch_next[ch] < 1 || (ch_next[ch] < available_epochs(ch) && $realtime > dump_due(ch) + 1000.0)) begin
        fail($sformatf("%s: channel %0d gave %0d dumps that match the model", name, ch, ch_next[ch]));
      end
    end
    $display("%s: channels 2 and 3 gave %0d and %0d dumps that match the model, %0.1f us of sweeps watched", name,
             ch_next[2], ch_next[3], 2.0 * sweep_time() / 1000.0);
  endtask

  task automatic test_scrub_unused();
    poll_interval = 12000.0;
    check_all_epochs = 1'b1;
    quiet = 1'b0;
    load_vectors("suspend");
    for (int k = 0; k < 3; k++) begin
      channel_config[2 * 3 + k] = channel_config[3 * 3 + k];
    end
    expected_count[2] = expected_count[3];
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
      expected_close[2 * MAX_EPOCHS + epoch] = expected_close[3 * MAX_EPOCHS + epoch];
      for (int k = 0; k < 3; k++) begin
        expected_dump[(2 * MAX_EPOCHS + epoch) * 3 + k] = expected_dump[(3 * MAX_EPOCHS + epoch) * 3 + k];
      end
    end
    scrub_unused_case(3, 0);
    scrub_unused_case(2, 5);
    check_all_epochs = 1'b0;
    lost_channel = -1;
  endtask


  // watchdog
  real watchdog = 2.0e6;

  initial begin
    #(1.0);
    while ($realtime < watchdog) begin
      #(10000.0);
    end
    fail($sformatf("watchdog after %0.0f ns", watchdog));
    finish_run();
  end

  task automatic run_directed(input string names);
    string name;
    int from;
    from = 0;
    watchdog = 0.0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        name = names.substr(from, k - 1);
        from = k + 1;
        case (name)
          "x1_inject": begin
            watchdog += 1.2e6;
          end
          "x2_setup": begin
            watchdog += 0.6e6;
          end
          "x3_address_flip": begin
            watchdog += 1.6e6;
          end
          "x4_corr_uncorr": begin
            watchdog += 0.3e6;
          end
          "scrub_unused": begin
            watchdog += 1.0e6;
          end
          default: begin
            fail($sformatf("unknown test %s", name));
            return;
          end
        endcase
      end
    end
    from = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        name = names.substr(from, k - 1);
        from = k + 1;
        $display("%s from %0.1f us", name, $realtime / 1000.0);
        case (name)
          "x1_inject": test_x1_inject();
          "x2_setup": test_x2_setup();
          "x3_address_flip": test_x3_address_flip();
          "x4_corr_uncorr": test_x4_corr_uncorr();
          default: test_scrub_unused();
        endcase
      end
    end
  endtask

  initial begin
    four_state = (x_probe === 1'bx);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core clock %0.3f ns, %s", test_name, core_period, four_state ? "four-state" : "two-state");
    $readmemh("tb/vectors/samples.hex", stream);
    case (test_name)
      "workload": begin
        watchdog = 3.6e6;
        load_vectors();
        test_workload();
      end
      "reset_core": begin
        watchdog = 1.2e6;
        load_vectors();
        test_reset_core();
      end
      "reset_sample": begin
        watchdog = 2.5e6;
        load_vectors();
        test_reset_sample();
      end
      "reset_spi": begin
        watchdog = 1.4e6;
        load_vectors();
        test_reset_spi();
      end
      "inject": begin
        watchdog = 3.5e6;
        load_vectors();
        test_inject();
      end
      "random_start": begin
        watchdog = 1.5e6;
        load_vectors();
        test_random_start();
      end
      "spi_corner": begin
        watchdog = 2.5e6;
        test_spi_corner();
        test_scrub();
      end
      "bist": begin
        watchdog = 0.6e6;
        test_bist();
      end
      "overrun": begin
        watchdog = 1.2e6;
        load_vectors();
        test_overrun();
      end
      "suspend": begin
        watchdog = 1.2e6;
        load_vectors();
        test_suspend();
      end
      default: begin
        // a directed run may hold several, separated by commas
        run_directed(test_name);
      end
    endcase
    finish_run();
  end

endmodule
