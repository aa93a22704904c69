module hsiao30_dec
  import blanes_pkg::*;
(
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  recomputed;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        check_bit;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 24; i++) begin
      if (codeword[i]) begin
        recomputed = recomputed ^ HSIAO30[i];
      end
    end
  end

  assign syndrome = recomputed ^ codeword[29:24];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == HSIAO30[i]);
    end
  end

  assign check_bit = ($countones(syndrome) == 1);
  assign corrected = (|flip) || check_bit;
  assign uncorrectable = (syndrome != '0) && !corrected;
  assign data = codeword[23:0] ^ flip;

endmodule
