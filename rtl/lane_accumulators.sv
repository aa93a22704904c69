module lane_accumulators
  import blanes_pkg::*;
  import lane_pkg::*;
(
  input  logic          clk,
  input  accumulators_t voted,
  output accumulators_t q,
  input  mixer_t        mixer,
  input  logic          enable,
  input  logic [2:0]    load,
  input  logic [39:0]   load_value,
  input  logic          clear,
  input  logic [7:0]    epoch_count,
  input  logic [2:0]    slot,
  output logic          dump_hit
);

  logic [2:0][19:0] sum_i;
  logic [2:0][19:0] sum_q;
  logic [7:0]       dump_epoch;
  accumulators_t    next;

  // a chip of 1 negates: invert and carry in
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sum_i[k] = voted.i[k] + 20'(signed'(mixer.i ^ {6{mixer.chips[k]}})) + 20'(mixer.chips[k]);
      sum_q[k] = voted.q[k] + 20'(signed'(mixer.q ^ {6{mixer.chips[k]}})) + 20'(mixer.chips[k]);
    end
  end

  // the epoch count moved on two cycles before this sample's sum
  assign dump_epoch = epoch_count - 8'd1;
  assign dump_hit = enable && mixer.epoch_hit;

  always_comb begin
    next = voted;

    for (int k = 0; k < 3; k++) begin
      if (load[k]) begin
        next.i[k] = load_value[19:0];
        next.q[k] = load_value[39:20];
      end
    end

    if (clear) begin
      next.i = '0;
      next.q = '0;
    end

    if (enable) begin
      if (mixer.epoch_hit) begin
        next.i = '0;
        next.q = '0;
        next.hold_i = sum_i;
        next.hold_q = sum_q;
        next.hold_epoch = dump_epoch;
        next.hold_base = 6'(dump_epoch[0] * DUMP_BANK_STRIDE) + 6'(slot * 3);
      end else begin
        next.i = sum_i;
        next.q = sum_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
