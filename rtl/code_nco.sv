module code_nco
  import blanes_pkg::*;
  import lane_pkg::*;
(
  input  logic        clk,
  input  code_t       voted,
  output code_t       q,
  input  logic        system,
  input  logic [12:0] code_init,
  input  logic        load_freq,
  input  logic        load_phase,
  input  logic        load_state,
  input  logic [47:0] load_value,
  input  logic        clear,
  input  logic        step
);

  logic        carry;
  logic [31:0] phase_sum;
  logic        wrap;
  logic        short_cycle;
  logic [13:0] chip_step;
  logic [9:0]  g1_next;
  logic [9:0]  g2_next;
  logic        ca_chip;
  logic        ca_chip_next;
  logic [12:0] xa_next;
  logic [12:0] xb_next;
  logic        l5_chip;
  logic        l5_chip_next;
  logic [12:0] reg_a_step;
  logic [12:0] reg_b_step;
  logic        prompt;
  logic        chip_next;
  logic        half;
  logic        early;
  logic        late;
  code_t       next;

  assign {carry, phase_sum} = {1'b0, voted.phase} + {1'b0, voted.freq};

  // chip count, computed beside the adder so the carry only selects
  assign wrap = system ? (voted.chip == 14'(L5_LENGTH - 1)) : (voted.chip == 14'(CA_LENGTH - 1));
  assign short_cycle = system && voted.chip == 14'(L5_XA_CYCLE - 1);
  assign chip_step = wrap ? '0 : voted.chip + 14'd1;

  ca_code_gen ca_generator (
    .g1(voted.reg_a[9:0]),
    .g2(voted.reg_b[9:0]),
    .init(code_init[9:0]),
    .wrap(wrap),
    .g1_next(g1_next),
    .g2_next(g2_next),
    .chip(ca_chip),
    .chip_next(ca_chip_next)
  );

  l5_code_gen l5_generator (
    .xa(voted.reg_a),
    .xb(voted.reg_b),
    .init(code_init),
    .wrap(wrap),
    .short_cycle(short_cycle),
    .xa_next(xa_next),
    .xb_next(xb_next),
    .chip(l5_chip),
    .chip_next(l5_chip_next)
  );

  assign reg_a_step = system ? xa_next : {3'b000, g1_next};
  assign reg_b_step = system ? xb_next : {3'b000, g2_next};
  assign prompt = system ? l5_chip : ca_chip;
  assign chip_next = system ? l5_chip_next : ca_chip_next;

  // early and late half a chip either side of prompt
  assign half = voted.phase[31];
  assign early = half ? chip_next : prompt;
  assign late = half ? prompt : voted.previous;

  always_comb begin
    next = voted;

    if (load_freq) begin
      next.freq = load_value[31:0];
    end

    if (load_phase) begin
      next.phase = load_value[31:0];
      next.epoch = load_value[47:32];
    end

    if (load_state) begin
      next.reg_a = load_value[12:0];
      next.reg_b = load_value[25:13];
      next.chip = load_value[39:26];
      next.previous = load_value[40];
    end

    if (clear) begin
      next.phase = '0;
      next.epoch = '0;
      next.reg_a = system ? 13'h1fff : 13'h03ff;
      next.reg_b = system ? code_init : {3'b000, code_init[9:0]};
      next.chip = '0;
      next.previous = 1'b0;
    end

    if (step) begin
      next.phase = phase_sum;
      next.chips = {late, prompt, early};
      next.epoch_hit = carry && wrap;
      if (carry) begin
        next.previous = prompt;
        next.reg_a = reg_a_step;
        next.reg_b = reg_b_step;
        next.chip = chip_step;
        if (wrap) begin
          next.epoch = voted.epoch + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
