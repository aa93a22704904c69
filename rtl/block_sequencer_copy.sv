module block_sequencer_copy
  import blanes_pkg::*;
#(
  parameter int STATE_BITS = 28
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0][STATE_BITS-1:0] state_all,
  output logic [STATE_BITS-1:0]      state,
  input  logic                       init_done,
  input  logic                       bist_mode,
  input  logic                       ready,
  input  logic                       ready_buffer,
  input  logic                       pass_done,
  output logic                       pass_start,
  output logic                       read_valid,
  output logic                       read_buffer,
  output logic [7:0]                 read_addr,
  output logic                       length_valid,
  output logic [9:0]                 length
);

  // sample buffer register, macro, capture, root, lane and copy stages
  localparam int READ_LEAD = 6;
  localparam int READ_FIRST = SAMPLE_START - READ_LEAD;
  localparam int READ_LAST = READ_FIRST + 2 * (BLOCK_WORDS - 1);

  logic [STATE_BITS-1:0] voted;
  logic                  active;
  logic                  buffer;
  logic                  pending;
  logic                  pending_buffer;
  logic [2:0]            pass;
  logic [9:0]            cycle;
  logic                  done_seen;
  logic [9:0]            done_length;
  logic                  active_next;
  logic                  buffer_next;
  logic                  pending_next;
  logic                  pending_buffer_next;
  logic [2:0]            pass_next;
  logic [9:0]            cycle_next;
  logic                  done_seen_next;
  logic [9:0]            done_length_next;
  logic                  start;
  logic                  pass_end;
  logic                  block_end;
  logic                  pass_begin;
  logic [9:0]            read_offset;

  vote3 #(
    .WIDTH(STATE_BITS)
  ) u_state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  assign active = voted[0];
  assign buffer = voted[1];
  assign pending = voted[2];
  assign pending_buffer = voted[3];
  assign pass = voted[6:4];
  assign cycle = voted[16:7];
  assign done_seen = voted[17];
  assign done_length = voted[27:18];

  // block start and pass boundaries
  assign start = !active && pending && init_done && !bist_mode;
  assign pass_end = active && (cycle == 10'(PASS_CYCLES - 1));
  assign block_end = pass_end && (pass == 3'(SLOTS - 1));
  assign pass_begin = start || (pass_end && !block_end);

  always_comb begin
    active_next = active;
    buffer_next = buffer;
    pass_next = pass;
    cycle_next = '0;
    if (start) begin
      active_next = 1'b1;
      buffer_next = pending_buffer;
      pass_next = '0;
    end else if (block_end) begin
      active_next = 1'b0;
      pass_next = '0;
    end else if (pass_end) begin
      pass_next = pass + 3'd1;
    end else if (active) begin
      cycle_next = cycle + 10'd1;
    end
  end

  // the newest ready block waits, and blocks finished before initialization ends are ignored
  always_comb begin
    pending_next = pending;
    pending_buffer_next = pending_buffer;
    if (ready && init_done) begin
      pending_next = 1'b1;
      pending_buffer_next = ready_buffer;
    end else if (start) begin
      pending_next = 1'b0;
    end
  end

  // pass length from pass_start to the latest pass_done, both cycles counted
  always_comb begin
    done_seen_next = done_seen;
    done_length_next = done_length;
    if (pass_begin) begin
      done_seen_next = 1'b0;
      done_length_next = '0;
    end else if (active && pass_done) begin
      done_seen_next = 1'b1;
      done_length_next = cycle + 10'd1;
    end
  end

  // reads are decoded from this cycle's count for the next one, since no read falls on a pass or block boundary
  assign read_offset = cycle - 10'(READ_FIRST - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      pass_start <= 1'b0;
      read_valid <= 1'b0;
      read_buffer <= 1'b0;
      read_addr <= '0;
      length_valid <= 1'b0;
      length <= '0;
    end else begin
      state <= {done_length_next, done_seen_next, cycle_next, pass_next, pending_buffer_next, pending_next, buffer_next, active_next};
      pass_start <= pass_begin;
      read_valid <= active && (cycle >= 10'(READ_FIRST - 1)) && (read_offset <= 10'(READ_LAST - READ_FIRST)) && !read_offset[0];
      read_buffer <= buffer_next;
      read_addr <= read_offset[8:1];
      length_valid <= pass_end && (done_seen || pass_done);
      length <= pass_done ? cycle + 10'd1 : done_length;
    end
  end

endmodule
