module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan test drives the reset straight from the pin; a mux cell keeps the bypass glitch-free
  sg13g2_mux2_2 u_bypass (
    .X(rst_n_out),
    .A0(stage2),
    .A1(rst_n),
    .S(test_mode)
  );

endmodule
