`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD = 50.0;
  localparam real DRIVE_TIME = 5.0;
  localparam real STROBE_TIME = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int MESSAGE_LIMIT = 8;

  // pins, with samp_clk and spi_sck idle because test_mode puts core_clk on their trees
  logic        core_clk = 1'b0;
  logic        samp_clk = 1'b0;
  logic [11:0] samp_data = 12'h000;
  logic        spi_sck = 1'b0;
  // spi_cs_n high clears the SPI frame flops asynchronously whatever test_mode is, so it is held low
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  wire         err_corr;
  wire         err_uncorr;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // chain lengths from the stitch step's chain file
  int length [CHAINS];

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    string input_pin;
    string output_pin;
    int flops;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s flops %d", chain, input_pin, output_pin, flops) == 4) begin
        if (chain < 0 || chain >= CHAINS || length[chain] >= 0) begin
          $fatal(1, "chain file line \"%s\" names an unknown or repeated chain", line);
        end
        if (input_pin != $sformatf("scan_in[%0d]", chain) || output_pin != $sformatf("scan_out[%0d]", chain)) begin
          $fatal(1, "chain %0d runs from %s to %s", chain, input_pin, output_pin);
        end
        length[chain] = flops;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] <= 0) begin
        $fatal(1, "chain file %s gives no length for chain %0d", path, k);
      end
    end
  endtask

  // stream into each chain: a flush of zeros, a walking one, zeros, then 0011 repeated
  function automatic logic stream_bit(input int k, input int position);
    int flush;
    flush = length[k];
    if (position < flush) begin
      return 1'b0;
    end
    if (position == flush) begin
      return 1'b1;
    end
    if (position <= 2 * flush) begin
      return 1'b0;
    end
    if (position <= 3 * flush + 4) begin
      return position[1];
    end
    return 1'b0;
  endfunction

  function automatic int stream_length(input int k);
    return 3 * length[k] + 5;
  endfunction

  // results
  int passed = 0;
  int failed [CHAINS];
  int first_one [CHAINS];

  initial begin
    string path;
    int cycles;
    logic out_bit;
    logic expected;
    int total;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file: give +chains=FILE");
    end
    read_chains(path);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops", k, length[k]);
      failed[k] = 0;
      first_one[k] = -1;
      if (length[k] + stream_length(k) > cycles) begin
        cycles = length[k] + stream_length(k);
      end
    end

    // reset through the bypassed synchronizers, then shift only
    #(SHIFT_PERIOD / 2.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
    end
    rst_n = 1'b1;
    $display("setup test_mode %b scan_en %b bist_en %b spi_cs_n %b rst_n %b samp_clk %b spi_sck %b",
             test_mode, scan_en, bist_en, spi_cs_n, rst_n, samp_clk, spi_sck);
    $display("FIGURE shift_period_ns %0.1f", SHIFT_PERIOD);

    // each period starts at a falling edge: scan_in changes, scan_out is strobed, then the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_TIME);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (cycle < stream_length(k)) ? stream_bit(k, cycle) : 1'b0;
      end
      #(STROBE_TIME - DRIVE_TIME);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle - length[k] < stream_length(k)) begin
          out_bit = scan_out[k];
          expected = stream_bit(k, cycle - length[k]);
          if (out_bit === 1'b1 && first_one[k] < 0) begin
            first_one[k] = cycle;
          end
          if (out_bit === expected) begin
            passed++;
          end else begin
            failed[k]++;
            if (failed[k] <= MESSAGE_LIMIT) begin
              $error("chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the stream)", k, cycle,
                     out_bit, expected, cycle - length[k]);
            end
          end
        end
      end
      #(SHIFT_PERIOD / 2.0 - STROBE_TIME);
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
    end

    // the walking one enters at bit length[k], so it leaves after exactly length[k] more shifts
    for (int k = 0; k < CHAINS; k++) begin
      if (first_one[k] >= 0) begin
        $display("chain %0d: %0d flops, walking one out after %0d shifts, %0d mismatches", k, length[k],
                 first_one[k] - length[k], failed[k]);
      end else begin
        $display("chain %0d: %0d flops, walking one never came out, %0d mismatches", k, length[k], failed[k]);
      end
    end
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total += failed[k];
    end
    $display("%0d passed, %0d failed", passed, total);
    if (total != 0) begin
      $fatal(1, "scan_shift failed");
    end
    $finish;
  end

endmodule
