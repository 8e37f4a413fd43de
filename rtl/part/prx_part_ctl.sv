// -----------------------------------------------------------------------------
// prx_part_ctl.sv  Period, lane and demodulator sequencing
// -----------------------------------------------------------------------------

module prx_part_ctl
  import prx_part_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ctl_sample,
  input  logic                  ctl_flush,
  input  logic                  ctl_sym_first,
  input  logic                  ctl_frame_first,
  input  logic                  ctl_adapt,
  input  logic [MU_WIDTH-1:0]   ctl_mu,
  input  logic                  ctl_edge,

  output logic                  capture_load,
  output logic                  diff_load,
  output logic                  psum_load,
  output logic [MU_WIDTH-1:0]   mu,
  output logic                  add_edge_word,

  output logic                  mac_valid,
  output logic [INDEX_BITS-1:0] mac_index,
  output logic                  mac_frame_first,
  output logic                  mac_adapt,

  output logic                  slot_valid,
  output logic [INDEX_BITS-1:0] slot_index,
  output logic                  slot_restart,
  output logic                  slot_dump,
  output logic                  slot_clear
);

  logic                   sample_q;
  logic                   flush_q;
  logic                   sym_first_q;
  logic                   frame_first_q;
  logic                   adapt_q;
  logic [MU_WIDTH-1:0]    mu_q;
  logic                   edge_q;
  logic                   diff_load_q;
  logic                   psum_load_q;
  logic                   period_busy_q;
  logic [PERIOD_BITS-1:0] period_cycle_q;
  logic                   lane_start;
  logic                   demod_start;

  // ---------------------------------------------------------------------------
  // Period flags, edge -1
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q      <= 1'b0;
      flush_q       <= 1'b0;
      sym_first_q   <= 1'b0;
      frame_first_q <= 1'b0;
      adapt_q       <= 1'b0;
    end else begin
      sample_q <= ctl_sample;
      if (ctl_sample) begin
        flush_q       <= ctl_flush;
        sym_first_q   <= ctl_sym_first;
        frame_first_q <= ctl_frame_first;
        adapt_q       <= ctl_adapt;
      end
    end
  end

  // Static in a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_q   <= '0;
      edge_q <= 1'b0;
    end else begin
      mu_q   <= ctl_mu;
      edge_q <= ctl_edge;
    end
  end

  assign mu            = mu_q;
  assign add_edge_word = edge_q;

  // ---------------------------------------------------------------------------
  // Capture, difference and sum strobes
  // ---------------------------------------------------------------------------

  assign capture_load = sample_q & ~flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_load_q <= 1'b0;
      psum_load_q <= 1'b0;
    end else begin
      diff_load_q <= capture_load;
      psum_load_q <= diff_load_q;
    end
  end

  assign diff_load = diff_load_q;
  assign psum_load = psum_load_q;

  // ---------------------------------------------------------------------------
  // Period cycle counter
  // ---------------------------------------------------------------------------

  // Counts from 0 at edge 0 and stops once the demodulator has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_busy_q  <= 1'b0;
      period_cycle_q <= '0;
    end else if (sample_q) begin
      period_busy_q  <= 1'b1;
      period_cycle_q <= '0;
    end else if (period_busy_q) begin
      period_cycle_q <= period_cycle_q + 1'b1;
      if (period_cycle_q == PERIOD_BITS'(DEMOD_START - 1))
        period_busy_q <= 1'b0;
    end
  end

  // The issue stage is loaded one edge ahead of the lane start, so that the
  // taps and the weight address are registered at the lane start itself
  assign lane_start  = period_busy_q & ~flush_q & (period_cycle_q == PERIOD_BITS'(LANE_START - 2));
  assign demod_start = period_busy_q & (period_cycle_q == PERIOD_BITS'(DEMOD_START - 1));

  // ---------------------------------------------------------------------------
  // Lane issue, one tap per cycle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid       <= 1'b0;
      mac_index       <= '0;
      mac_frame_first <= 1'b0;
      mac_adapt       <= 1'b0;
    end else if (lane_start) begin
      mac_valid       <= 1'b1;
      mac_index       <= '0;
      mac_frame_first <= frame_first_q;
      mac_adapt       <= adapt_q;
    end else if (mac_valid) begin
      mac_index <= mac_index + 1'b1;
      if (&mac_index)
        mac_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Demodulator slots, one accumulator per cycle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      slot_index   <= '0;
      slot_restart <= 1'b0;
      slot_dump    <= 1'b0;
      slot_clear   <= 1'b0;
    end else if (demod_start) begin
      slot_valid   <= 1'b1;
      slot_index   <= '0;
      slot_restart <= flush_q | sym_first_q;
      slot_dump    <= flush_q | (sym_first_q & ~frame_first_q);
      slot_clear   <= flush_q;
    end else if (slot_valid) begin
      slot_index <= slot_index + 1'b1;
      if (&slot_index)
        slot_valid <= 1'b0;
    end
  end

endmodule
