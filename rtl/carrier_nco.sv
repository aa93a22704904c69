module carrier_nco
  import lane_pkg::*;
(
  input  logic        clk,
  input  carrier_t    voted,
  output carrier_t    q,
  input  logic        load_freq,
  input  logic        load_phase,
  input  logic [31:0] load_value,
  input  logic        clear,
  input  logic        step
);

  carrier_t next;

  always_comb begin
    next = voted;

    if (load_freq) begin
      next.freq = load_value;
    end

    if (load_phase) begin
      next.phase = load_value;
    end

    if (clear) begin
      next.phase = '0;
    end

    // the index of this sample goes down the pipeline with its chips
    if (step) begin
      next.phase = voted.phase + voted.freq;
      next.index = voted.phase[31:29];
    end
  end

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
