module sample_capture
  import blanes_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] samp_data,
  output logic [2:0]  fifo_write,
  output logic [29:0] fifo_write_data
);

  logic [11:0] even_q;
  logic [2:0]  odd;
  logic [2:0]  load_even;
  logic        load_even_voted;

  // pair select, one copy each with voted feedback
  for (genvar i = 0; i < 3; i++) begin : copy
    logic odd_voted;

    vote3 u_odd_vote (
      .a(odd[0]),
      .b(odd[1]),
      .c(odd[2]),
      .y(odd_voted)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd[i] <= 1'b0;
      end else begin
        odd[i] <= !odd_voted;
      end
    end

    assign load_even[i] = !odd_voted;
    assign fifo_write[i] = odd_voted;
  end

  // even sample held for its pair
  vote3 u_load_vote (
    .a(load_even[0]),
    .b(load_even[1]),
    .c(load_even[2]),
    .y(load_even_voted)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
    end else if (load_even_voted) begin
      even_q <= samp_data;
    end
  end

  // the odd sample goes from the pins through the encoder into the FIFO entry on its own edge, so a pair is
  // complete on the edge that takes its second sample even if samp_clk stops after it
  hsiao30_enc u_encoder (
    .data({samp_data, even_q}),
    .codeword(fifo_write_data)
  );

endmodule
