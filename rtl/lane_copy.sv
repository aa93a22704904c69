module lane_copy
  import blanes_pkg::*;
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,

  // registers of all three copies, and this copy's own
  input  copy_t [2:0] peers,
  output copy_t       q,

  // block sequencer and register file
  input  logic        pass_start,
  input  logic [2:0]  pass_slot,
  input  logic [29:0] sample_word,
  input  logic [5:0]  restart_pending,
  input  logic        inject_valid,
  input  logic [2:0]  inject_kind,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  input  logic        inject_two,
  output logic        pass_done,
  output logic [63:0] lane_codeword,

  // state macro
  input  logic [63:0] state_rdata,
  input  logic        state_spi_req,
  input  logic        state_spi_we,
  input  logic [5:0]  state_spi_addr,
  input  logic        state_scrub_req,
  input  logic        state_scrub_lock,
  input  logic        state_scrub_we,
  input  logic [5:0]  state_scrub_addr,

  // dump macro
  input  logic        dump_spi_req,
  input  logic        dump_spi_we,
  input  logic [5:0]  dump_spi_addr,
  input  logic        dump_scrub_req,
  input  logic        dump_scrub_lock,
  input  logic        dump_scrub_we,
  input  logic [5:0]  dump_scrub_addr,

  // state word arrival, for the latency check
  output logic        read_request,
  output logic [5:0]  read_addr,
  output logic        loading,
  output logic [5:0]  load_addr,
  output logic [3:0]  load_word,
  output logic [47:0] load_payload
);

  copy_t       voted;
  logic        gclk;

  logic        ready;
  logic        init_request;
  logic [5:0]  init_addr;
  logic        write_request;
  logic [5:0]  write_addr;
  logic [8:0]  load;
  logic        restart_apply;
  logic        step;
  logic        sample_odd;
  logic        mix;
  logic        accumulate;
  logic        dump_request;
  logic        dump_grant;
  logic        gate_enable;
  logic        state_spi_open;
  logic        state_scrub_open;
  logic        inject_state;
  logic        inject_dump;
  logic        dump_hit;
  logic        sample_corrected;
  logic        sample_uncorrectable;

  // bits 50 to 48 of a state word are reserved and not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  read_syndrome;
  logic        read_corrected;
  logic        read_bad_code;
  logic        read_uncorrectable;

  logic        state_lane_request;
  logic        state_lane_write;
  logic [5:0]  state_lane_addr;
  logic [3:0]  present_word;
  logic [47:0] write_payload;
  logic        dump_lane_request;
  logic [5:0]  dump_lane_addr;
  logic [5:0]  dump_addr;
  logic        dump_lane_grant;
  logic [1:0]  dump_word;
  logic [39:0] dump_value;
  logic        dump_presented;
  logic [56:0] lane_data;

  setup_t      setup_next;

  // voters in every feedback path
  vote3 #(
    .WIDTH($bits(copy_t))
  ) voter (
    .a(peers[0]),
    .b(peers[1]),
    .c(peers[2]),
    .y(voted)
  );

  lane_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .voted(voted.sequencer),
    .q(q.sequencer),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .restart_pending(restart_pending),
    .inject_valid(inject_valid),
    .inject_kind(inject_kind),
    .channel_enable(voted.setup.enable),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .read_syndrome(read_syndrome),
    .sample_corrected(sample_corrected),
    .sample_uncorrectable(sample_uncorrectable),
    .dump_hit(dump_hit),
    .dump_grant(dump_grant),
    .ready(ready),
    .init_request(init_request),
    .init_addr(init_addr),
    .read_request(read_request),
    .read_addr(read_addr),
    .write_request(write_request),
    .present_word(present_word),
    .write_addr(write_addr),
    .load(load),
    .load_word(load_word),
    .load_addr(load_addr),
    .restart_apply(restart_apply),
    .step(step),
    .sample_odd(sample_odd),
    .mix(mix),
    .accumulate(accumulate),
    .dump_request(dump_request),
    .gate_enable(gate_enable),
    .state_spi_open(state_spi_open),
    .state_scrub_open(state_scrub_open),
    .inject_state(inject_state),
    .inject_dump(inject_dump),
    .pass_done(pass_done)
  );

  clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // state words read
  hsiao64_dec state_decoder (
    .codeword(state_rdata),
    .data(read_data),
    .syndrome(read_syndrome),
    .corrected(read_corrected),
    .uncorrectable(read_bad_code)
  );

  // a word found at another address is uncorrectable
  assign read_uncorrectable = read_bad_code || read_data[56:51] != load_addr;
  assign loading = |load;
  assign load_payload = read_data[47:0];

  // channel setup
  always_comb begin
    setup_next = voted.setup;
    if (load[W_SETUP]) begin
      setup_next.enable = read_data[0];
      setup_next.system = read_data[1];
      setup_next.code_init = read_data[14:2];
    end
  end

  always_ff @(posedge gclk) begin
    q.setup <= setup_next;
  end

  carrier_nco carrier (
    .clk(gclk),
    .voted(voted.carrier),
    .q(q.carrier),
    .load_freq(load[W_CARRIER_FREQ]),
    .load_phase(load[W_CARRIER_PHASE]),
    .load_value(read_data[31:0]),
    .clear(restart_apply),
    .step(step)
  );

  code_nco code (
    .clk(gclk),
    .voted(voted.code),
    .q(q.code),
    .system(voted.setup.system),
    .code_init(voted.setup.code_init),
    .load_freq(load[W_CODE_FREQ]),
    .load_phase(load[W_CODE_PHASE]),
    .load_state(load[W_CODE_STATE]),
    .load_value(read_data[47:0]),
    .clear(restart_apply),
    .step(step)
  );

  lane_sample sample (
    .clk(gclk),
    .voted(voted.sample),
    .q(q.sample),
    .codeword(sample_word),
    .system(voted.setup.system),
    .odd(sample_odd),
    .enable(step),
    .corrected(sample_corrected),
    .uncorrectable(sample_uncorrectable)
  );

  lane_mixer mixer (
    .clk(gclk),
    .voted(voted.mixer),
    .q(q.mixer),
    .sample(voted.sample),
    .index(voted.carrier.index),
    .chips(voted.code.chips),
    .epoch_hit(voted.code.epoch_hit),
    .enable(mix)
  );

  lane_accumulators accumulators (
    .clk(gclk),
    .voted(voted.accumulators),
    .q(q.accumulators),
    .mixer(voted.mixer),
    .enable(accumulate),
    .load(load[W_ACC_LATE:W_ACC_EARLY]),
    .load_value(read_data[39:0]),
    .clear(restart_apply),
    .epoch_count(voted.code.epoch[7:0]),
    .slot(voted.sequencer.slot),
    .dump_hit(dump_hit)
  );

  // write-back words, chosen in the cycle they are presented to the macro
  always_comb begin
    case (present_word)
      4'(W_CARRIER_PHASE): write_payload = {16'd0, voted.carrier.phase};
      4'(W_CODE_PHASE): write_payload = {voted.code.epoch, voted.code.phase};
      4'(W_CODE_STATE): write_payload = {7'd0, voted.code.previous, voted.code.chip, voted.code.reg_b, voted.code.reg_a};
      4'(W_ACC_EARLY): write_payload = {8'd0, voted.accumulators.q[0], voted.accumulators.i[0]};
      4'(W_ACC_PROMPT): write_payload = {8'd0, voted.accumulators.q[1], voted.accumulators.i[1]};
      default: write_payload = {8'd0, voted.accumulators.q[2], voted.accumulators.i[2]};
    endcase
  end

  // state macro requests: initialization, then the swap
  assign state_lane_request = init_request || read_request || write_request;
  assign state_lane_write = init_request || write_request;
  assign state_lane_addr = init_request ? init_addr : (write_request ? write_addr : read_addr);

  lane_port state_port (
    .clk(clk),
    .rst_n(rst_n),
    .voted(voted.state_port),
    .q(q.state_port),
    .ready(ready),
    .lane_request(state_lane_request),
    .lane_priority(1'b1),
    .lane_write(state_lane_write),
    .lane_addr(state_lane_addr),
    .flip_data(inject_state && inject_kind == INJECT_STATE),
    .flip_addr(inject_state && inject_kind == INJECT_ADDRESS),
    .flip_bit_a(inject_bit_a),
    .flip_bit_b(inject_bit_b),
    .flip_two(inject_two),
    /* verilator lint_off PINCONNECTEMPTY */
    .lane_grant(),
    /* verilator lint_on PINCONNECTEMPTY */
    .spi_open(state_spi_open),
    .spi_request(state_spi_req),
    .spi_write(state_spi_we),
    .spi_addr(state_spi_addr),
    .scrub_open(state_scrub_open),
    .scrub_request(state_scrub_req),
    .scrub_lock(state_scrub_lock),
    .scrub_write(state_scrub_we),
    .scrub_addr(state_scrub_addr)
  );

  // dump macro requests: initialization, then dump words
  assign dump_addr = voted.accumulators.hold_base + 6'(voted.sequencer.dump_word);
  assign dump_lane_request = init_request || dump_request;
  assign dump_lane_addr = init_request ? init_addr : dump_addr;

  assign dump_grant = dump_lane_grant && !init_request;

  // words presented this cycle; dumps wait during the write-back
  assign dump_word = voted.sequencer.dump_word - 2'd1;
  assign dump_presented = ready && voted.dump_port.pins.men && !voted.dump_port.pins.spi_grant && !voted.dump_port.pins.scrub_grant;

  always_comb begin
    case (dump_word)
      2'd0: dump_value = {voted.accumulators.hold_q[0], voted.accumulators.hold_i[0]};
      2'd1: dump_value = {voted.accumulators.hold_q[1], voted.accumulators.hold_i[1]};
      default: dump_value = {voted.accumulators.hold_q[2], voted.accumulators.hold_i[2]};
    endcase
  end

  always_comb begin
    if (!ready) begin
      lane_data = {voted.state_port.pins.addr, 51'd0};
    end else if (dump_presented) begin
      lane_data = {voted.dump_port.pins.addr, 3'd0, voted.accumulators.hold_epoch, dump_value};
    end else begin
      lane_data = {voted.state_port.pins.addr, 3'd0, write_payload};
    end
  end

  hsiao64_enc encoder (
    .data(lane_data),
    .codeword(lane_codeword)
  );

  lane_port dump_port (
    .clk(clk),
    .rst_n(rst_n),
    .voted(voted.dump_port),
    .q(q.dump_port),
    .ready(ready),
    .lane_request(dump_lane_request),
    .lane_priority(init_request),
    .lane_write(1'b1),
    .lane_addr(dump_lane_addr),
    .flip_data(inject_dump),
    .flip_addr(1'b0),
    .flip_bit_a(inject_bit_a),
    .flip_bit_b(inject_bit_b),
    .flip_two(inject_two),
    .lane_grant(dump_lane_grant),
    .spi_open(ready),
    .spi_request(dump_spi_req),
    .spi_write(dump_spi_we),
    .spi_addr(dump_spi_addr),
    .scrub_open(ready),
    .scrub_request(dump_scrub_req),
    .scrub_lock(dump_scrub_lock),
    .scrub_write(dump_scrub_we),
    .scrub_addr(dump_scrub_addr)
  );

endmodule
