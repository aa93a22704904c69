`timescale 1ns/1ps

module bist_stuck_macro #(
  parameter int STUCK_BIT = 37,
  parameter bit STUCK_VALUE = 1'b0
) (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] healthy_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_healthy (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(healthy_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // one data bit reads at a fixed level, whatever is written
  for (genvar i = 0; i < 64; i++) begin : data_bit
    if (i == STUCK_BIT) begin : stuck
      assign A_DOUT[i] = STUCK_VALUE;
    end else begin : healthy
      assign A_DOUT[i] = healthy_dout[i];
    end
  end

  initial begin
    bist_stuck_pkg::stuck_path = $sformatf("%m");
    bist_stuck_pkg::stuck_bit = STUCK_BIT;
  end

endmodule
