module mbist #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,

  // lane macros, both of every lane
  output logic [LANES-1:0]       lane_men,
  output logic                   lane_wen,
  output logic                   lane_ren,
  output logic [5:0]             lane_address,
  output logic [63:0]            lane_din,
  input  logic [LANES-1:0][63:0] state_rdata,
  input  logic [LANES-1:0][63:0] dump_rdata,

  // sample macros
  output logic                   sample_men,
  output logic                   sample_wen,
  output logic                   sample_ren,
  output logic [7:0]             sample_address,
  output logic [31:0]            sample_din,
  input  logic [1:0][31:0]       sample_rdata,

  // result
  output logic                   done,
  output logic                   done_pulse,
  output logic                   fail,
  output logic [2*LANES+1:0]     fail_mask
);

  // cycles from the cycle a read is on the BIST port to data at rdata
  localparam int READ_LATENCY = 2;

  localparam int MACROS = 2 * LANES + 2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] LAST_ADDRESS = 8'd255;
  localparam int DRAIN_CYCLES = READ_LATENCY + 2;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  function automatic logic element_reads(input logic [2:0] element);
    return element != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] element);
    return element != LAST_ELEMENT;
  endfunction

  function automatic logic element_read_value(input logic [2:0] element);
    return (element == 3'd2) || (element == 3'd4);
  endfunction

  function automatic logic element_write_value(input logic [2:0] element);
    return (element == 3'd1) || (element == 3'd3);
  endfunction

  function automatic logic element_down(input logic [2:0] element);
    return (element == 3'd3) || (element == 3'd4);
  endfunction

  logic                    started;
  logic                    running;
  logic [2:0]              element;
  logic [7:0]              address;
  logic                    write_phase;
  logic [2:0]              drain_count;
  logic                    do_read;
  logic                    do_write;
  logic                    last_address;
  logic [READ_LATENCY:0]   check_sample;
  logic [READ_LATENCY:0]   check_lane;
  logic [READ_LATENCY:0]   expect_value;
  logic [MACROS-1:0]       mismatch;
  logic                    lane_enable;
  logic                    data_value;

  assign do_read = element_reads(element) && !write_phase;
  assign do_write = !do_read;
  assign last_address = element_down(element) ? (address == 8'd0) : (address == LAST_ADDRESS);

  // march sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (start && !started) begin
        started <= 1'b1;
        running <= 1'b1;
      end

      if (running) begin
        if (do_read && element_writes(element)) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          if (last_address) begin
            if (element == LAST_ELEMENT) begin
              running <= 1'b0;
              drain_count <= 3'(DRAIN_CYCLES);
            end else begin
              element <= element + 3'd1;
              address <= element_down(element + 3'd1) ? LAST_ADDRESS : 8'd0;
            end
          end else if (element_down(element)) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end

      if (started && !running && !done) begin
        if (drain_count == 3'd0) begin
          done <= 1'b1;
          done_pulse <= 1'b1;
        end else begin
          drain_count <= drain_count - 3'd1;
        end
      end
    end
  end

  // BIST ports, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      lane_wen <= 1'b0;
      lane_ren <= 1'b0;
      lane_address <= '0;
      data_value <= 1'b0;
      sample_men <= 1'b0;
      sample_wen <= 1'b0;
      sample_ren <= 1'b0;
      sample_address <= '0;
    end else begin
      lane_enable <= running && address[7:6] == 2'd0;
      lane_wen <= running && do_write;
      lane_ren <= running && do_read;
      lane_address <= address[5:0];
      data_value <= element_write_value(element);
      sample_men <= running;
      sample_wen <= running && do_write;
      sample_ren <= running && do_read;
      sample_address <= address;
    end
  end

  // solid backgrounds, so one register drives every data bit
  assign lane_men = {LANES{lane_enable}};
  assign lane_din = {64{data_value}};
  assign sample_din = {32{data_value}};

  // expected data, aligned with the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sample <= '0;
      check_lane <= '0;
      expect_value <= '0;
    end else begin
      check_sample <= {check_sample[READ_LATENCY-1:0], running && do_read};
      check_lane <= {check_lane[READ_LATENCY-1:0], running && do_read && address[7:6] == 2'd0};
      expect_value <= {expect_value[READ_LATENCY-1:0], element_read_value(element)};
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mismatch[m] = check_sample[READ_LATENCY] && (sample_rdata[m] != {32{expect_value[READ_LATENCY]}});
    end
    for (int l = 0; l < LANES; l++) begin
      mismatch[2 + 2 * l] = check_lane[READ_LATENCY] && (state_rdata[l] != {64{expect_value[READ_LATENCY]}});
      mismatch[3 + 2 * l] = check_lane[READ_LATENCY] && (dump_rdata[l] != {64{expect_value[READ_LATENCY]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  assign fail = |fail_mask;

endmodule
