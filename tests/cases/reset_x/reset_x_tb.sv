`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.519;
  localparam real SAMP_PERIOD = 48.876;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_SETUP = 22.5;
  localparam real SPI_GAP = 500.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam real BIST_WATCH = 40000.0;
  localparam int MESSAGE_LIMIT = 20;

  // pins, every input at a defined level
  logic        core_clk = 1'b0;
  logic        samp_clk = 1'b0;
  logic [11:0] samp_data = 12'h000;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  wire         err_corr;
  wire         err_uncorr;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  blanes_corr dut (
    .core_clk(core_clk),
    .samp_clk(samp_clk),
    .samp_data(samp_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .err_corr(err_corr),
    .err_uncorr(err_uncorr),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #(SAMP_PERIOD / 2.0);
    samp_clk = ~samp_clk;
  end

  // samples change away from the sample clock edge
  always @(posedge samp_clk) begin
    #10.0;
    samp_data <= samp_data + 12'h249;
  end

  // results
  int    passed = 0;
  int    failed = 0;
  string phase;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failed++;
      if (failed <= MESSAGE_LIMIT) begin
        $error("%0.3f ns, %s: %s is %b after reset", $realtime, phase, name, value);
      end
    end else begin
      passed++;
    end
  endtask

  task automatic expect_released(input string name, input logic value);
    if (value !== 1'bz) begin
      failed++;
      if (failed <= MESSAGE_LIMIT) begin
        $error("%0.3f ns, %s: %s is %b with spi_cs_n high", $realtime, phase, name, value);
      end
    end else begin
      passed++;
    end
  endtask

  // level pins watched on every falling core clock edge
  bit watching = 1'b0;
  bit miso_released = 1'b1;

  always @(negedge core_clk) begin
    if (watching) begin
      expect_known("irq", irq);
      expect_known("err_corr", err_corr);
      expect_known("err_uncorr", err_uncorr);
      expect_known("bist_done", bist_done);
      expect_known("bist_fail", bist_fail);
      for (int k = 0; k < 4; k++) begin
        expect_known($sformatf("scan_out[%0d]", k), scan_out[k]);
      end
      if (miso_released) begin
        expect_released("spi_miso", spi_miso);
      end
    end
  end

  // spi frame, mode 0, miso checked where the host samples it
  real cs_rise_time = -1.0e9;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address);
    logic [71:0] word;
    real start;
    real rise;
    word = {command, address, 48'h0};
    if ($realtime < cs_rise_time + SPI_GAP) begin
      #(cs_rise_time + SPI_GAP - $realtime);
    end
    miso_released = 1'b0;
    start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = word[71];
    for (int k = 0; k < 72; k++) begin
      rise = start + SPI_LEAD + 2.0 * SPI_HALF * real'(k);
      #(rise - SPI_SETUP - $realtime);
      expect_known($sformatf("spi_miso bit %0d", 71 - k), spi_miso);
      #(rise - $realtime);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      spi_mosi = (k < 71) ? word[70 - k] : 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    #2.0;
    miso_released = 1'b1;
  endtask

  // reset with clocks running, then watch the pins through spi traffic
  task automatic reset_and_watch(input string name, input bit bist);
    phase = name;
    watching = 1'b0;
    bist_en = bist;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    spi_frame(8'h00, 16'h0000);
    spi_frame(8'h01, 16'h0000);
    spi_frame(8'h01, 16'h0002);
    spi_frame(8'h01, 16'h0003);
    spi_frame(8'h01, 16'h000C);
    spi_frame(8'h00, 16'h0000);
    if (bist) begin
      #(BIST_WATCH);
      spi_frame(8'h01, 16'h000C);
      spi_frame(8'h00, 16'h0000);
    end
    repeat (100) @(posedge core_clk);
    watching = 1'b0;
    $display("%s: pins watched to %0.1f us", name, $realtime / 1000.0);
  endtask

  // rst_n falls after time zero, because a reset that is low from the start gives the RTL's
  // edge-triggered registers no edge
  initial begin
    #(CORE_PERIOD);
    reset_and_watch("func", 1'b0);
    reset_and_watch("bist", 1'b1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset_x failed");
    end
    $finish;
  end

endmodule
