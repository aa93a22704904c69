module block_sequencer
  import blanes_pkg::*;
(
  input  logic             clk,
  input  logic [2:0]       rst_n,
  input  logic             init_done,
  input  logic             bist_mode,
  input  logic [2:0]       ready,
  input  logic [2:0]       ready_buffer,
  input  logic             pass_done,

  // lanes, one copy each
  output logic [2:0]       pass_start,
  output logic [2:0][2:0]  pass_slot,

  // sample buffer reads
  output logic             read_valid,
  output logic             read_buffer,
  output logic [7:0]       read_addr,

  // block state and pass length
  output logic             block_active,
  output logic             block_buffer,
  output logic             pass_length_valid,
  output logic [15:0]      pass_length
);

  localparam int STATE_BITS = 28;

  logic [2:0][STATE_BITS-1:0] state;
  logic [2:0]                 copy_read_valid;
  logic [2:0]                 copy_read_buffer;
  logic [2:0][7:0]            copy_read_addr;
  logic [2:0]                 copy_length_valid;
  logic [2:0][9:0]            copy_length;
  logic [9:0]                 length_voted;

  for (genvar i = 0; i < 3; i++) begin : copy
    block_sequencer_copy #(
      .STATE_BITS(STATE_BITS)
    ) u_copy (
      .clk(clk),
      .rst_n(rst_n[i]),
      .state_all(state),
      .state(state[i]),
      .init_done(init_done),
      .bist_mode(bist_mode),
      .ready(ready[i]),
      .ready_buffer(ready_buffer[i]),
      .pass_done(pass_done),
      .pass_start(pass_start[i]),
      .read_valid(copy_read_valid[i]),
      .read_buffer(copy_read_buffer[i]),
      .read_addr(copy_read_addr[i]),
      .length_valid(copy_length_valid[i]),
      .length(copy_length[i])
    );

    assign pass_slot[i] = state[i][6:4];
  end

  // single-copy consumers take voted values
  vote3 #(
    .WIDTH(10)
  ) u_read_vote (
    .a({copy_read_valid[0], copy_read_buffer[0], copy_read_addr[0]}),
    .b({copy_read_valid[1], copy_read_buffer[1], copy_read_addr[1]}),
    .c({copy_read_valid[2], copy_read_buffer[2], copy_read_addr[2]}),
    .y({read_valid, read_buffer, read_addr})
  );

  vote3 #(
    .WIDTH(2)
  ) u_block_vote (
    .a(state[0][1:0]),
    .b(state[1][1:0]),
    .c(state[2][1:0]),
    .y({block_buffer, block_active})
  );

  vote3 #(
    .WIDTH(11)
  ) u_length_vote (
    .a({copy_length_valid[0], copy_length[0]}),
    .b({copy_length_valid[1], copy_length[1]}),
    .c({copy_length_valid[2], copy_length[2]}),
    .y({pass_length_valid, length_voted})
  );

  assign pass_length = {6'd0, length_voted};

endmodule
