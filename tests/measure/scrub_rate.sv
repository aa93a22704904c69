`timescale 1ns/1ps

module scrub_rate_tb;

  localparam int LANES = `BLANES_LANES;
  localparam int CHANNELS = 6 * LANES;
  localparam int SWEEP_WORDS = 2 * LANES * 64;
  localparam int NEXT_STATE = 6;

  localparam logic [7:0] CMD_NOP = 8'h00;
  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_ERR = 16'h0003;

  // the setup probe restarts channel 3, slot 3 of lane 0
  localparam int PROBE_SLOT = 3;
  localparam logic [15:0] PROBE_SETUP = 16'h1000 + 16'(PROBE_SLOT * 10);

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
  logic rst_n = 1'b1;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks locked at 13 core half periods a sample half period, as both come from one synthesizer
  // The overrun mode slows the core clock until the lanes miss every block.
  real core_half = 3.760;
  real samp_half = 24.440;
  bit overrun_mode = 1'b0;
  int seed = 1;

  initial begin
    if ($test$plusargs("overrun")) begin
      overrun_mode = 1'b1;
      core_half = 3.900;
    end
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(samp_half);
      samp_clk = 1'b1;
      #10.0;
      samp_data = 12'($urandom(seed) >> 4);
      seed++;
      #(samp_half - 10.0);
      samp_clk = 1'b0;
    end
  end

  function automatic real cycles(input real time_ns);
    return time_ns / (2.0 * core_half);
  endfunction

  // SPI mode 0 at 20 MHz, 40 ns from the fall of spi_cs_n to the first edge
  real frame_end = 0.0;
  logic [71:0] miso_word;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [47:0] data);
    logic [71:0] word;
    word = {command, address, data};
    spi_cs_n = 1'b0;
    spi_mosi = word[71];
    #40.0;
    for (int k = 0; k < 72; k++) begin
      miso_word[71 - k] = spi_miso;
      spi_sck = 1'b1;
      #25.0;
      spi_sck = 1'b0;
      if (k < 71) begin
        spi_mosi = word[70 - k];
      end
      #25.0;
    end
    spi_cs_n = 1'b1;
    frame_end = $realtime;
    #600.0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [47:0] data);
    spi_frame(CMD_WRITE, address, data);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    spi_frame(CMD_READ, address, 48'd0);
    spi_frame(CMD_NOP, 16'd0, 48'd0);
    data = miso_word[47:0];
  endtask

  // scrubber sweeps: one ends when the scrubber leaves the last dump word of the last lane
  real sweep_end = 0.0;
  int sweep_busy = 0;
  int sweep_stall = 0;
  int sweep_corrected = 0;
  int sweep_count = 0;
  string phase = "lanes idle";

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (dut.block_active) begin
        sweep_busy++;
      end
      if (int'(dut.u_control.u_scrubber.state) inside {1, 5} && !dut.u_control.u_scrubber.granted) begin
        sweep_stall++;
      end
      if (dut.u_control.u_scrubber.corrected) begin
        sweep_corrected++;
      end
      if (int'(dut.u_control.u_scrubber.state) == NEXT_STATE && dut.u_control.u_scrubber.word == 6'd63
          && dut.u_control.u_scrubber.macro_dump && dut.u_control.u_scrubber.lane == 3'(LANES - 1)) begin
        if (sweep_count > 0) begin
          $display("SWEEP %0d %s: %0.0f cycles for %0d words (%0.2f a word), lanes active in %0d, waiting for a grant in %0d, corrected %0d",
                   sweep_count, phase, cycles($realtime - sweep_end), SWEEP_WORDS,
                   cycles($realtime - sweep_end) / SWEEP_WORDS, sweep_busy, sweep_stall, sweep_corrected);
        end
        sweep_count++;
        sweep_end = $realtime;
        sweep_busy = 0;
        sweep_stall = 0;
        sweep_corrected = 0;
      end
    end
  end

  // word 4 write-backs by each lane, with the restart flag of the pass that writes them
  real release_time = 0.0;
  real first_word4 [LANES][6];
  real probe_write = 0.0;
  bit probe_armed = 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : lane_probe
    always @(posedge core_clk) begin
      if (rst_n && dut.lane_slice[l].u_lane.state_pins.men && dut.lane_slice[l].u_lane.state_pins.wen
          && !dut.lane_slice[l].u_lane.state_pins.spi_grant && !dut.lane_slice[l].u_lane.state_pins.scrub_grant
          && dut.lane_slice[l].u_lane.state_addr < 6'd60 && dut.lane_slice[l].u_lane.state_addr % 10 == 4
          && dut.lane_slice[l].u_lane.copies[0].sequencer.init_count == 7'd65) begin
        if (release_time > 0.0 && first_word4[l][dut.lane_slice[l].u_lane.state_addr / 10] == 0.0) begin
          first_word4[l][dut.lane_slice[l].u_lane.state_addr / 10] = $realtime;
        end
        if (l == 0 && probe_armed && dut.lane_slice[l].u_lane.state_addr == 6'(PROBE_SLOT * 10 + 4)
            && dut.lane_slice[l].u_lane.copies[0].sequencer.restart) begin
          probe_write = $realtime;
          probe_armed = 1'b0;
        end
      end
    end
  end

  // setup grant of the probe channel, seen a cycle after the port's grant
  real probe_grant = 0.0;
  real slot_start = 0.0;

  always @(posedge core_clk) begin
    if (dut.u_control.u_host_access.restart_set[PROBE_SLOT]) begin
      probe_grant = $realtime;
    end
  end

  // overrun: the writer's discard and the first word written after it
  real overrun_time = 0.0;
  real idle_cycle = 0.0;
  real last_pop = 0.0;
  real pop_before = 0.0;
  int refills = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (dut.u_block_writer.overrun) begin
        overrun_time = $realtime;
        idle_cycle = 0.0;
      end
      if (overrun_time > 0.0 && idle_cycle == 0.0 && !dut.block_active) begin
        idle_cycle = $realtime;
      end
      if (overrun_time > 0.0 && dut.u_block_writer.write_valid) begin
        if (idle_cycle == 0.0) begin
          $display("ERROR %0.1f ns: word %0d written between the overrun and the lanes' idle cycle", $realtime,
                   dut.u_block_writer.write_addr);
        end else begin
          refills++;
          $display("REFILL %0d: word %0d written %0.0f cycles after the idle cycle, popped %0.0f cycles after it; the pop before it %0.0f",
                   refills, dut.u_block_writer.write_addr, cycles($realtime - idle_cycle),
                   cycles(last_pop - idle_cycle), cycles(pop_before - idle_cycle));
        end
        overrun_time = 0.0;
      end
      if (dut.u_block_writer.fifo_pop[0]) begin
        pop_before = last_pop;
        last_pop = $realtime;
      end
    end
  end

  // a run that stalls ends here
  real limit_us = 20000.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $error("no end after %0.0f us", limit_us);
    $finish;
  end

  logic [47:0] value;
  real wait_ns;
  real worst;
  real grant_cycle;
  int first = -24;
  int last = 24;
  int step = 4;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 6; s++) begin
        first_word4[l][s] = 0.0;
      end
    end
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("step=%d", step));

    // a falling edge, so that the asynchronous resets act in a four-state simulation
    #1.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2000.0;
    spi_read(REG_ID, value);
    $display("ID %012h, LANES %0d", value, LANES);
    if (value[35:32] != 4'(LANES)) begin
      $error("ID gives %0d lanes", value[35:32]);
    end

    // sample path held, every channel set up on L1 C/A at the nominal code rate
    spi_write(REG_CONTROL, 48'h3);
    phase = "lanes idle";
    for (int ch = 0; ch < CHANNELS; ch++) begin
      logic [15:0] base;
      base = 16'h1000 + 16'((ch / 6) * 64 + (ch % 6) * 10);
      spi_write(base + 16'd1, 48'(32'h0080_0000 + ch * 32'h0001_3000));
      spi_write(base + 16'd2, 48'h0CCC_CCCD);
      spi_write(base, 48'((((ch * 37 + 5) % 1024) << 2) | 1));
    end
    #30000.0;

    // bring-up release: the first word 4 of every channel after it
    spi_write(REG_CONTROL, 48'h2);
    release_time = frame_end;
    phase = "lanes running";
    #80000.0;
    worst = 0.0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 6; s++) begin
        $display("BRINGUP lane %0d slot %0d: word 4 written %0.0f cycles (%0.2f us) after the release frame",
                 l, s, cycles(first_word4[l][s] - release_time), (first_word4[l][s] - release_time) / 1000.0);
        if (first_word4[l][s] - release_time > worst) begin
          worst = first_word4[l][s] - release_time;
        end
      end
    end
    $display("BRINGUP worst %0.0f cycles (%0.2f us) from the end of the frame that clears SAMPLE_RESET",
             cycles(worst), worst / 1000.0);
    if (overrun_mode) begin
      #300000.0;
      $display("scrub_rate ended at %0.1f us", $realtime / 1000.0);
      $finish;
    end

    // setup writes to channel 3 ending at offsets around its slot's pass start, one block ahead
    worst = 0.0;
    for (int d = first; d <= last; d += step) begin
      @(posedge core_clk iff (dut.u_block_sequencer.pass_start[0] && dut.u_block_sequencer.pass_slot[0] == 3'(PROBE_SLOT)));
      slot_start = $realtime;
      wait_ns = (3328.0 + real'(d)) * 2.0 * core_half - 3640.0;
      #(wait_ns);
      probe_armed = 1'b1;
      spi_write(PROBE_SETUP, 48'((((3 * 37 + 5) % 1024) << 2) | 1));
      wait (!probe_armed);
      grant_cycle = cycles(probe_grant - slot_start) - 3328.0;
      $display("SETUP frame end at c = %0d: restart set at c = %0.0f, word 4 written %0.0f cycles (%0.2f us) after the frame",
               d, grant_cycle, cycles(probe_write - frame_end), (probe_write - frame_end) / 1000.0);
      if (probe_write - frame_end > worst) begin
        worst = probe_write - frame_end;
      end
    end
    $display("SETUP worst %0.0f cycles (%0.2f us) from the end of the SETUP frame", cycles(worst), worst / 1000.0);

    // dump reads back to back while the lanes run
    phase = "lanes running, dump reads";
    for (int n = 0; n < 40; n++) begin
      for (int a = 0; a < 18; a++) begin
        spi_frame(CMD_READ, 16'h2000 + 16'((n % LANES) * 64 + a), 48'd0);
      end
    end

    spi_read(REG_ERR, value);
    $display("ERR %012h at the end", value);
    $display("scrub_rate ended at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
