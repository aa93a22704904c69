`timescale 1ns/1ps

module state_latency_tb
  import state_latency_pkg::*;
#(
  parameter int LATENCY_LIMIT = 5
);

  localparam int MESSAGE_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 40000;

  typedef struct {
    longint      request;
    int          word;
    logic [5:0]  address;
    logic [47:0] payload;
    bit          payload_valid;
    bit [2:0]    done;
  } load_t;

  typedef struct {
    longint      due;
    logic [5:0]  address;
    logic [63:0] word;
  } read_t;

  // clock, cycle count
  logic   clk = 1'b0;
  longint now = 0;

  always begin
    #3.759 clk = 1'b1;
    #3.760 clk = 1'b0;
  end

  always_ff @(posedge clk) begin
    now <= now + 1;
  end

  // lane ports
  logic [2:0]       rst_n = '0;
  logic             init_done;
  logic [2:0]       pass_start;
  logic [2:0][2:0]  pass_slot;
  logic [2:0][29:0] sample_word;
  logic [2:0][5:0]  restart_pending;
  logic             inject_done;
  logic [5:0]       restart_clear;
  logic [5:0]       ch_err_set;
  logic             epoch;
  logic             pass_done;
  logic             sample_corr;
  logic             sample_uncorr;
  logic             state_corr;
  logic             state_uncorr;
  logic [5:0]       state_event_addr;
  logic [6:0]       state_event_syndrome;
  logic             state_spi_req;
  logic             state_spi_we;
  logic [5:0]       state_spi_addr;
  logic [63:0]      state_spi_wdata;
  logic             state_spi_gnt;
  logic             state_scrub_req;
  logic             state_scrub_lock;
  logic             state_scrub_we;
  logic [5:0]       state_scrub_addr;
  logic [63:0]      state_scrub_wdata;
  logic             state_scrub_gnt;
  logic [63:0]      state_rdata;
  logic             dump_spi_gnt;
  logic             dump_scrub_gnt;
  logic [63:0]      dump_rdata;

  // block sequencer stand-in
  logic        block_go = 1'b0;
  logic        block_active = 1'b0;
  int          pass_index = 0;
  int          pass_cycle = 0;
  int          blocks_done = 0;
  logic [23:0] block_samples [BLOCK_WORDS];
  logic [29:0] copy_sample;

  // register file stand-in
  logic [5:0]  restart_set = '0;
  logic [5:0]  restart_bits = '0;

  // scrubber and host stand-ins
  logic        scrub_continuous = 1'b0;
  logic        scrub_start = 1'b0;
  logic [5:0]  scrub_start_address = '0;
  logic        scrub_holding;
  logic        host_random = 1'b0;
  logic        host_start = 1'b0;
  logic        host_start_we = 1'b0;
  logic [5:0]  host_start_address = '0;
  logic [47:0] host_start_payload = '0;
  logic        host_busy;

  // checks and statistics
  int          passed = 0;
  int          failed = 0;
  int          latency_low [3] = '{99, 99, 99};
  int          latency_high [3] = '{0, 0, 0};
  int          loads_checked = 0;
  int          scrub_reads = 0;
  int          scrub_writes = 0;
  int          scrub_late_starts = 0;
  int          scrub_shut_out = 0;
  int          host_reads = 0;
  int          host_writes = 0;
  int          passes_seen = 0;
  logic [63:0] shadow [64];
  load_t       loads [$];
  read_t       reads [$];
  logic        closed_before = 1'b0;
  logic        monitor_on = 1'b0;

  function automatic bit holds(bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
    end
    return condition;
  endfunction

  function automatic void report(string message);
    if (failed <= MESSAGE_LIMIT) begin
      $error("cycle %0d: %s", now, message);
    end
  endfunction

  // samples of the current block, the same word at every copy
  always_comb begin
    copy_sample = sample_codeword(24'(now * 40503));
    if (block_active && pass_cycle >= SAMPLE_START && pass_cycle <= SAMPLE_END) begin
      copy_sample = sample_codeword(block_samples[(pass_cycle - SAMPLE_START) / 2]);
    end
  end

  assign pass_start = {3{block_active && pass_cycle == 0}};
  assign pass_slot = {3{3'(pass_index)}};
  assign sample_word = {3{copy_sample}};
  assign restart_pending = {3{restart_bits}};

  always_ff @(posedge clk) begin
    if (block_active) begin
      if (pass_cycle == PASS_CYCLES - 1) begin
        pass_cycle <= 0;
        pass_index <= (pass_index + 1) % SLOTS;
        if (pass_index == SLOTS - 1) begin
          block_active <= 1'b0;
          blocks_done <= blocks_done + 1;
        end
      end else begin
        pass_cycle <= pass_cycle + 1;
      end
    end else if (block_go) begin
      block_active <= 1'b1;
      pass_cycle <= 0;
      pass_index <= 0;
      for (int k = 0; k < BLOCK_WORDS; k++) begin
        block_samples[k] <= 24'($urandom);
      end
    end
  end

  // restart pending, set by setup writes and cleared by the lane
  always_ff @(posedge clk) begin
    restart_bits <= (restart_bits & ~restart_clear) | restart_set;
  end

  lane #(
    .LANE(0)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bist_mode(1'b0),
    .init_done(init_done),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .sample_word(sample_word),
    .restart_pending(restart_pending),
    .inject_valid(1'b0),
    .inject_kind(3'd0),
    .inject_bit_a(6'd0),
    .inject_bit_b(6'd0),
    .inject_two(1'b0),
    .inject_done(inject_done),
    .restart_clear(restart_clear),
    .ch_err_set(ch_err_set),
    .epoch(epoch),
    .pass_done(pass_done),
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
    .dump_spi_req(1'b0),
    .dump_spi_we(1'b0),
    .dump_spi_addr(6'd0),
    .dump_spi_wdata(64'd0),
    .dump_spi_gnt(dump_spi_gnt),
    .dump_scrub_req(1'b0),
    .dump_scrub_lock(1'b0),
    .dump_scrub_we(1'b0),
    .dump_scrub_addr(6'd0),
    .dump_scrub_wdata(64'd0),
    .dump_scrub_gnt(dump_scrub_gnt),
    .dump_rdata(dump_rdata),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(6'd0),
    .bist_din(64'd0)
  );

  state_latency_scrubber scrubber (
    .clk(clk),
    .rst_n(rst_n[0]),
    .continuous(scrub_continuous),
    .start(scrub_start),
    .start_address(scrub_start_address),
    .req(state_scrub_req),
    .lock(state_scrub_lock),
    .we(state_scrub_we),
    .address(state_scrub_addr),
    .write_data(state_scrub_wdata),
    .gnt(state_scrub_gnt),
    .rdata(state_rdata),
    .holding(scrub_holding)
  );

  state_latency_host host (
    .clk(clk),
    .rst_n(rst_n[0]),
    .random_traffic(host_random),
    .start(host_start),
    .start_we(host_start_we),
    .start_address(host_start_address),
    .start_payload(host_start_payload),
    .req(state_spi_req),
    .we(state_spi_we),
    .address(state_spi_addr),
    .write_data(state_spi_wdata),
    .gnt(state_spi_gnt),
    .busy(host_busy)
  );

  // the copy registers that a state word is loaded into
  function automatic bit copy_holds(int copy, int word, logic [47:0] payload);
    case (word)
      0: return dut.copies[copy].setup.enable == payload[0]
             && dut.copies[copy].setup.system == payload[1]
             && dut.copies[copy].setup.code_init == payload[14:2];
      1: return dut.copies[copy].carrier.freq == payload[31:0];
      2: return dut.copies[copy].code.freq == payload[31:0];
      3: return dut.copies[copy].carrier.phase == payload[31:0];
      4: return dut.copies[copy].code.phase == payload[31:0]
             && dut.copies[copy].code.epoch == payload[47:32];
      5: return dut.copies[copy].code.reg_a == payload[12:0]
             && dut.copies[copy].code.reg_b == payload[25:13]
             && dut.copies[copy].code.chip == payload[39:26]
             && dut.copies[copy].code.previous == payload[40];
      6: return dut.copies[copy].accumulators.i[0] == payload[19:0]
             && dut.copies[copy].accumulators.q[0] == payload[39:20];
      7: return dut.copies[copy].accumulators.i[1] == payload[19:0]
             && dut.copies[copy].accumulators.q[1] == payload[39:20];
      8: return dut.copies[copy].accumulators.i[2] == payload[19:0]
             && dut.copies[copy].accumulators.q[2] == payload[39:20];
      default: return 1'b0;
    endcase
  endfunction

  // macro pins, read data and the shadow of the macro
  always @(posedge clk) begin
    logic        men;
    logic        wen;
    logic        ren;
    logic [5:0]  address;
    logic [63:0] din;

    men = dut.state_ram.u_macro.A_MEN;
    wen = dut.state_ram.u_macro.A_WEN;
    ren = dut.state_ram.u_macro.A_REN;
    address = dut.state_ram.u_macro.A_ADDR;
    din = dut.state_ram.u_macro.A_DIN;

    while (reads.size() > 0 && reads[0].due == now) begin
      if (!holds(state_rdata == reads[0].word)) begin
        report($sformatf("state_rdata %h, expected %h from address %0d", state_rdata, reads[0].word, reads[0].address));
      end
      void'(reads.pop_front());
    end

    if (men === 1'b1 && wen === 1'b1) begin
      if (!holds(din == state_codeword(address, din[47:0]))) begin
        report($sformatf("word %h written to address %0d is not its own codeword", din, address));
      end
      shadow[address] = din;
    end else if (men === 1'b1 && ren === 1'b1) begin
      reads.push_back('{due: now + 2, address: address, word: shadow[address]});
      foreach (loads[n]) begin
        if (!loads[n].payload_valid && loads[n].request == now - 1 && loads[n].address == address) begin
          loads[n].payload = shadow[address][47:0];
          loads[n].payload_valid = 1'b1;
        end
      end
    end
  end

  // swap schedule, window and latency
  always @(posedge clk) begin
    logic        men;
    logic        wen;
    logic        ren;
    logic [5:0]  address;
    logic        closed;
    logic        lane_pins;
    int          slot;
    int          c;

    men = dut.state_ram.u_macro.A_MEN;
    wen = dut.state_ram.u_macro.A_WEN;
    ren = dut.state_ram.u_macro.A_REN;
    address = dut.state_ram.u_macro.A_ADDR;
    lane_pins = men === 1'b1 && !state_spi_gnt && !state_scrub_gnt;
    slot = pass_index;
    c = pass_cycle;
    closed = block_active && (c >= CLOSE_START || c <= CLOSE_END);

    if (monitor_on) begin
      // the lane's own accesses, on the pins the cycle after each request
      if (block_active && c >= 1 && c <= READ_WORDS) begin
        if (!holds(lane_pins && ren === 1'b1 && wen === 1'b0 && address == 6'(slot * STATE_WORDS + c - 1))) begin
          report($sformatf("pass %0d c %0d: state macro pins men %b ren %b wen %b address %0d spi %b scrub %b, expected the read of word %0d", slot, c, men, ren, wen, address, state_spi_gnt, state_scrub_gnt, c - 1));
        end
      end else if (block_active && c >= WRITE_START + 1 && c <= WRITE_START + WRITE_WORDS) begin
        if (!holds(lane_pins && wen === 1'b1 && address == 6'(slot * STATE_WORDS + 3 + c - WRITE_START - 1))) begin
          report($sformatf("pass %0d c %0d: state macro pins men %b wen %b address %0d spi %b scrub %b, expected the write-back of word %0d", slot, c, men, wen, address, state_spi_gnt, state_scrub_gnt, 3 + c - WRITE_START - 1));
        end
      end else if (!holds(!lane_pins)) begin
        report($sformatf("lane access at address %0d outside its swap (pass %0d c %0d)", address, slot, c));
      end

      // requests in every copy at c = 0..8
      if (block_active && c < READ_WORDS) begin
        for (int k = 0; k < 3; k++) begin
          if (!holds(dut.copy_read_request[k] === 1'b1 && dut.copy_read_addr[k] == 6'(slot * STATE_WORDS + c))) begin
            report($sformatf("copy %0d: no read request of word %0d at c %0d", k, c, c));
          end
        end
        loads.push_back('{request: now, word: c, address: 6'(slot * STATE_WORDS + c), payload: '0, payload_valid: 1'b0, done: 3'b000});
      end

      // a grant shows on the pins the cycle after the arbiter gives it
      if (state_spi_gnt) begin
        if (!holds(!closed_before)) begin
          report($sformatf("SPI granted inside the closed window (pass %0d c %0d on the pins)", slot, c));
        end
      end
      if (state_scrub_gnt) begin
        if (!holds(!closed_before)) begin
          report($sformatf("scrubber granted inside the closed window (pass %0d c %0d on the pins)", slot, c));
        end
      end

      // a granted scrub has its write granted before the window closes
      if (block_active && c == CLOSE_START) begin
        if (!holds(!scrub_holding || state_scrub_gnt)) begin
          report($sformatf("pass %0d: scrub still holding the port when the window closed", slot));
        end
        if (state_scrub_req && !scrub_holding) begin
          scrub_shut_out++;
        end
      end

      // pass end and lane events
      if (!holds(pass_done == (block_active && c == WRITE_START + WRITE_WORDS - 1))) begin
        report($sformatf("pass_done %b at pass %0d c %0d", pass_done, slot, c));
      end
      if (!holds(!state_corr && !state_uncorr && !sample_corr && !sample_uncorr && ch_err_set == '0)) begin
        report($sformatf("unexpected lane event: state %b%b sample %b%b ch_err_set %b", state_corr, state_uncorr, sample_corr, sample_uncorr, ch_err_set));
      end

      // state words in the three copies
      foreach (loads[n]) begin
        int age;
        age = int'(now - loads[n].request) - 1;
        if (age == 2 && loads[n].payload_valid) begin
          if (!holds(state_rdata == state_codeword(loads[n].address, loads[n].payload))) begin
            report($sformatf("word %0d of slot %0d not at state_rdata three cycles after its request", loads[n].word, loads[n].address / STATE_WORDS));
          end
        end
        if (age >= 1) begin
          if (!loads[n].payload_valid) begin
            if (!holds(1'b0)) begin
              report($sformatf("read of word %0d requested at cycle %0d never reached the pins", loads[n].word, loads[n].request));
            end
            loads[n].done = 3'b111;
          end
          for (int k = 0; k < 3; k++) begin
            if (!loads[n].done[k]) begin
              if (copy_holds(k, loads[n].word, loads[n].payload)) begin
                void'(holds(age <= LATENCY_LIMIT));
                loads[n].done[k] = 1'b1;
                loads_checked++;
                latency_low[k] = age < latency_low[k] ? age : latency_low[k];
                latency_high[k] = age > latency_high[k] ? age : latency_high[k];
                if (age > LATENCY_LIMIT) begin
                  report($sformatf("copy %0d: word %0d of slot %0d loaded %0d cycles after its request", k, loads[n].word, loads[n].address / STATE_WORDS, age));
                end
              end else if (age >= LATENCY_LIMIT) begin
                void'(holds(1'b0));
                loads[n].done[k] = 1'b1;
                report($sformatf("copy %0d: word %0d of slot %0d (payload %h) not loaded within %0d cycles of its request", k, loads[n].word, loads[n].address / STATE_WORDS, loads[n].payload, LATENCY_LIMIT));
              end
            end
          end
        end
      end
      while (loads.size() > 0 && loads[0].done == 3'b111) begin
        void'(loads.pop_front());
      end

      // traffic counts
      if (state_scrub_gnt) begin
        if (state_scrub_we) begin
          scrub_writes++;
        end else begin
          scrub_reads++;
          if (block_active && c >= CLOSE_START - 8 && c <= CLOSE_START) begin
            scrub_late_starts++;
          end
        end
      end
      if (state_spi_gnt) begin
        if (state_spi_we) begin
          host_writes++;
        end else begin
          host_reads++;
        end
      end
      if (block_active && c == 0) begin
        passes_seen++;
      end
    end

    closed_before = closed;
  end

  // stand-in requests and waits
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycle(int pass, int c);
    do begin
      @(posedge clk);
    end while (!(block_active && pass_index == pass && pass_cycle == c));
  endtask

  task automatic host_request(logic write, logic [5:0] address, logic [47:0] payload);
    while (host_busy) begin
      tick();
    end
    host_start <= 1'b1;
    host_start_we <= write;
    host_start_address <= address;
    host_start_payload <= payload;
    tick();
    host_start <= 1'b0;
    do begin
      tick();
    end while (host_busy);
  endtask

  task automatic run_block(int gap);
    tick(gap);
    block_go <= 1'b1;
    tick();
    block_go <= 1'b0;
    tick();
    while (block_active) begin
      tick();
    end
  endtask

  task automatic quiet_stand_ins();
    scrub_continuous <= 1'b0;
    host_random <= 1'b0;
    do begin
      tick();
    end while (state_scrub_lock || host_busy);
  endtask

  // the next grant of a port, as the pass and cycle on the pins
  task automatic next_grant(input bit scrub, output int pass, output int c, output longint cycle);
    do begin
      tick();
    end while (!(scrub ? state_scrub_gnt : state_spi_gnt));
    pass = block_active ? pass_index : -1;
    c = pass_cycle;
    cycle = now;
  endtask

  // a stand-in request first seen by the arbiter in cycle c of a pass
  task automatic request_at(bit scrub, int pass, int c, logic [5:0] address);
    wait_cycle(pass, c - 2);
    if (scrub) begin
      scrub_start <= 1'b1;
      scrub_start_address <= address;
    end else begin
      host_start <= 1'b1;
      host_start_we <= 1'b0;
      host_start_address <= address;
    end
    tick();
    if (scrub) begin
      scrub_start <= 1'b0;
    end else begin
      host_start <= 1'b0;
    end
    tick();
    if (!holds(block_active && pass_index == pass && pass_cycle == c && (scrub ? state_scrub_req : state_spi_req))) begin
      report($sformatf("directed %s request not raised at pass %0d c %0d", scrub ? "scrub" : "SPI", pass, c));
    end
  endtask

  task automatic expect_grant(bit scrub, string name, int pass, int c);
    int     got_pass;
    int     got_c;
    longint cycle;
    next_grant(scrub, got_pass, got_c, cycle);
    if (holds(got_pass == pass && got_c == c)) begin
      $display("directed: %s granted at pass %0d c %0d on the pins, as expected", name, got_pass, got_c);
    end else begin
      report($sformatf("directed: %s granted at pass %0d c %0d on the pins, expected pass %0d c %0d", name, got_pass, got_c, pass, c));
    end
  endtask

  // directed cases around the swaps of one block, no other traffic
  task automatic directed_block();
    int     got_pass;
    int     got_c;
    longint cycle;
    longint read_cycle;
    longint first_pass;
    longint block_end;

    // a scrub granted while idle, two cycles before the first pass: its
    // write-back waits for the swap reads and goes out at c = 9
    tick(20);
    scrub_start <= 1'b1;
    scrub_start_address <= 6'd0;
    tick();
    scrub_start <= 1'b0;
    next_grant(1'b1, got_pass, got_c, read_cycle);
    block_go <= 1'b1;
    tick();
    block_go <= 1'b0;
    tick();
    first_pass = now;
    if (!holds(block_active && pass_cycle == 0 && read_cycle == first_pass - 2)) begin
      report($sformatf("directed: idle scrub read on the pins at cycle %0d, first pass at %0d", read_cycle, first_pass));
    end
    fork
      expect_grant(1'b1, "idle scrub write-back", 0, CLOSE_END + 2);
      begin
        request_at(1'b0, 0, CLOSE_END, 6'd5);
        next_grant(1'b0, got_pass, got_c, cycle);
        if (holds(got_pass == 0 && got_c > CLOSE_END + 2 && got_c <= CLOSE_END + 5)) begin
          $display("directed: SPI read waiting on a holding scrub granted at pass 0 c %0d on the pins", got_c);
        end else begin
          report($sformatf("directed: SPI read behind a holding scrub granted at pass %0d c %0d", got_pass, got_c));
        end
      end
    join

    // scrub one cycle before the window closes: waits for the next pass
    request_at(1'b1, 0, CLOSE_START - 1, 6'(2 * STATE_WORDS));
    expect_grant(1'b1, "scrub requested at c 530, read", 1, CLOSE_END + 2);
    expect_grant(1'b1, "scrub requested at c 530, write-back", 1, CLOSE_END + 8);

    // the last scrub that fits, and the first that does not
    request_at(1'b1, 1, CLOSE_START - 8, 6'(1 * STATE_WORDS + 3));
    expect_grant(1'b1, "scrub requested at c 523, read", 1, CLOSE_START - 7);
    expect_grant(1'b1, "scrub requested at c 523, write-back", 1, CLOSE_START - 1);
    request_at(1'b1, 2, CLOSE_START - 7, 6'(2 * STATE_WORDS + 3));
    expect_grant(1'b1, "scrub requested at c 524, read", 3, CLOSE_END + 2);
    expect_grant(1'b1, "scrub requested at c 524, write-back", 3, CLOSE_END + 8);

    // SPI reads at the window edges
    request_at(1'b0, 3, CLOSE_START - 1, 6'(3 * STATE_WORDS + 4));
    expect_grant(1'b0, "SPI read requested at c 530", 3, CLOSE_START);
    request_at(1'b0, 4, CLOSE_END + 1, 6'(4 * STATE_WORDS + 3));
    expect_grant(1'b0, "SPI read requested at c 9", 4, CLOSE_END + 2);

    // after the last pass both wait for the end of the block
    fork
      request_at(1'b1, 5, CLOSE_START - 1, 6'(5 * STATE_WORDS + 8));
      request_at(1'b0, 5, CLOSE_START, 6'(5 * STATE_WORDS + 2));
    join
    wait_cycle(5, PASS_CYCLES - 1);
    block_end = now;
    fork
      begin
        next_grant(1'b0, got_pass, got_c, cycle);
        if (holds(got_pass == -1 && cycle == block_end + 2)) begin
          $display("directed: SPI read requested at c 531 of the last pass granted 2 cycles after the block");
        end else begin
          report($sformatf("directed: SPI read of the last pass granted at cycle %0d, block ended at %0d", cycle, block_end));
        end
      end
      begin
        next_grant(1'b1, got_pass, got_c, cycle);
        if (holds(got_pass == -1 && cycle > block_end + 2 && cycle <= block_end + 4)) begin
          $display("directed: scrub requested at c 530 of the last pass granted %0d cycles after the block", cycle - block_end);
        end else begin
          report($sformatf("directed: scrub of the last pass granted at cycle %0d, block ended at %0d", cycle, block_end));
        end
      end
    join
    while (block_active || state_scrub_lock || host_busy) begin
      tick();
    end
  endtask

  // whole run
  initial begin
    tick(4);
    rst_n <= '1;
    tick();
    while (!init_done) begin
      tick();
    end
    tick(2);
    monitor_on <= 1'b1;
    for (int a = 0; a < 64; a++) begin
      if (!holds(shadow[a] == state_codeword(6'(a), '0))) begin
        report($sformatf("address %0d not initialized to its zero word", a));
      end
    end

    // every channel enabled, with its own words
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [12:0] code_init;
      logic        system;
      system = slot % 2;
      code_init = system ? 13'(16'h1A2B * (slot + 1)) : 13'(10'(16'h0155 * (slot + 1)));
      host_request(1'b1, 6'(slot * STATE_WORDS), {33'd0, code_init, system, 1'b1});
      host_request(1'b1, 6'(slot * STATE_WORDS + 1), {16'd0, 32'h0123_4567 + 32'(slot) * 32'h0101_0101});
      host_request(1'b1, 6'(slot * STATE_WORDS + 2), {16'd0, system ? 32'h8000_0000 : 32'h0CCC_CCCD + 32'(slot)});
    end
    restart_set <= '1;
    tick();
    restart_set <= '0;

    // continuous scrubbing and host reads over three blocks
    scrub_continuous <= 1'b1;
    host_random <= 1'b1;
    run_block(10);
    run_block(64);
    run_block(17);
    quiet_stand_ins();
    $display("blocks 1 to 3: %0d scrub reads, %0d scrub writes, %0d host reads, %0d host writes", scrub_reads, scrub_writes, host_reads, host_writes);

    directed_block();

    scrub_continuous <= 1'b1;
    host_random <= 1'b1;
    run_block(200);
    run_block(64);
    quiet_stand_ins();
    tick(20);

    for (int a = 0; a < 64; a++) begin
      if (!holds(shadow[a] == dut.state_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a])) begin
        report($sformatf("address %0d holds %h, the pins wrote %h", a, dut.state_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a], shadow[a]));
      end
    end
    void'(holds(blocks_done == 6 && passes_seen == 36));

    $display("passes %0d, state words loaded %0d, latency per copy %0d..%0d, %0d..%0d, %0d..%0d cycles (limit %0d)", passes_seen, loads_checked, latency_low[0], latency_high[0], latency_low[1], latency_high[1], latency_low[2], latency_high[2], LATENCY_LIMIT);
    $display("scrub reads %0d, writes %0d, started within 8 cycles of the close %0d, shut out at the close %0d; host reads %0d, writes %0d", scrub_reads, scrub_writes, scrub_late_starts, scrub_shut_out, host_reads, host_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "state_latency failed");
    end
    $finish;
  end

  initial begin
    wait (now == CYCLE_LIMIT);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "state_latency did not finish in %0d cycles", CYCLE_LIMIT);
  end

endmodule
