module l5_code_gen (
  input  logic [12:0] xa,
  input  logic [12:0] xb,
  input  logic [12:0] init,
  input  logic        wrap,
  input  logic        short_cycle,
  output logic [12:0] xa_next,
  output logic [12:0] xb_next,
  output logic        chip,
  output logic        chip_next
);

  logic [12:0] xa_shift;
  logic [12:0] xb_shift;

  assign xa_shift = {xa[11:0], xa[8] ^ xa[9] ^ xa[11] ^ xa[12]};
  assign xb_shift = {xb[11:0], xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12]};

  // xa restarts at chip 8190 and at chip 0
  assign xa_next = (wrap || short_cycle) ? '1 : xa_shift;
  assign xb_next = wrap ? init : xb_shift;

  assign chip = xa[12] ^ xb[12];
  assign chip_next = xa_next[12] ^ xb_next[12];

endmodule
