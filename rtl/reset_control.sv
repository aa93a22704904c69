module reset_control (
  input  logic       core_clk,
  input  logic       samp_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       sample_reset,
  output logic [2:0] core_rst_n,
  output logic       core_single_rst_n,
  output logic       samp_rst_n,
  output logic       sample_reset_active
);

  logic samp_request_n;
  logic samp_running;
  logic samp_released;

  // one synchronizer per copy, so a single upset resets one copy only
  for (genvar i = 0; i < 3; i++) begin : core_reset
    reset_sync u_sync (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .rst_n_out(core_rst_n[i])
    );
  end

  // Registers kept once take the vote of the three copies' resets, so an upset in one synchronizer
  // resets none of them.
  vote3 u_single_reset_vote (
    .a(core_rst_n[0]),
    .b(core_rst_n[1]),
    .c(core_rst_n[2]),
    .y(core_single_rst_n)
  );

  // sample domain reset from the pin or the control bit, the bit ignored in test mode
  assign samp_request_n = rst_n && (test_mode || !sample_reset);

  reset_sync u_samp_reset_sync (
    .clk(samp_clk),
    .rst_n(samp_request_n),
    .test_mode(test_mode),
    .rst_n_out(samp_rst_n)
  );

  // release seen back in the core
  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      samp_running <= 1'b0;
    end else begin
      samp_running <= 1'b1;
    end
  end

  sync_bit u_samp_release_sync (
    .clk(core_clk),
    .rst_n(core_single_rst_n),
    .d(samp_running),
    .q(samp_released)
  );

  assign sample_reset_active = sample_reset || !samp_released;

endmodule
