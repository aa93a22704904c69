`timescale 1ns/1ps

module scrub_unused_bench
  import scrub_unused_pkg::*;
#(
  parameter int LANES = 3
) (
  output int passed,
  output int failed,
  output bit done
);

  localparam int WORDS = 2 * LANES * 64;
  localparam int MESSAGE_LIMIT = 50;
  localparam longint CYCLE_LIMIT = 40 * WORDS;
  localparam int SWAP_PERIOD = 97;

  typedef struct {
    string       name;
    bit          dump;
    int          lane;
    logic [5:0]  address;
    logic [63:0] stored;
    report_t     report;
    logic [6:0]  syndrome;
    int          repeats;
    logic [63:0] final_word;
  } case_t;

  typedef struct {
    int          sweep;
    bit          write;
    report_t     report;
    bit          dump;
    int          lane;
    logic [5:0]  address;
    logic [6:0]  syndrome;
    logic [63:0] word;
  } record_t;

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

  // scrubber
  logic                   rst_n = 1'b0;
  logic                   enable = 1'b0;
  logic [LANES-1:0]       state_req;
  logic [LANES-1:0]       dump_req;
  logic                   state_lock;
  logic                   dump_lock;
  logic                   we;
  logic [5:0]             address;
  logic [63:0]            write_data;
  logic [LANES-1:0]       state_gnt;
  logic [LANES-1:0]       dump_gnt;
  logic [LANES-1:0][63:0] state_rdata;
  logic [LANES-1:0][63:0] dump_rdata;
  logic                   corrected;
  logic                   uncorrectable;
  logic                   event_macro;
  logic [2:0]             event_lane;
  logic [5:0]             event_word;
  logic [6:0]             event_syndrome;

  scrubber #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .state_req(state_req),
    .dump_req(dump_req),
    .state_lock(state_lock),
    .dump_lock(dump_lock),
    .we(we),
    .address(address),
    .write_data(write_data),
    .state_gnt(state_gnt),
    .dump_gnt(dump_gnt),
    .state_rdata(state_rdata),
    .dump_rdata(dump_rdata),
    .corrected(corrected),
    .uncorrectable(uncorrectable),
    .event_macro(event_macro),
    .event_lane(event_lane),
    .event_word(event_word),
    .event_syndrome(event_syndrome)
  );

  // The pass is cut to 97 cycles, so that scrubber operations meet the closing window and the swap reads
  // at many phases. Every third pass is idle with the port open, so a scrub granted at its end is still
  // held at the next swap.
  int                    pass_cycle = 0;
  int                    pass_index = 0;
  logic                  idle;
  logic                  idle_next;
  logic                  swap_read;
  logic                  state_open;
  logic [LANES-1:0]      dump_other = '0;
  logic [LANES-1:0][5:0] dump_other_address = '0;

  always_ff @(posedge clk) begin
    pass_cycle <= (pass_cycle + 1) % SWAP_PERIOD;
    if (pass_cycle == SWAP_PERIOD - 1) begin
      pass_index <= pass_index + 1;
    end
    for (int l = 0; l < LANES; l++) begin
      dump_other[l] <= $urandom_range(5) == 0;
      dump_other_address[l] <= 6'($urandom);
    end
  end

  assign idle = pass_index % 3 == 2;
  assign idle_next = pass_index % 3 == 1;
  assign swap_read = !idle && pass_cycle <= 8;
  assign state_open = idle || (pass_cycle > 8 && (pass_cycle < SWAP_PERIOD - 13 || idle_next));

  // memories
  logic                   load = 1'b0;
  logic [63:0]            state_image [LANES][64];
  logic [63:0]            dump_image [LANES][64];
  logic [63:0]            state_contents [LANES][64];
  logic [63:0]            dump_contents [LANES][64];
  logic [LANES-1:0]       state_pins_scrub;
  logic [LANES-1:0]       state_pins_write;
  logic [LANES-1:0][5:0]  state_pins_address;
  logic [LANES-1:0][63:0] state_pins_word;
  logic [LANES-1:0]       dump_pins_scrub;
  logic [LANES-1:0]       dump_pins_write;
  logic [LANES-1:0][5:0]  dump_pins_address;
  logic [LANES-1:0][63:0] dump_pins_word;
  int                     overtaken [LANES];
  int                     waited [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    scrub_unused_port #(
      .LANE_FIRST(1'b1)
    ) state_port (
      .clk(clk),
      .rst_n(rst_n),
      .load(load),
      .image(state_image[l]),
      .contents(state_contents[l]),
      .scrub_request(state_req[l]),
      .scrub_lock(state_lock),
      .scrub_write(we),
      .scrub_address(address),
      .scrub_data(write_data),
      .scrub_open(state_open),
      .scrub_grant(state_gnt[l]),
      .read_data(state_rdata[l]),
      .other_request(swap_read),
      .other_address(6'(l * 10 + pass_cycle)),
      .pins_scrub(state_pins_scrub[l]),
      .pins_write(state_pins_write[l]),
      .pins_address(state_pins_address[l]),
      .pins_word(state_pins_word[l]),
      .overtaken(overtaken[l]),
      .waited()
    );

    scrub_unused_port #(
      .LANE_FIRST(1'b0)
    ) dump_port (
      .clk(clk),
      .rst_n(rst_n),
      .load(load),
      .image(dump_image[l]),
      .contents(dump_contents[l]),
      .scrub_request(dump_req[l]),
      .scrub_lock(dump_lock),
      .scrub_write(we),
      .scrub_address(address),
      .scrub_data(write_data),
      .scrub_open(1'b1),
      .scrub_grant(dump_gnt[l]),
      .read_data(dump_rdata[l]),
      .other_request(dump_other[l]),
      .other_address(dump_other_address[l]),
      .pins_scrub(dump_pins_scrub[l]),
      .pins_write(dump_pins_write[l]),
      .pins_address(dump_pins_address[l]),
      .pins_word(dump_pins_word[l]),
      .overtaken(),
      .waited(waited[l])
    );
  end

  // checks
  case_t       cases [$];
  record_t     records [$];
  logic [63:0] state_final [LANES][64];
  logic [63:0] dump_final [LANES][64];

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
      $error("lanes %0d cycle %0d: %s", LANES, now, message);
    end
  endfunction

  function automatic void add(string name, bit dump, int lane, logic [5:0] address, logic [63:0] stored,
                              report_t kind, logic [6:0] syndrome, int repeats, logic [63:0] final_word);
    cases.push_back('{name, dump, lane, address, stored, kind, syndrome, repeats, final_word});
  endfunction

  // the scrubber operation in progress, from its read at the pins to the next read
  bit         active = 1'b0;
  bit         active_dump;
  int         active_lane;
  logic [5:0] active_address;
  outcome_t   expected;
  int         active_reports;
  int         active_writes;
  int         reads = 0;
  int         first_position = -1;

  function automatic string expectation();
    if (!active) begin
      return "with no read before it";
    end
    return $sformatf("while %s expects %s with syndrome %h and %s", place(active_dump, active_lane, active_address),
                     expected.report.name(), expected.syndrome, expected.write ? $sformatf("a write of %h", expected.word) : "no write");
  endfunction

  function automatic void close_operation();
    string where;
    where = place(active_dump, active_lane, active_address);
    if (!holds(active_reports == int'(expected.report != NONE))) begin
      report($sformatf("%s: %0d reports where %s expected", where, active_reports, expected.report.name()));
    end
    if (!holds(active_writes == int'(expected.write))) begin
      report($sformatf("%s: %0d writes where %0d expected%s", where, active_writes, expected.write,
                       expected.write ? $sformatf(" (%h)", expected.word) : ""));
    end
  endfunction

  function automatic void open_operation(bit dump, int lane, logic [5:0] word_address, logic [63:0] word);
    int position;
    position = lane * 128 + dump * 64 + word_address;
    if (first_position < 0) begin
      first_position = position;
    end
    if (!holds(position == (first_position + reads) % WORDS)) begin
      report($sformatf("%s read out of the walk order", place(dump, lane, word_address)));
    end
    active = 1'b1;
    active_dump = dump;
    active_lane = lane;
    active_address = word_address;
    expected = scrub_outcome(dump, word_address, word);
    active_reports = 0;
    active_writes = 0;
    reads++;
  endfunction

  function automatic void written(bit dump, int lane, logic [5:0] word_address, logic [63:0] word);
    records.push_back('{(reads - 1) / WORDS, 1'b1, NONE, dump, lane, word_address, '0, word});
    if (!holds(active && dump == active_dump && lane == active_lane && word_address == active_address
               && expected.write && active_writes == 0 && word == expected.word)) begin
      report($sformatf("%s written with %h %s", place(dump, lane, word_address), word, expectation()));
    end
    active_writes++;
  endfunction

  // monitor: reports, then writes, then reads, all sampled before the edge
  always @(posedge clk) begin
    if (rst_n && !done && !holds(!$isunknown({corrected, uncorrectable}))) begin
      report("report flags unknown");
    end
    if (!done && (corrected === 1'b1 || uncorrectable === 1'b1)) begin
      report_t kind;
      kind = uncorrectable ? UNCORRECTABLE : CORRECTED;
      records.push_back('{(reads - 1) / WORDS, 1'b0, kind, event_macro, int'(event_lane), event_word, event_syndrome, '0});
      if (!holds(!(corrected && uncorrectable))) begin
        report("corrected and uncorrectable in one cycle");
      end
      if (!holds(active && event_macro == active_dump && int'(event_lane) == active_lane && event_word == active_address
                 && kind == expected.report && event_syndrome == expected.syndrome && active_reports == 0)) begin
        report($sformatf("%s reported for %s with syndrome %h %s", kind.name(), place(event_macro, event_lane, event_word),
                         event_syndrome, expectation()));
      end
      active_reports++;
    end

    for (int l = 0; l < LANES && !done; l++) begin
      if (state_pins_scrub[l] && state_pins_write[l]) begin
        written(1'b0, l, state_pins_address[l], state_pins_word[l]);
      end
      if (dump_pins_scrub[l] && dump_pins_write[l]) begin
        written(1'b1, l, dump_pins_address[l], dump_pins_word[l]);
      end
    end

    for (int l = 0; l < LANES && !done; l++) begin
      if (state_pins_scrub[l] && !state_pins_write[l]) begin
        if (active) begin
          close_operation();
        end
        open_operation(1'b0, l, state_pins_address[l], state_pins_word[l]);
      end
      if (dump_pins_scrub[l] && !dump_pins_write[l]) begin
        if (active) begin
          close_operation();
        end
        open_operation(1'b1, l, dump_pins_address[l], dump_pins_word[l]);
      end
    end
  end

  // what one sweep did at one case's address
  function automatic void check_sweep(case_t item, int sweep);
    int          reports = 0;
    int          writes = 0;
    bit          fields = 1'b1;
    logic [63:0] word = 'x;
    int          reports_expected;
    bit          write_expected;
    foreach (records[i]) begin
      if (records[i].sweep == sweep && records[i].dump == item.dump && records[i].lane == item.lane
          && records[i].address == item.address) begin
        if (records[i].write) begin
          writes++;
          word = records[i].word;
        end else begin
          reports++;
          fields &= records[i].report == item.report && records[i].syndrome == item.syndrome;
        end
      end
    end

    reports_expected = sweep == 0 ? int'(item.report != NONE) : item.repeats;
    write_expected = sweep == 0 && item.final_word != item.stored;
    if (holds(reports == reports_expected && fields && writes == int'(write_expected) && (!write_expected || word == item.final_word))) begin
      $display("lanes %0d sweep %0d, %s at %s: %0d reports, %0d writes", LANES, sweep + 1, item.name,
               place(item.dump, item.lane, item.address), reports, writes);
    end else begin
      report($sformatf("sweep %0d, %s at %s: %0d reports (%0d expected, fields %s), %0d writes%s (%0d expected)",
                       sweep + 1, item.name, place(item.dump, item.lane, item.address), reports, reports_expected,
                       fields ? "right" : "wrong", writes, writes > 0 ? $sformatf(", the last of %h", word) : "",
                       write_expected));
    end
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    logic [47:0] payload;
    int          mismatches;

    // clean contents: used words with payloads, unused words as initialization leaves them
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 64; a++) begin
        state_image[l][a] = holds_word(1'b0, 6'(a)) ? codeword(6'(a), {16'(l), 32'(a * 40503)}) : zero_word(6'(a));
        dump_image[l][a] = holds_word(1'b1, 6'(a)) ? codeword(6'(a), {16'(l + 8), 32'(a * 52711)}) : zero_word(6'(a));
      end
    end

    // unused dump words
    payload = 48'h5a5a_0000_1234;
    add("wrong tag", 1'b1, 1, 6'd20, codeword(6'd7, payload), UNCORRECTABLE, 7'd0, 0, zero_word(6'd20));
    add("wrong tag", 1'b1, 1, 6'd63, codeword(6'd44, payload), UNCORRECTABLE, 7'd0, 0, zero_word(6'd63));
    add("two flipped bits", 1'b1, 0, 6'd50, flip(flip(codeword(6'd50, payload), 3), 60), UNCORRECTABLE,
        column(3) ^ column(60), 0, zero_word(6'd50));
    add("two flipped check bits", 1'b1, 0, 6'd18, flip(flip(codeword(6'd18, payload), 57), 58), UNCORRECTABLE,
        column(57) ^ column(58), 0, zero_word(6'd18));
    add("wrong tag and one flipped bit", 1'b1, 0, 6'd31, flip(codeword(6'd12, payload), 10), UNCORRECTABLE,
        column(10), 0, zero_word(6'd31));
    add("one flipped bit", 1'b1, 2, 6'd25, flip(zero_word(6'd25), 47), CORRECTED, column(47), 0, zero_word(6'd25));
    add("one flipped bit under a payload", 1'b1, 2, 6'd26, flip(codeword(6'd26, payload), 33), CORRECTED, column(33), 0,
        zero_word(6'd26));
    add("clean word with a payload", 1'b1, 0, 6'd19, codeword(6'd19, payload), NONE, 7'd0, 0, codeword(6'd19, payload));

    // used dump words
    add("one flipped check bit", 1'b1, 2, 6'd2, flip(dump_image[2][2], 62), CORRECTED, column(62), 0, dump_image[2][2]);
    add("one flipped tag bit", 1'b1, 2, 6'd40, flip(dump_image[2][40], 52), CORRECTED, column(52), 0, dump_image[2][40]);
    add("two flipped bits", 1'b1, 1, 6'd5, flip(flip(dump_image[1][5], 0), 30), UNCORRECTABLE, column(0) ^ column(30),
        1, flip(flip(dump_image[1][5], 0), 30));
    add("wrong tag", 1'b1, 2, 6'd37, codeword(6'd9, payload), UNCORRECTABLE, 7'd0, 1, codeword(6'd9, payload));

    // state words
    add("wrong tag", 1'b0, 0, 6'd9, codeword(6'd3, payload), UNCORRECTABLE, 7'd0, 0, zero_word(6'd9));
    add("two flipped bits", 1'b0, 0, 6'd61, flip(flip(codeword(6'd61, payload), 12), 40), UNCORRECTABLE,
        column(12) ^ column(40), 0, zero_word(6'd61));
    add("wrong tag", 1'b0, 1, 6'd63, zero_word(6'd60), UNCORRECTABLE, 7'd0, 0, zero_word(6'd63));
    add("one flipped bit", 1'b0, 1, 6'd59, flip(zero_word(6'd59), 20), CORRECTED, column(20), 0, zero_word(6'd59));
    add("one flipped bit under a payload", 1'b0, 1, 6'd49, flip(codeword(6'd49, payload), 61), CORRECTED, column(61), 0,
        zero_word(6'd49));
    add("one flipped tag bit", 1'b0, 2, 6'd0, flip(state_image[2][0], 56), CORRECTED, column(56), 0, state_image[2][0]);
    add("two flipped bits", 1'b0, 2, 6'd23, flip(flip(state_image[2][23], 1), 2), UNCORRECTABLE, column(1) ^ column(2),
        1, flip(flip(state_image[2][23], 1), 2));

    // the fourth lane
    if (LANES > 3) begin
      add("wrong tag", 1'b1, 3, 6'd31, codeword(6'd63, payload), UNCORRECTABLE, 7'd0, 0, zero_word(6'd31));
      add("two flipped bits", 1'b0, 3, 6'd60, flip(flip(zero_word(6'd60), 50), 63), UNCORRECTABLE,
          column(50) ^ column(63), 0, zero_word(6'd60));
    end

    state_final = state_image;
    dump_final = dump_image;
    foreach (cases[i]) begin
      if (cases[i].dump) begin
        dump_image[cases[i].lane][cases[i].address] = cases[i].stored;
        dump_final[cases[i].lane][cases[i].address] = cases[i].final_word;
      end else begin
        state_image[cases[i].lane][cases[i].address] = cases[i].stored;
        state_final[cases[i].lane][cases[i].address] = cases[i].final_word;
      end
    end

    // load in reset, then scrub two sweeps
    tick(4);
    load = 1'b1;
    tick();
    load = 1'b0;
    rst_n = 1'b1;
    tick(2);
    enable = 1'b1;

    wait (reads > WORDS);
    tick();
    foreach (cases[i]) begin
      check_sweep(cases[i], 0);
    end

    wait (reads > 2 * WORDS);
    tick();
    foreach (cases[i]) begin
      check_sweep(cases[i], 1);
    end

    // contents after the second sweep
    mismatches = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 64; a++) begin
        if (state_contents[l][a] !== state_final[l][a]) begin
          mismatches++;
          report($sformatf("%s holds %h where %h expected", place(1'b0, l, 6'(a)), state_contents[l][a], state_final[l][a]));
        end
        if (dump_contents[l][a] !== dump_final[l][a]) begin
          mismatches++;
          report($sformatf("%s holds %h where %h expected", place(1'b1, l, 6'(a)), dump_contents[l][a], dump_final[l][a]));
        end
      end
    end
    void'(holds(mismatches == 0));

    $display("lanes %0d: %0d reads over two sweeps in %0d cycles, %0d reports and writes, %0d swap reads beside a held scrubber, %0d dump reads kept waiting",
             LANES, reads, now, records.size(), overtaken.sum(), waited.sum());
    done = 1'b1;
  end

  initial begin
    wait (now == CYCLE_LIMIT);
    failed++;
    $error("lanes %0d: two sweeps did not finish in %0d cycles (%0d reads)", LANES, CYCLE_LIMIT, reads);
    done = 1'b1;
  end

endmodule
