module hsiao64_enc
  import blanes_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        check = check ^ HSIAO64[i];
      end
    end
  end

  assign codeword = {check, data};

endmodule
