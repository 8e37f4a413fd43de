// -----------------------------------------------------------------------------
// prx_refs.sv  Reference taps and NCO values from the broadcast
// -----------------------------------------------------------------------------

module prx_refs
  import prx_part_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  input  logic                                    bc_valid,
  input  logic [BC_ADDR_WIDTH-1:0]                bc_addr,
  input  logic [BC_WIDTH-1:0]                     bc_data,

  input  logic [TAP_BITS-1:0]                     mac_tap,
  output logic signed [TAP_WIDTH-1:0]             tap_prev,
  output logic signed [TAP_WIDTH-1:0]             tap_cur,
  output logic [NCO_VALUES-1:0][NCO_WIDTH-1:0]    nco_values
);

  logic [TAPS-1:0][TAP_WIDTH-1:0] cur_taps;
  logic [TAPS-1:0][TAP_WIDTH-1:0] prev_taps;
  logic [TAP_BITS-1:0]            cur_select_q1;
  logic [TAP_BITS-1:0]            cur_select_q2;

  // ---------------------------------------------------------------------------
  // Tap banks, this sample and the previous one
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic                 tap_clk;
    logic [TAP_WIDTH-1:0] cur_q;
    logic [TAP_WIDTH-1:0] prev_q;

    prx_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (bc_valid && bc_addr == BC_ADDR_WIDTH'(t)),
      .test_enable (test_mode),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_q  <= '0;
        prev_q <= '0;
      end else begin
        cur_q  <= bc_data;
        prev_q <= cur_q;
      end
    end

    assign cur_taps[t]  = cur_q;
    assign prev_taps[t] = prev_q;
  end

  // ---------------------------------------------------------------------------
  // NCO values
  // ---------------------------------------------------------------------------

  // The demodulator reads these directly. Value j of a sample is read at
  // edges 28+j to 276+j and replaced at edge 278+j, so no copy is kept.
  for (genvar j = 0; j < NCO_VALUES; j++) begin : g_nco
    logic                 nco_clk;
    logic [NCO_WIDTH-1:0] nco_q;

    prx_clock_gate u_nco_gate (
      .clk         (clk),
      .enable      (bc_valid && bc_addr == BC_ADDR_WIDTH'(TAPS + j)),
      .test_enable (test_mode),
      .gated_clk   (nco_clk)
    );

    always_ff @(posedge nco_clk or negedge rst_n) begin
      if (!rst_n)
        nco_q <= '0;
      else
        nco_q <= bc_data[NCO_WIDTH-1:0];
    end

    assign nco_values[j] = nco_q;
  end

  // ---------------------------------------------------------------------------
  // Tap select for both lanes
  // ---------------------------------------------------------------------------

  // The previous tap feeds the update at the lane's stage 0, and this
  // sample's tap meets the weight read two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_prev      <= '0;
      cur_select_q1 <= '0;
      cur_select_q2 <= '0;
      tap_cur       <= '0;
    end else begin
      tap_prev      <= prev_taps[mac_tap];
      cur_select_q1 <= mac_tap;
      cur_select_q2 <= cur_select_q1;
      tap_cur       <= cur_taps[cur_select_q2];
    end
  end

endmodule
