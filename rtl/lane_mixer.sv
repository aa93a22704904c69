module lane_mixer
  import lane_pkg::*;
(
  input  logic       clk,
  input  mixer_t     voted,
  output mixer_t     q,
  input  sample_t    sample,
  input  logic [2:0] index,
  input  logic [2:0] chips,
  input  logic       epoch_hit,
  input  logic       enable
);

  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [5:0] sample_i;
  logic signed [5:0] sample_q;
  logic signed [5:0] mixed_i;
  logic signed [5:0] mixed_q;
  mixer_t            next;

  always_comb begin
    case (index)
      3'd0: begin
        cosine = 3'sd2;
        sine = 3'sd1;
      end
      3'd1: begin
        cosine = 3'sd1;
        sine = 3'sd2;
      end
      3'd2: begin
        cosine = -3'sd1;
        sine = 3'sd2;
      end
      3'd3: begin
        cosine = -3'sd2;
        sine = 3'sd1;
      end
      3'd4: begin
        cosine = -3'sd2;
        sine = -3'sd1;
      end
      3'd5: begin
        cosine = -3'sd1;
        sine = -3'sd2;
      end
      3'd6: begin
        cosine = 3'sd1;
        sine = -3'sd2;
      end
      default: begin
        cosine = 3'sd2;
        sine = -3'sd1;
      end
    endcase
  end

  assign sample_i = 6'(signed'(sample.i));
  assign sample_q = 6'(signed'(sample.q));
  assign mixed_i = sample_i * 6'(cosine) + sample_q * 6'(sine);
  assign mixed_q = sample_q * 6'(cosine) - sample_i * 6'(sine);

  always_comb begin
    next = voted;
    if (enable) begin
      next.i = mixed_i;
      next.q = mixed_q;
      next.chips = chips;
      next.epoch_hit = epoch_hit;
    end
  end

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
