module lane
  import blanes_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic [2:0]       rst_n,
  input  logic             scan_en,
  input  logic             bist_mode,

  // initialization after reset
  output logic             init_done,

  // block sequencer, one copy each
  input  logic [2:0]       pass_start,
  input  logic [2:0][2:0]  pass_slot,
  input  logic [2:0][29:0] sample_word,

  // register file
  input  logic [2:0][5:0]  restart_pending,
  input  logic             inject_valid,
  input  logic [2:0]       inject_kind,
  input  logic [5:0]       inject_bit_a,
  input  logic [5:0]       inject_bit_b,
  input  logic             inject_two,
  output logic             inject_done,

  // events, voted, one-cycle pulses
  output logic [5:0]       restart_clear,
  output logic [5:0]       ch_err_set,
  output logic             epoch,
  output logic             pass_done,
  output logic             sample_corr,
  output logic             sample_uncorr,
  output logic             state_corr,
  output logic             state_uncorr,
  output logic [5:0]       state_event_addr,
  output logic [6:0]       state_event_syndrome,

  // state macro, host and scrubber ports
  input  logic             state_spi_req,
  input  logic             state_spi_we,
  input  logic [5:0]       state_spi_addr,
  input  logic [63:0]      state_spi_wdata,
  output logic             state_spi_gnt,
  input  logic             state_scrub_req,
  input  logic             state_scrub_lock,
  input  logic             state_scrub_we,
  input  logic [5:0]       state_scrub_addr,
  input  logic [63:0]      state_scrub_wdata,
  output logic             state_scrub_gnt,
  output logic [63:0]      state_rdata,

  // dump macro, host and scrubber ports
  input  logic             dump_spi_req,
  input  logic             dump_spi_we,
  input  logic [5:0]       dump_spi_addr,
  input  logic [63:0]      dump_spi_wdata,
  output logic             dump_spi_gnt,
  input  logic             dump_scrub_req,
  input  logic             dump_scrub_lock,
  input  logic             dump_scrub_we,
  input  logic [5:0]       dump_scrub_addr,
  input  logic [63:0]      dump_scrub_wdata,
  output logic             dump_scrub_gnt,
  output logic [63:0]      dump_rdata,

  // memory BIST, both macros
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [5:0]       bist_addr,
  input  logic [63:0]      bist_din
);

  copy_t [2:0]      copies;
  logic [2:0]       copy_pass_done;
  logic [2:0][63:0] copy_codeword;
  logic [63:0]      lane_word;
  logic [63:0]      state_word;
  logic [63:0]      dump_word;
  logic [2:0]       copy_read_request;
  logic [2:0][5:0]  copy_read_addr;
  logic [2:0]       copy_loading;
  logic [2:0][5:0]  copy_load_addr;
  logic [2:0][3:0]  copy_load_word;
  logic [2:0][47:0] copy_load_payload;

  logic [2:0][31:0] copy_events;
  logic [31:0]      events;
  pins_t            state_pins;
  pins_t            dump_pins;
  logic [63:0]      state_din;
  logic [5:0]       state_addr;
  logic [63:0]      dump_din;
  logic [5:0]       dump_addr;

  // three copies, each with its own reset, clock gate and decoders
  for (genvar k = 0; k < 3; k++) begin : copy
    lane_copy core (
      .clk(clk),
      .rst_n(rst_n[k]),
      .scan_en(scan_en),
      .bist_mode(bist_mode),
      .peers(copies),
      .q(copies[k]),
      .pass_start(pass_start[k]),
      .pass_slot(pass_slot[k]),
      .sample_word(sample_word[k]),
      .restart_pending(restart_pending[k]),
      .inject_valid(inject_valid),
      .inject_kind(inject_kind),
      .inject_bit_a(inject_bit_a),
      .inject_bit_b(inject_bit_b),
      .inject_two(inject_two),
      .pass_done(copy_pass_done[k]),
      .lane_codeword(copy_codeword[k]),
      .state_rdata(state_rdata),
      .state_spi_req(state_spi_req),
      .state_spi_we(state_spi_we),
      .state_spi_addr(state_spi_addr),
      .state_scrub_req(state_scrub_req),
      .state_scrub_lock(state_scrub_lock),
      .state_scrub_we(state_scrub_we),
      .state_scrub_addr(state_scrub_addr),
      .dump_spi_req(dump_spi_req),
      .dump_spi_we(dump_spi_we),
      .dump_spi_addr(dump_spi_addr),
      .dump_scrub_req(dump_scrub_req),
      .dump_scrub_lock(dump_scrub_lock),
      .dump_scrub_we(dump_scrub_we),
      .dump_scrub_addr(dump_scrub_addr),
      .read_request(copy_read_request[k]),
      .read_addr(copy_read_addr[k]),
      .loading(copy_loading[k]),
      .load_addr(copy_load_addr[k]),
      .load_word(copy_load_word[k]),
      .load_payload(copy_load_payload[k])
    );
  end

  // voted outputs
  for (genvar k = 0; k < 3; k++) begin : copy_event
    assign copy_events[k] = {
      copies[k].sequencer.init_count == 7'd65,
      copies[k].sequencer.inject_done,
      copies[k].sequencer.restart_clear,
      copies[k].sequencer.ch_err_set,
      copies[k].sequencer.epoch,
      copies[k].sequencer.sample_corr,
      copies[k].sequencer.sample_uncorr,
      copies[k].sequencer.state_corr,
      copies[k].sequencer.state_uncorr,
      copies[k].sequencer.event_addr,
      copies[k].sequencer.event_syndrome
    };
  end

  vote3 #(
    .WIDTH(32)
  ) event_voter (
    .a(copy_events[0]),
    .b(copy_events[1]),
    .c(copy_events[2]),
    .y(events)
  );

  vote3 #(
    .WIDTH(1)
  ) pass_done_voter (
    .a(copy_pass_done[0]),
    .b(copy_pass_done[1]),
    .c(copy_pass_done[2]),
    .y(pass_done)
  );

  assign {init_done, inject_done, restart_clear, ch_err_set, epoch, sample_corr, sample_uncorr, state_corr, state_uncorr, state_event_addr, state_event_syndrome} = events;

  // macro pins: three encoded words voted, then any injected flips
  vote3 #(
    .WIDTH($bits(pins_t))
  ) state_pin_voter (
    .a(copies[0].state_port.pins),
    .b(copies[1].state_port.pins),
    .c(copies[2].state_port.pins),
    .y(state_pins)
  );

  vote3 #(
    .WIDTH($bits(pins_t))
  ) dump_pin_voter (
    .a(copies[0].dump_port.pins),
    .b(copies[1].dump_port.pins),
    .c(copies[2].dump_port.pins),
    .y(dump_pins)
  );

  // one encoder per copy serves both macros, since a dump is never presented beside a lane state write
  vote3 #(
    .WIDTH(64)
  ) word_voter (
    .a(copy_codeword[0]),
    .b(copy_codeword[1]),
    .c(copy_codeword[2]),
    .y(lane_word)
  );

  // host and scrubber words come from their single-copy ports, held there until the grant
  always_comb begin
    state_word = lane_word;
    if (state_pins.spi_grant) begin
      state_word = state_spi_wdata;
    end else if (state_pins.scrub_grant) begin
      state_word = state_scrub_wdata;
    end
  end

  always_comb begin
    dump_word = lane_word;
    if (dump_pins.spi_grant) begin
      dump_word = dump_spi_wdata;
    end else if (dump_pins.scrub_grant) begin
      dump_word = dump_scrub_wdata;
    end
  end

  assign state_din = state_word ^ (64'(state_pins.flip_a) << state_pins.bit_a) ^ (64'(state_pins.flip_b) << state_pins.bit_b);
  assign state_addr = state_pins.addr ^ (6'(state_pins.flip_addr) << state_pins.bit_a);
  assign dump_addr = dump_pins.addr ^ (6'(dump_pins.flip_addr) << dump_pins.bit_a);
  assign dump_din = dump_word ^ (64'(dump_pins.flip_a) << dump_pins.bit_a) ^ (64'(dump_pins.flip_b) << dump_pins.bit_b);

  assign state_spi_gnt = state_pins.spi_grant;
  assign state_scrub_gnt = state_pins.scrub_grant;
  assign dump_spi_gnt = dump_pins.spi_grant;
  assign dump_scrub_gnt = dump_pins.scrub_grant;

  sram_64x64 state_ram (
    .clk(clk),
    .men(state_pins.men),
    .wen(state_pins.wen),
    .ren(state_pins.ren),
    .addr(state_addr),
    .din(state_din),
    .dout(state_rdata),
    .bist_en(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sram_64x64 dump_ram (
    .clk(clk),
    .men(dump_pins.men),
    .wen(dump_pins.wen),
    .ren(dump_pins.ren),
    .addr(dump_addr),
    .din(dump_din),
    .dout(dump_rdata),
    .bist_en(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

`ifndef SYNTHESIS

  // a state word read at cycle c is loaded in every copy at the edge that ends cycle c + 3
  logic [2:0][2:0]      request_history;
  logic [2:0][2:0][5:0] addr_history;
  logic [2:0][3:0]      held_word;
  logic [2:0][47:0]     held_payload;
  logic [2:0]           held_check;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic holds_word(copy_t c, logic [3:0] word, logic [47:0] payload);
    case (word)
      4'(W_SETUP): return c.setup == {payload[0], payload[1], payload[14:2]};
      4'(W_CARRIER_FREQ): return c.carrier.freq == payload[31:0];
      4'(W_CODE_FREQ): return c.code.freq == payload[31:0];
      4'(W_CARRIER_PHASE): return c.carrier.phase == payload[31:0];
      4'(W_CODE_PHASE): return {c.code.epoch, c.code.phase} == payload;
      4'(W_CODE_STATE): return {c.code.previous, c.code.chip, c.code.reg_b, c.code.reg_a} == payload[40:0];
      4'(W_ACC_EARLY): return {c.accumulators.q[0], c.accumulators.i[0]} == payload[39:0];
      4'(W_ACC_PROMPT): return {c.accumulators.q[1], c.accumulators.i[1]} == payload[39:0];
      4'(W_ACC_LATE): return {c.accumulators.q[2], c.accumulators.i[2]} == payload[39:0];
      default: return 1'b0;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    request_history <= &rst_n ? {request_history[1:0], copy_read_request} : '0;
    addr_history <= {addr_history[1:0], copy_read_addr};
    held_word <= copy_load_word;
    held_payload <= copy_load_payload;
    held_check <= '0;
    if (&rst_n && !bist_mode) begin
      for (int k = 0; k < 3; k++) begin
        if (request_history[2][k]) begin
          for (int j = 0; j < 3; j++) begin
            assert (copy_loading[j] && copy_load_addr[j] == addr_history[2][k])
              else $error("lane %0d: state read of address %0d not loaded in copy %0d three cycles after copy %0d requested it", LANE, addr_history[2][k], j, k);
            assert (copy_load_payload[j] == copy_load_payload[k])
              else $error("lane %0d: copies %0d and %0d decoded different state words", LANE, j, k);
          end
        end
      end
      held_check <= copy_loading;
      for (int j = 0; j < 3; j++) begin
        if (held_check[j]) begin
          assert (holds_word(copies[j], held_word[j], held_payload[j]))
            else $error("lane %0d: copy %0d does not hold state word %0d four cycles after its request", LANE, j, held_word[j]);
        end
      end
    end
  end

`endif

endmodule
