// -----------------------------------------------------------------------------
// prx_clock_mux.sv  Glitch-free mux of clk_a and clk_b
// -----------------------------------------------------------------------------

module prx_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic select_b,
  output logic clk_a_fall,
  output logic clk_b_fall,
  output logic enable_a,
  output logic enable_b,
  output logic core_stopped,
  output logic clk_out
);

  logic select_b_seen_a;
  logic select_b_seen_b;
  logic enable_b_seen;
  logic enable_a_seen;
  logic stopped_a;
  logic stopped_b;
  logic gated_a_n;
  logic gated_b_n;

  // ---------------------------------------------------------------------------
  // Falling-edge clocks
  // ---------------------------------------------------------------------------

  // The kit has no falling-edge flop, so each enable domain runs on an
  // instantiated inverter of its clock.
  sg13g2_inv_1 u_clk_a_invert (
    .A (clk_a),
    .Y (clk_a_fall)
  );

  sg13g2_inv_1 u_clk_b_invert (
    .A (clk_b),
    .Y (clk_b_fall)
  );

  // ---------------------------------------------------------------------------
  // Enable of clk_a
  // ---------------------------------------------------------------------------

  prx_sync u_select_sync_a (
    .clk   (clk_a_fall),
    .rst_n (rst_a_n),
    .d     (select_b),
    .q     (select_b_seen_a)
  );

  prx_sync u_enable_b_sync (
    .clk   (clk_a_fall),
    .rst_n (rst_a_n),
    .d     (enable_b),
    .q     (enable_b_seen)
  );

  // rst_a_n changes only just after a falling edge of clk_a, which is then
  // low for half a period, so its clear never cuts a phase of clk_a short
  always_ff @(posedge clk_a_fall or negedge rst_a_n) begin
    if (!rst_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= !select_b_seen_a && !enable_b_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Enable of clk_b
  // ---------------------------------------------------------------------------

  prx_sync u_select_sync_b (
    .clk   (clk_b_fall),
    .rst_n (rst_b_n),
    .d     (select_b),
    .q     (select_b_seen_b)
  );

  prx_sync u_enable_a_sync (
    .clk   (clk_b_fall),
    .rst_n (rst_b_n),
    .d     (enable_a),
    .q     (enable_a_seen)
  );

  always_ff @(posedge clk_b_fall or negedge rst_b_n) begin
    if (!rst_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= select_b_seen_b && !enable_a_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Core stopped by the reset
  // ---------------------------------------------------------------------------

  // Each flag rises a full period after its enable was cleared, so that the
  // last edge through the mux has crossed the core tree (about 5 ns) before
  // the core reset, asserted on the flags, reaches any flop. The flags need
  // no reset of their own, because the reset spans many edges of both
  // clocks.
  always_ff @(posedge clk_a_fall) begin
    stopped_a <= !rst_a_n;
  end

  always_ff @(posedge clk_b_fall) begin
    stopped_b <= !rst_b_n;
  end

  assign core_stopped = stopped_a && stopped_b;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // Each input reaches the output through two NAND2 stages of one size, so
  // the rise and fall differences of the pair cancel in the duty cycle.
  sg13g2_nand2_2 u_gate_a (
    .A (clk_a),
    .B (enable_a),
    .Y (gated_a_n)
  );

  sg13g2_nand2_2 u_gate_b (
    .A (clk_b),
    .B (enable_b),
    .Y (gated_b_n)
  );

  sg13g2_nand2_2 u_merge (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (clk_out)
  );

endmodule
