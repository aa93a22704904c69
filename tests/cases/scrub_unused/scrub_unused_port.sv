module scrub_unused_port #(
  parameter bit LANE_FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] image [64],
  output logic [63:0] contents [64],

  // scrubber
  input  logic        scrub_request,
  input  logic        scrub_lock,
  input  logic        scrub_write,
  input  logic [5:0]  scrub_address,
  input  logic [63:0] scrub_data,
  input  logic        scrub_open,
  output logic        scrub_grant,
  output logic [63:0] read_data,

  // lane and host traffic
  input  logic        other_request,
  input  logic [5:0]  other_address,

  // macro pins, for the monitor
  output logic        pins_scrub,
  output logic        pins_write,
  output logic [5:0]  pins_address,
  output logic [63:0] pins_word,
  output int          overtaken,
  output int          waited
);

  logic        held;
  logic        holding;
  logic        other_grant;
  logic        grant;
  logic        men;
  logic        wen;
  logic [5:0]  address;
  logic [63:0] macro_out;

  // arbiter: a scrubber holding the port keeps it until it drops the lock
  assign holding = held && scrub_lock;
  assign other_grant = other_request && (LANE_FIRST || !holding);
  assign grant = scrub_request && !scrub_grant && !other_grant && (holding || scrub_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      scrub_grant <= 1'b0;
      men <= 1'b0;
      wen <= 1'b0;
      address <= '0;
    end else begin
      held <= scrub_lock && (held || grant);
      scrub_grant <= grant;
      men <= other_grant || grant;
      wen <= !other_grant && grant && scrub_write;
      address <= other_grant ? other_address : scrub_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overtaken <= 0;
      waited <= 0;
    end else begin
      overtaken <= overtaken + int'(other_grant && holding);
      waited <= waited + int'(other_request && !other_grant);
    end
  end

  // The other traffic only reads, so the contents change only by the scrubber. Its write word is taken in
  // the cycle of the registered grant, as the lane takes the scrubber's word.
  always_ff @(posedge clk) begin
    if (load) begin
      contents <= image;
    end else if (men && wen) begin
      contents[address] <= scrub_data;
    end
    if (men && !wen) begin
      macro_out <= contents[address];
    end
    read_data <= macro_out;
  end

  assign pins_scrub = scrub_grant;
  assign pins_write = wen;
  assign pins_address = address;
  assign pins_word = wen ? scrub_data : contents[address];

endmodule
