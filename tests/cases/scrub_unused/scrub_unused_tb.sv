`timescale 1ns/1ps

module scrub_unused_tb;

  int passed [2];
  int failed [2];
  bit done [2];

  scrub_unused_bench #(
    .LANES(3)
  ) three (
    .passed(passed[0]),
    .failed(failed[0]),
    .done(done[0])
  );

  scrub_unused_bench #(
    .LANES(4)
  ) four (
    .passed(passed[1]),
    .failed(failed[1]),
    .done(done[1])
  );

  initial begin
    wait (done[0] && done[1]);
    $display("%0d passed, %0d failed", passed[0] + passed[1], failed[0] + failed[1]);
    if (failed[0] + failed[1] != 0) begin
      $fatal(1, "scrub_unused failed");
    end
    $finish;
  end

endmodule
