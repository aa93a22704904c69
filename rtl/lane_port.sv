module lane_port
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  port_t       voted,
  output port_t       q,
  input  logic        ready,

  // lane side
  input  logic        lane_request,
  input  logic        lane_priority,
  input  logic        lane_write,
  input  logic [5:0]  lane_addr,
  input  logic        flip_data,
  input  logic        flip_addr,
  input  logic [5:0]  flip_bit_a,
  input  logic [5:0]  flip_bit_b,
  input  logic        flip_two,
  output logic        lane_grant,

  // host
  input  logic        spi_open,
  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [5:0]  spi_addr,

  // scrubber
  input  logic        scrub_open,
  input  logic        scrub_request,
  input  logic        scrub_lock,
  input  logic        scrub_write,
  input  logic [5:0]  scrub_addr
);

  logic        held;
  logic        spi_grant;
  logic        scrub_grant;
  port_t       next;

  // a scrubber holding the port keeps it until it drops the lock
  assign held = voted.held && scrub_lock;
  assign lane_grant = lane_request && (lane_priority || !held);
  assign spi_grant = ready && spi_open && spi_request && !voted.pins.spi_grant && !lane_request && !held;
  assign scrub_grant = ready && scrub_request && !voted.pins.scrub_grant && !lane_grant && !spi_grant && (held || scrub_open);

  always_comb begin
    next = voted;
    next.pins.men = 1'b0;
    next.pins.wen = 1'b0;
    next.pins.ren = 1'b0;
    next.pins.flip_a = 1'b0;
    next.pins.flip_b = 1'b0;
    next.pins.flip_addr = 1'b0;
    next.pins.spi_grant = spi_grant;
    next.pins.scrub_grant = scrub_grant;
    next.held = scrub_lock && (voted.held || scrub_grant);

    if (lane_grant) begin
      next.pins.men = 1'b1;
      next.pins.wen = lane_write;
      next.pins.ren = !lane_write;
      next.pins.addr = lane_addr;
      next.pins.flip_a = flip_data;
      next.pins.flip_b = flip_data && flip_two;
      next.pins.flip_addr = flip_addr;
      next.pins.bit_a = flip_bit_a;
      next.pins.bit_b = flip_bit_b;
    end else if (spi_grant) begin
      next.pins.men = 1'b1;
      next.pins.wen = spi_write;
      next.pins.ren = !spi_write;
      next.pins.addr = spi_addr;
    end else if (scrub_grant) begin
      next.pins.men = 1'b1;
      next.pins.wen = scrub_write;
      next.pins.ren = !scrub_write;
      next.pins.addr = scrub_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= next;
    end
  end

endmodule
