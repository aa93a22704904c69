`timescale 1ns/1ps

module vote_add_tb
  import vote_add_pkg::*;
#(
  parameter bit DOUBLE_UPSET = 1'b0
);

  localparam int MESSAGE_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 40000;
  localparam int CHANNEL_SLOT = 5;
  localparam logic [9:0] CODE_INIT = 10'h3a5;
  localparam logic [31:0] CARRIER_FREQ = 32'h1357_9bdf;
  localparam logic [31:0] CODE_FREQ = 32'hf800_0000;
  localparam int COPY_BITS = $bits(lane_pkg::copy_t);

  typedef enum {
    PROMPT_I,
    CARRIER_PHASE,
    CARRIER_FREQUENCY,
    CODE_FREQUENCY,
    SETUP_CODE_INIT
  } target_t;

  typedef struct {
    logic [5:0]  address;
    logic [47:0] payload;
  } dump_t;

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
  logic             state_spi_req = 1'b0;
  logic             state_spi_we = 1'b0;
  logic [5:0]       state_spi_addr = '0;
  logic [63:0]      state_spi_wdata = '0;
  logic             state_spi_gnt;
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
  logic [11:0] block_samples [BLOCK_SAMPLES];
  logic [29:0] copy_sample;

  // register file stand-in
  logic [5:0]  restart_set = '0;
  logic [5:0]  restart_bits = '0;

  // the channel model and what it expects of this block
  channel_t    model;
  logic [19:0] expect_i [3][BLOCK_SAMPLES + 1];
  logic [19:0] expect_q [3][BLOCK_SAMPLES + 1];
  logic [19:0] product_i [3][BLOCK_SAMPLES];
  logic [19:0] product_q [3][BLOCK_SAMPLES];
  bit          closes_epoch [BLOCK_SAMPLES];
  logic [47:0] expect_word [9];
  dump_t       dumps [$];
  int          dumps_expected = 0;

  // upsets: the cycle, copies and bit, and what is expected of them
  longint      upset_cycle = -1;
  target_t     upset_target = PROMPT_I;
  logic [2:0]  upset_copies = '0;
  int          upset_bit = 0;
  bit          held_upset = 1'b0;
  bit          repair_due = 1'b0;
  bit          outvote_expected = 1'b0;

  // checks and statistics
  int          passed = 0;
  int          failed = 0;
  int          sums_checked = 0;
  int          steps_checked = 0;
  int          dumps_seen = 0;
  int          epochs_seen = 0;
  int          upsets_repaired = 0;
  logic        monitor_on = 1'b0;
  logic [19:0] last_i [3][3];
  logic [19:0] last_q [3][3];
  bit          last_valid [3];
  logic [$bits(lane_pkg::accumulators_t)-1:0] last_accumulators [3];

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
    if (block_active && pass_cycle >= SAMPLE_START && pass_cycle < SAMPLE_START + BLOCK_SAMPLES) begin
      int word;
      word = (pass_cycle - SAMPLE_START) / 2;
      copy_sample = sample_codeword({block_samples[2 * word + 1], block_samples[2 * word]});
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
    end
  end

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
    .state_scrub_req(1'b0),
    .state_scrub_lock(1'b0),
    .state_scrub_we(1'b0),
    .state_scrub_addr(6'd0),
    .state_scrub_wdata(64'd0),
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

  // registers inside the copies
  function automatic logic [31:0] target_value(int copy, target_t target);
    case (target)
      PROMPT_I: return 32'(dut.copies[copy].accumulators.i[1]);
      CARRIER_PHASE: return dut.copies[copy].carrier.phase;
      CARRIER_FREQUENCY: return dut.copies[copy].carrier.freq;
      CODE_FREQUENCY: return dut.copies[copy].code.freq;
      default: return 32'(dut.copies[copy].setup.code_init);
    endcase
  endfunction

  // the flip-flop upset: the register takes the flipped bit until its next clock edge
  task automatic flip(int copy, target_t target, int bit_index);
    case (copy)
      0: begin
        case (target)
          PROMPT_I: dut.copy[0].core.accumulators.q.i[1][bit_index] = !dut.copy[0].core.accumulators.q.i[1][bit_index];
          CARRIER_PHASE: dut.copy[0].core.carrier.q.phase[bit_index] = !dut.copy[0].core.carrier.q.phase[bit_index];
          CARRIER_FREQUENCY: dut.copy[0].core.carrier.q.freq[bit_index] = !dut.copy[0].core.carrier.q.freq[bit_index];
          CODE_FREQUENCY: dut.copy[0].core.code.q.freq[bit_index] = !dut.copy[0].core.code.q.freq[bit_index];
          default: dut.copy[0].core.q.setup.code_init[bit_index] = !dut.copy[0].core.q.setup.code_init[bit_index];
        endcase
      end
      1: begin
        case (target)
          PROMPT_I: dut.copy[1].core.accumulators.q.i[1][bit_index] = !dut.copy[1].core.accumulators.q.i[1][bit_index];
          CARRIER_PHASE: dut.copy[1].core.carrier.q.phase[bit_index] = !dut.copy[1].core.carrier.q.phase[bit_index];
          CARRIER_FREQUENCY: dut.copy[1].core.carrier.q.freq[bit_index] = !dut.copy[1].core.carrier.q.freq[bit_index];
          CODE_FREQUENCY: dut.copy[1].core.code.q.freq[bit_index] = !dut.copy[1].core.code.q.freq[bit_index];
          default: dut.copy[1].core.q.setup.code_init[bit_index] = !dut.copy[1].core.q.setup.code_init[bit_index];
        endcase
      end
      default: begin
        case (target)
          PROMPT_I: dut.copy[2].core.accumulators.q.i[1][bit_index] = !dut.copy[2].core.accumulators.q.i[1][bit_index];
          CARRIER_PHASE: dut.copy[2].core.carrier.q.phase[bit_index] = !dut.copy[2].core.carrier.q.phase[bit_index];
          CARRIER_FREQUENCY: dut.copy[2].core.carrier.q.freq[bit_index] = !dut.copy[2].core.carrier.q.freq[bit_index];
          CODE_FREQUENCY: dut.copy[2].core.code.q.freq[bit_index] = !dut.copy[2].core.code.q.freq[bit_index];
          default: dut.copy[2].core.q.setup.code_init[bit_index] = !dut.copy[2].core.q.setup.code_init[bit_index];
        endcase
      end
    endcase
  endtask

  // each copy's own voter output for an accumulator
  function automatic logic [19:0] voted_sum(int copy, int k, bit quadrature);
    case (copy)
      0: return quadrature ? dut.copy[0].core.voted.accumulators.q[k] : dut.copy[0].core.voted.accumulators.i[k];
      1: return quadrature ? dut.copy[1].core.voted.accumulators.q[k] : dut.copy[1].core.voted.accumulators.i[k];
      default: return quadrature ? dut.copy[2].core.voted.accumulators.q[k] : dut.copy[2].core.voted.accumulators.i[k];
    endcase
  endfunction

  // the model over the next block, and the words and dumps it gives
  task automatic prepare_block();
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      block_samples[n] = 12'($urandom);
    end
    for (int k = 0; k < 3; k++) begin
      expect_i[k][0] = model.acc_i[k];
      expect_q[k][0] = model.acc_q[k];
    end
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      step_t step;
      step = sample_step(model, block_samples[n][2:0], block_samples[n][5:3]);
      closes_epoch[n] = step.dump;
      for (int k = 0; k < 3; k++) begin
        product_i[k][n] = step.product_i[k];
        product_q[k][n] = step.product_q[k];
        expect_i[k][n + 1] = model.acc_i[k];
        expect_q[k][n + 1] = model.acc_q[k];
      end
      if (step.dump) begin
        $display("model: epoch %0d closes at sample %0d of block %0d", step.dump_epoch, n, blocks_done + 1);
        for (int k = 0; k < 3; k++) begin
          dumps.push_back('{address: 6'(step.dump_epoch[0] * DUMP_BANK_STRIDE + CHANNEL_SLOT * 3 + k), payload: {step.dump_epoch, step.dump_q[k], step.dump_i[k]}});
          dumps_expected++;
        end
      end
    end
    for (int word = 3; word <= 8; word++) begin
      expect_word[word] = lane_word(model, word);
    end
  endtask

  // sums against the model, one product a cycle
  always @(posedge clk) begin
    int          c;
    int          n;
    logic [19:0] value;
    logic [19:0] want;
    logic [19:0] mask;

    c = pass_cycle;
    if (monitor_on && block_active && pass_index == CHANNEL_SLOT && c >= FIRST_SUM && c <= FIRST_SUM + BLOCK_SAMPLES) begin
      n = c - FIRST_SUM;
      for (int copy = 0; copy < 3; copy++) begin
        bit upset_here;
        upset_here = now == upset_cycle && upset_copies[copy] && upset_target == PROMPT_I;
        for (int k = 0; k < 3; k++) begin
          for (int quadrature = 0; quadrature < 2; quadrature++) begin
            value = quadrature ? dut.copies[copy].accumulators.q[k] : dut.copies[copy].accumulators.i[k];
            want = quadrature ? expect_q[k][n] : expect_i[k][n];
            mask = upset_here && k == 1 && !quadrature ? 20'(1) << upset_bit : '0;
            sums_checked++;
            if (!holds(value == (want ^ mask))) begin
              report($sformatf("copy %0d %s %s after %0d samples: %h, model %h", copy, k == 0 ? "early" : k == 1 ? "prompt" : "late", quadrature ? "Q" : "I", n, value, want ^ mask));
            end
            if (!holds(voted_sum(copy, k, quadrature) == want)) begin
              report($sformatf("copy %0d voter: %s %s after %0d samples: %h, model %h", copy, k == 0 ? "early" : k == 1 ? "prompt" : "late", quadrature ? "Q" : "I", n, voted_sum(copy, k, quadrature), want));
            end

            // the step from the previous cycle is exactly one product
            if (n >= 1 && last_valid[copy] && !upset_here) begin
              logic [19:0] earlier;
              logic [19:0] step;
              earlier = quadrature ? last_q[copy][k] : last_i[copy][k];
              step = quadrature ? product_q[k][n - 1] : product_i[k][n - 1];
              steps_checked++;
              if (closes_epoch[n - 1]) begin
                if (!holds(value == '0)) begin
                  report($sformatf("copy %0d: sum not cleared after the epoch at sample %0d", copy, n - 1));
                end
              end else if (!holds(value - earlier == step)) begin
                report($sformatf("copy %0d: sum moved by %h at sample %0d, product %h", copy, value - earlier, n - 1, step));
              end
            end
            if (quadrature) begin
              last_q[copy][k] = value;
            end else begin
              last_i[copy][k] = value;
            end
          end
        end
        last_valid[copy] = !upset_here;
      end
    end else begin
      last_valid = '{1'b0, 1'b0, 1'b0};
    end
  end

  // copies agree, upsets are seen and repaired
  always @(posedge clk) begin
    logic [COPY_BITS-1:0] copy_word [3];
    logic [31:0]          target [3];
    logic [31:0]          majority;

    for (int copy = 0; copy < 3; copy++) begin
      copy_word[copy] = dut.copies[copy];
      target[copy] = target_value(copy, upset_target);
    end
    majority = (target[0] & target[1]) | (target[1] & target[2]) | (target[0] & target[2]);

    if (monitor_on && now == upset_cycle) begin
      for (int copy = 0; copy < 3; copy++) begin
        if (!upset_copies[copy]) begin
          if (!outvote_expected && !holds(majority == target[copy])) begin
            report($sformatf("%s upset in copies %b changes the vote", upset_target.name(), upset_copies));
          end
        end else begin
          bit in_place;
          in_place = 1'b0;
          for (int clean = 0; clean < 3; clean++) begin
            if (!upset_copies[clean] && target[copy] == (target[clean] ^ (32'(1) << upset_bit))) begin
              in_place = 1'b1;
            end
          end
          if (!holds(in_place)) begin
            report($sformatf("upset of copy %0d %s bit %0d not in place", copy, upset_target.name(), upset_bit));
          end
        end
      end
      repair_due = !held_upset;
    end else if (monitor_on && repair_due) begin
      repair_due = 1'b0;
      if (holds(copy_word[0] === copy_word[1] && copy_word[1] === copy_word[2])) begin
        upsets_repaired++;
      end else begin
        report($sformatf("%s upset in copies %b not repaired at the next clock edge", upset_target.name(), upset_copies));
      end
    end else if (monitor_on && held_upset) begin
      if (block_active && pass_index == 0 && pass_cycle >= 1) begin
        if (copy_word[0] === copy_word[1] && copy_word[1] === copy_word[2]) begin
          held_upset = 1'b0;
          upsets_repaired++;
          void'(holds(1'b1));
          $display("held %s upset in copies %b repaired at c %0d of the next swap", upset_target.name(), upset_copies, pass_cycle);
        end else if (pass_cycle >= SWAP_LOADED) begin
          held_upset = 1'b0;
          void'(holds(1'b0));
          report($sformatf("held %s upset in copies %b not repaired by c %0d of the next swap", upset_target.name(), upset_copies, pass_cycle));
        end
      end
    end else if (monitor_on) begin
      if (!holds(copy_word[0] === copy_word[1] && copy_word[1] === copy_word[2])) begin
        report($sformatf("copies disagree (pass %0d c %0d): differing bits %h", pass_index, pass_cycle, (copy_word[0] ^ copy_word[1]) | (copy_word[1] ^ copy_word[2])));
      end
    end
  end

  // state write-back, dumps and lane events
  always @(posedge clk) begin
    logic [5:0] address;
    int         c;

    c = pass_cycle;
    if (monitor_on) begin
      address = dut.state_ram.u_macro.A_ADDR;
      if (dut.state_ram.u_macro.A_MEN === 1'b1 && dut.state_ram.u_macro.A_WEN === 1'b1 && !state_spi_gnt) begin
        if (block_active && pass_index == CHANNEL_SLOT && c >= WRITE_START + 1 && c <= WRITE_START + WRITE_WORDS) begin
          int word;
          word = c - WRITE_START + 2;
          if (!holds(address == 6'(CHANNEL_SLOT * STATE_WORDS + word) && dut.state_ram.u_macro.A_DIN == state_codeword(address, expect_word[word]))) begin
            report($sformatf("write-back of word %0d: address %0d word %h, model %h", word, address, dut.state_ram.u_macro.A_DIN, state_codeword(6'(CHANNEL_SLOT * STATE_WORDS + word), expect_word[word])));
          end
        end else if (!holds(1'b0)) begin
          report($sformatf("lane state write to address %0d at pass %0d c %0d", address, pass_index, c));
        end
      end

      if (dut.dump_ram.u_macro.A_MEN === 1'b1 && dut.dump_ram.u_macro.A_WEN === 1'b1) begin
        address = dut.dump_ram.u_macro.A_ADDR;
        dumps_seen++;
        if (dumps.size() == 0) begin
          void'(holds(1'b0));
          report($sformatf("dump write to address %0d that the model does not expect", address));
        end else begin
          if (!holds(address == dumps[0].address && dut.dump_ram.u_macro.A_DIN == state_codeword(dumps[0].address, dumps[0].payload))) begin
            report($sformatf("dump write to address %0d word %h, model address %0d payload %h", address, dut.dump_ram.u_macro.A_DIN, dumps[0].address, dumps[0].payload));
          end
          void'(dumps.pop_front());
        end
      end

      if (epoch) begin
        epochs_seen++;
      end
      if (!holds(!state_corr && !state_uncorr && !sample_corr && !sample_uncorr && ch_err_set == '0)) begin
        report($sformatf("unexpected lane event: state %b%b sample %b%b ch_err_set %b", state_corr, state_uncorr, sample_corr, sample_uncorr, ch_err_set));
      end
    end
  end

  // a skipped channel's sums stand still
  always @(posedge clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      if (monitor_on && block_active && pass_index != CHANNEL_SLOT && pass_cycle > FIRST_SUM && pass_cycle <= FIRST_SUM + BLOCK_SAMPLES) begin
        if (!holds(dut.copies[copy].accumulators === last_accumulators[copy])) begin
          report($sformatf("copy %0d: accumulators of the skipped slot %0d moved at c %0d", copy, pass_index, pass_cycle));
        end
      end
      last_accumulators[copy] = dut.copies[copy].accumulators;
    end
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycle(int pass, int c);
    do begin
      @(posedge clk);
    end while (!(block_active && pass_index == pass && pass_cycle == c));
  endtask

  task automatic host_write(logic [5:0] address, logic [47:0] payload);
    state_spi_req <= 1'b1;
    state_spi_we <= 1'b1;
    state_spi_addr <= address;
    state_spi_wdata <= state_codeword(address, payload);
    do begin
      tick();
    end while (!state_spi_gnt);
    state_spi_req <= 1'b0;
    state_spi_we <= 1'b0;
  endtask

  task automatic run_block(int gap);
    prepare_block();
    tick(gap);
    block_go <= 1'b1;
    tick();
    block_go <= 1'b0;
    tick();
    while (block_active) begin
      tick();
    end
  endtask

  // upset in the middle of cycle c of a pass, or now when pass is negative
  task automatic upset(int pass, int c, logic [2:0] copies, target_t target, int bit_index, bit held);
    if (pass >= 0) begin
      wait_cycle(pass, c - 1);
    end
    @(negedge clk);
    for (int copy = 0; copy < 3; copy++) begin
      if (copies[copy]) begin
        flip(copy, target, bit_index);
      end
    end
    upset_cycle = now;
    upset_target = target;
    upset_copies = copies;
    upset_bit = bit_index;
    held_upset = held;
    $display("upset: %s bit %0d of copies %b at cycle %0d%s", target.name(), bit_index, copies, now, held ? ", lane idle" : $sformatf(", pass %0d c %0d", pass, c));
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

    // one L1 C/A channel in the last slot, the others disabled
    host_write(6'(CHANNEL_SLOT * STATE_WORDS), {33'd0, 3'd0, CODE_INIT, 1'b0, 1'b1});
    host_write(6'(CHANNEL_SLOT * STATE_WORDS + 1), {16'd0, CARRIER_FREQ});
    host_write(6'(CHANNEL_SLOT * STATE_WORDS + 2), {16'd0, CODE_FREQ});
    restart_set <= 6'(1 << CHANNEL_SLOT);
    tick();
    restart_set <= '0;
    model.carrier_freq = CARRIER_FREQ;
    model.code_freq = CODE_FREQ;
    model.code_init = CODE_INIT;
    restart(model);
    monitor_on <= 1'b1;

    // clean block from the restart
    run_block(10);

    // one upset in one copy
    fork
      run_block(64);
      upset(CHANNEL_SLOT, 200, DOUBLE_UPSET ? 3'b110 : 3'b010, PROMPT_I, 9, 1'b0);
    join

    // the same bit in two copies, 200 cycles apart
    fork
      run_block(64);
      begin
        upset(CHANNEL_SLOT, 40, 3'b001, PROMPT_I, 9, 1'b0);
        upset(CHANNEL_SLOT, 240, 3'b100, PROMPT_I, 9, 1'b0);
      end
    join

    // a held frequency bit upset between blocks, then a carrier phase bit in the sample phase
    fork
      run_block(100);
      begin
        tick(20);
        upset(-1, 0, 3'b001, CARRIER_FREQUENCY, 5, 1'b1);
        upset(CHANNEL_SLOT, 250, 3'b010, CARRIER_PHASE, 30, 1'b0);
      end
    join

    // a long idle gap with the same held bit upset in two copies, 200 cycles apart
    fork
      run_block(500);
      begin
        tick(50);
        upset(-1, 0, 3'b010, CODE_FREQUENCY, 7, 1'b1);
        tick(200);
        outvote_expected = 1'b1;
        upset(-1, 0, 3'b100, CODE_FREQUENCY, 7, 1'b1);
        tick();
        @(negedge clk);
        outvote_expected = 1'b0;
        upset_copies = 3'b110;
        if (holds(target_value(1, CODE_FREQUENCY) == target_value(2, CODE_FREQUENCY) && target_value(0, CODE_FREQUENCY) != target_value(1, CODE_FREQUENCY))) begin
          $display("two held upsets outvote copy 0 while the lane is idle: code frequency %h against %h", target_value(1, CODE_FREQUENCY), target_value(0, CODE_FREQUENCY));
        end else begin
          report("the two held upsets did not take");
        end

        // the outvoted value lasts only until slot 0 loads its own word
        wait_cycle(0, SWAP_LOADED);
        for (int copy = 0; copy < 3; copy++) begin
          if (!holds(target_value(copy, CODE_FREQUENCY) == '0)) begin
            report($sformatf("copy %0d holds code frequency %h after slot 0 loaded its own", copy, target_value(copy, CODE_FREQUENCY)));
          end
        end
      end
    join

    // a held setup bit, and a clean block after all of them
    fork
      run_block(64);
      begin
        tick(10);
        upset(-1, 0, 3'b100, SETUP_CODE_INIT, 3, 1'b1);
      end
    join
    tick(20);

    void'(holds(blocks_done == 6));
    void'(holds(!held_upset && !repair_due));
    if (!holds(dumps.size() == 0 && dumps_seen == dumps_expected && epochs_seen * 3 == dumps_expected)) begin
      report($sformatf("%0d dump words written, %0d epochs signalled, the model expects %0d words", dumps_seen, epochs_seen, dumps_expected));
    end

    $display("sums checked %0d, single-product steps %0d, dump words %0d, epochs %0d, upsets repaired %0d", sums_checked, steps_checked, dumps_seen, epochs_seen, upsets_repaired);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "vote_add failed");
    end
    $finish;
  end

  initial begin
    wait (now == CYCLE_LIMIT);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "vote_add did not finish in %0d cycles", CYCLE_LIMIT);
  end

endmodule
