// -----------------------------------------------------------------------------
// prx_sync_checks_tb.sv  Timing-check violations on chosen flops
// -----------------------------------------------------------------------------

module prx_sync_checks_tb;

  logic clk         = 1'b0;
  logic d_first     = 1'b0;
  logic d_other     = 1'b0;
  logic rst_first_n = 1'b0;
  logic rst_n       = 1'b0;
  bit   other_fails;

  prx_top dut (
    .clk         (clk),
    .d_first     (d_first),
    .d_other     (d_other),
    .rst_first_n (rst_first_n),
    .rst_n       (rst_n)
  );

  // Rising edges at 5, 15, 25 ns and so on
  always #5ns clk = !clk;

  task automatic at(real ns);
    #((ns - $realtime / 1ns) * 1ns);
    $display("event %.3f ns: step", ns);
  endtask

  initial begin
    other_fails = $test$plusargs("other_fails");

    // Every first stage sees a recovery and a setup violation, and then
    // edges at the same time as its clock
    at(20.0);
    rst_n = 1'b1;
    at(24.71);
    rst_first_n = 1'b1;
    at(44.71);
    d_first = 1'b1;
    at(55.0);
    d_first = 1'b0;
    at(65.0);
    d_first = 1'b1;

    // The flop outside the synchronizers changes in mid-cycle, or inside
    // the setup window of the edge at 85 ns
    at(other_fails ? 84.71 : 80.0);
    d_other = 1'b1;

    at(120.0);
    $display("BENCH DONE");
    $finish;
  end

endmodule
