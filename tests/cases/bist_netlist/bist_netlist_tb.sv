`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CORE_PERIOD = 7.519;
  localparam real SAMP_PERIOD = 48.876;
  localparam real SPI_HALF = 25.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_SETUP = 22.5;
  localparam real SPI_GAP = 500.0;
  localparam int RESET_CYCLES = 20;
  localparam int BIST_LIMIT = 20000;
  localparam int LANES = 3;
  localparam logic [15:0] REG_BIST = 16'h000C;
  localparam int READY = 7;

  // pins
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
  logic        bist_en = 1'b1;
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

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0.1f ns: %s", $realtime, message);
    end
  endtask

  // spi frame, mode 0, miso sampled 22.5 ns before each rising edge
  real cs_rise_time = -1.0e9;

  task automatic spi_frame(input logic [71:0] mosi_word, output logic [71:0] miso_word);
    real start;
    real rise;
    if ($realtime < cs_rise_time + SPI_GAP) begin
      #(cs_rise_time + SPI_GAP - $realtime);
    end
    start = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[71];
    for (int k = 0; k < 72; k++) begin
      rise = start + SPI_LEAD + 2.0 * SPI_HALF * real'(k);
      #(rise - SPI_SETUP - $realtime);
      miso_word[71 - k] = spi_miso;
      #(rise - $realtime);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      spi_mosi = (k < 71) ? mosi_word[70 - k] : 1'b0;
    end
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
  endtask

  // a read shows in the response of the frame after it
  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    logic [71:0] response;
    for (int attempt = 0; attempt < 4; attempt++) begin
      spi_frame({8'h01, address, 48'h0}, response);
      spi_frame({8'h00, 16'h0000, 48'h0}, response);
      if (response[64 + READY] === 1'b1 && response[63:48] === address) begin
        data = response[47:0];
        return;
      end
    end
    check(1'b0, $sformatf("no ready response to a read of %04h (last %018h)", address, response));
    data = 'x;
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // BIST field bit of the macro that the stuck-bit model replaces, or -1
  function automatic int stuck_macro();
    string path;
    path = bist_stuck_pkg::stuck_path;
    if (path == "") begin
      return -1;
    end
    if (contains(path, "sample_ram0")) begin
      return 0;
    end
    if (contains(path, "sample_ram1")) begin
      return 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (contains(path, $sformatf("lane_slice[%0d]", lane))) begin
        return contains(path, "dump_ram") ? 3 + 2 * lane : 2 + 2 * lane;
      end
    end
    $fatal(1, "stuck-bit model at %s, which names no macro of the BIST field", path);
    return -1;
  endfunction

  // macros in the order of the BIST register's failing-macro field, from bit 2
  function automatic string macro_name(input int index);
    if (index < 2) begin
      return $sformatf("sample_ram[%0d] (u_sample_buffer.sample_ram%0d.u_macro)", index, index);
    end
    return $sformatf("lane %0d %s macro (lane_slice[%0d].u_lane.%s_ram.u_macro)", (index - 2) / 2,
                     index % 2 ? "dump" : "state", (index - 2) / 2, index % 2 ? "dump" : "state");
  endfunction

  initial begin
    int macro;
    int cycles;
    real release_time;
    logic [47:0] expected;
    logic [47:0] data;

    // bist_en is high through reset, so the march starts at the release
    #(CORE_PERIOD);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    release_time = $realtime;
    macro = stuck_macro();
    if (macro < 0) begin
      expected = 48'h1;
      $display("clean macros, expecting BIST register %012h", expected);
    end else begin
      expected = 48'h3 | (48'h1 << (2 + macro));
      $display("data bit %0d stuck in %s (BIST register bit %0d), expecting BIST register %012h",
               bist_stuck_pkg::stuck_bit, bist_stuck_pkg::stuck_path, 2 + macro, expected);
    end

    repeat (8) @(posedge core_clk);
    check(bist_done === 1'b0 && bist_fail === 1'b0,
          $sformatf("bist_done %b bist_fail %b at the start of the march", bist_done, bist_fail));

    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(bist_done === 1'b1, $sformatf("bist_done not high after %0d cycles", BIST_LIMIT));

    // the whole march, from the release of rst_n to bist_done at the pin
    cycles = int'(($realtime - release_time) / CORE_PERIOD);
    $display("bist_done %0d core cycles after the release of rst_n", cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    $display("FIGURE bist_time_us %0.2f", real'(cycles) * CORE_PERIOD / 1000.0);

    // the levels follow their register bits within two cycles
    repeat (4) @(posedge core_clk);
    check(bist_fail === expected[1], $sformatf("bist_fail %b, expected %b", bist_fail, expected[1]));

    spi_read(REG_BIST, data);
    check(data === expected, $sformatf("BIST register %012h, expected %012h", data, expected));
    $display("BIST register %012h", data);
    for (int index = 0; index < 2 * LANES + 2; index++) begin
      $display("macro %s: %s", macro_name(index), data[2 + index] === 1'b0 ? "pass" : "FAIL");
    end

    // both levels hold until rst_n
    repeat (200) @(posedge core_clk);
    check(bist_done === 1'b1 && bist_fail === expected[1],
          $sformatf("bist_done %b bist_fail %b 200 cycles after the read", bist_done, bist_fail));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bist_netlist failed");
    end
    $finish;
  end

endmodule
