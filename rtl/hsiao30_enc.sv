module hsiao30_enc
  import blanes_pkg::*;
(
  input  logic [23:0] data,
  output logic [29:0] codeword
);

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 24; i++) begin
      if (data[i]) begin
        check = check ^ HSIAO30[i];
      end
    end
  end

  assign codeword = {check, data};

endmodule
