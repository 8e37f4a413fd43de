// -----------------------------------------------------------------------------
// prx_scan_tb.sv  Scan shift through every chain of one level
// -----------------------------------------------------------------------------

module prx_scan_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN    = 200;
  localparam int  WINDOW    = 64;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  int unsigned seed;
  int          length [CHAINS];
  int          cycles;
  bit          sent     [CHAINS][];
  logic        received [CHAINS][];
  int          failures = 0;

  prx_scan_dut level (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain analysis
  // ---------------------------------------------------------------------------

  // The shift runs MARGIN cycles past the longest reported chain, so that a
  // chain up to MARGIN - WINDOW flops longer is still measured. A length
  // holds when every bit from its first arrival on matches.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      bit match = 1'b1;
      for (int t = delay - 1; t < cycles && match; t++)
        match = (received[chain][t] === logic'(sent[chain][t - delay + 1]));
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // Delay whose copy of scan_in disagrees least over the last cycles
  function automatic string closest_copy(int chain);
    int best_delay  = 0;
    int best_misses = WINDOW + 1;
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      int misses = 0;
      for (int t = cycles - WINDOW; t < cycles; t++)
        if (received[chain][t] !== logic'(sent[chain][t - delay + 1]))
          misses++;
      if (misses < best_misses) begin
        best_misses = misses;
        best_delay  = delay;
      end
    end
    return $sformatf("closest copy %0d cycles late with %0d of %0d bits wrong", best_delay, best_misses, WINDOW);
  endfunction

  function automatic string output_summary(int chain);
    int ones  = 0;
    int zeros = 0;
    int other = 0;
    for (int t = cycles - WINDOW; t < cycles; t++) begin
      case (received[chain][t])
        1'b0:    zeros++;
        1'b1:    ones++;
        default: other++;
      endcase
    end
    if (other == WINDOW)
      return "X or Z at scan_out";
    if (zeros == WINDOW)
      return "stuck at 0";
    if (ones == WINDOW)
      return "stuck at 1";
    return $sformatf("%0d X or Z in the last %0d cycles, %s", other, WINDOW, closest_copy(chain));
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    int longest;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain]     = new[cycles];
      received[chain] = new[cycles];
      for (int t = 0; t < cycles; t++)
        sent[chain][t] = 1'($urandom());
    end

    // scan_in changes and scan_out is read while scan_clk is low
    #(PERIOD_NS / 2.0 * 1ns);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][t];
      #(PERIOD_NS / 2.0 * 1ns);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0 * 1ns);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][t] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = measured_length(chain);
      if (found == length[chain]) begin
        $display("chain %0d: %0d cycles, as reported", chain, found);
      end else if (found > 0) begin
        $display("chain %0d: %0d cycles, %0d reported", chain, found, length[chain]);
        failures++;
      end else begin
        $display("chain %0d: broken, %s", chain, output_summary(chain));
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL in %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
