module lane_sample
  import lane_pkg::*;
(
  input  logic        clk,
  input  sample_t     voted,
  output sample_t     q,
  input  logic [29:0] codeword,
  input  logic        system,
  input  logic        odd,
  input  logic        enable,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [23:0] data;
  logic [11:0] half;
  sample_t     next;

  hsiao30_dec decoder (
    .codeword(codeword),
    .data(data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // even sample in the low half, then the odd one
  assign half = odd ? data[23:12] : data[11:0];

  always_comb begin
    next = voted;
    if (enable) begin
      next.i = system ? half[8:6] : half[2:0];
      next.q = system ? half[11:9] : half[5:3];
    end
  end

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
