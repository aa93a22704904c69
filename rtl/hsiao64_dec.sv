module hsiao64_dec
  import blanes_pkg::*;
(
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic [6:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0]  recomputed;
  logic [56:0] flip;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 57; i++) begin
      if (codeword[i]) begin
        recomputed = recomputed ^ HSIAO64[i];
      end
    end
  end

  assign syndrome = recomputed ^ codeword[63:57];

  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = (syndrome == HSIAO64[i]);
    end
  end

  // every odd syndrome names one bit, since all 64 odd 7-bit columns are used
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != '0) && !(^syndrome);
  assign data = codeword[56:0] ^ flip;

endmodule
