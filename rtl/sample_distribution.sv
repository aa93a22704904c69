module sample_distribution #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0][31:0]             capture,
  input  logic                         fresh,
  input  logic                         fresh_buffer,
  output logic [LANES-1:0][2:0][29:0]  sample_word
);

  logic [29:0]             root_q;
  logic [LANES-1:0][29:0]  lane_q;

  // the root loads once per read, so every word is held for two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_q <= '0;
    end else if (fresh) begin
      root_q <= capture[fresh_buffer][29:0];
    end
  end

  // one stage per lane, then one per copy, all at equal depth
  for (genvar l = 0; l < LANES; l++) begin : lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q[l] <= '0;
      end else begin
        lane_q[l] <= root_q;
      end
    end

    for (genvar c = 0; c < 3; c++) begin : copy
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sample_word[l][c] <= '0;
        end else begin
          sample_word[l][c] <= lane_q[l];
        end
      end
    end
  end

endmodule
