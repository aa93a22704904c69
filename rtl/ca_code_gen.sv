module ca_code_gen (
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  input  logic [9:0] init,
  input  logic       wrap,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next,
  output logic       chip,
  output logic       chip_next
);

  logic [9:0] g1_shift;
  logic [9:0] g2_shift;

  assign g1_shift = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_shift = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

  // chip 0 starts again from the initial registers
  assign g1_next = wrap ? '1 : g1_shift;
  assign g2_next = wrap ? init : g2_shift;

  assign chip = g1[9] ^ g2[9];
  assign chip_next = g1_next[9] ^ g2_next[9];

endmodule
