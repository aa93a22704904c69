module sample_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  // block writer
  input  logic             write_valid,
  input  logic             write_buffer,
  input  logic [7:0]       write_addr,
  input  logic [29:0]      write_data,

  // block sequencer
  input  logic             read_valid,
  input  logic             read_buffer,
  input  logic [7:0]       read_addr,

  // capture registers and the read in them
  output logic [1:0][31:0] capture,
  output logic             fresh,
  output logic             fresh_buffer,

  // memory BIST, both macros
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din
);

  logic [1:0]       men_q;
  logic [1:0]       wen_q;
  logic [1:0]       ren_q;
  logic [1:0][7:0]  addr_q;
  logic [31:0]      din_q;
  logic [1:0]       read_macro;
  logic [1:0]       read_capture;

  // macro inputs straight from registers
  // the writer never addresses the buffer being read, so a write and a read never meet on one macro
  for (genvar b = 0; b < 2; b++) begin : port
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && (write_buffer == 1'(b)) && !bist_mode;
    assign read_hit = read_valid && (read_buffer == 1'(b)) && !bist_mode;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[b] <= 1'b0;
        wen_q[b] <= 1'b0;
        ren_q[b] <= 1'b0;
        addr_q[b] <= '0;
      end else begin
        men_q[b] <= write_hit || read_hit;
        wen_q[b] <= write_hit;
        ren_q[b] <= read_hit && !write_hit;
        addr_q[b] <= write_hit ? write_addr : read_addr;
      end
    end

    halves_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_hit && read_hit));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else if (write_valid) begin
      din_q <= {2'b00, write_data};
    end
  end

  sram_256x32 sample_ram0 (
    .clk(clk),
    .men(men_q[0]),
    .wen(wen_q[0]),
    .ren(ren_q[0]),
    .addr(addr_q[0]),
    .din(din_q),
    .dout(capture[0]),
    .bist_en(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  sram_256x32 sample_ram1 (
    .clk(clk),
    .men(men_q[1]),
    .wen(wen_q[1]),
    .ren(ren_q[1]),
    .addr(addr_q[1]),
    .din(din_q),
    .dout(capture[1]),
    .bist_en(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // track each read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= '0;
      read_capture <= '0;
    end else begin
      read_macro <= ren_q;
      read_capture <= read_macro;
    end
  end

  assign fresh = |read_capture;
  assign fresh_buffer = read_capture[1];

  // a capture register is taken only three cycles after the lanes asked for that buffer, so a read of the
  // other macro leaves the samples alone
  capture_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fresh |-> $past(read_valid, 3) && $past(read_buffer, 3) == fresh_buffer);

endmodule
