// ============================================================================
// tb_cov.sv
// Covariance unit testbench for one, three and four engines
// ============================================================================

module tb;

  logic clk;
  logic done   [3];
  int   passed [3];
  int   failed [3];

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  cov_env #(.NUM_ENGINES(1)) u_env_one   (.clk(clk), .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  cov_env #(.NUM_ENGINES(3)) u_env_three (.clk(clk), .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  cov_env #(.NUM_ENGINES(4)) u_env_four  (.clk(clk), .done(done[2]), .passed(passed[2]), .failed(failed[2]));

  int total_passed;
  int total_failed;

  initial begin
    wait (done[0] && done[1] && done[2]);
    total_passed = passed[0] + passed[1] + passed[2];
    total_failed = failed[0] + failed[1] + failed[2];
    if (total_passed + total_failed == 0) begin
      total_failed = 1;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) begin
      $fatal(1, "covariance unit tests failed");
    end
    $finish(0);
  end

  initial begin
    repeat (5000000) @(posedge clk);
    $display("time-out");
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
