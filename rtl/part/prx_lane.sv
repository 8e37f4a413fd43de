// -----------------------------------------------------------------------------
// prx_lane.sv  Delayed-LMS lane with its weight bank
// -----------------------------------------------------------------------------

module prx_lane
  import prx_part_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,

  input  logic                                     mac_valid,
  input  logic [INDEX_BITS-1:0]                    mac_index,
  input  logic                                     mac_frame_first,
  input  logic                                     mac_adapt,
  input  logic [MU_WIDTH-1:0]                      mu,

  input  logic [LANE_CHANNELS-1:0][DIFF_WIDTH-1:0] diffs,
  input  logic signed [TAP_WIDTH-1:0]              tap_prev,
  input  logic signed [TAP_WIDTH-1:0]              tap_cur,

  output logic signed [Y_WIDTH-1:0]                y
);

  localparam int UPDATE_SPLIT  = TAP_WIDTH / 2;
  localparam int UPDATE_WIDTH  = Y_WIDTH + UPDATE_SPLIT;
  localparam int WEIGHT_SPLIT  = WEIGHT_WIDTH / 2;
  localparam int PRODUCT_WIDTH = WEIGHT_SPLIT + TAP_WIDTH;
  localparam int Y_TOP         = WEIGHT_FRACTION + Y_WIDTH - 1;
  localparam int INIT_WIDTH    = SUM_WIDTH - WEIGHT_FRACTION;

  // Each y is registered four cycles after the next channel has loaded its
  // error, so y and 14 older entries hold every error still to be used, and
  // the oldest entry is always the error of the channel about to start
  localparam int ERROR_DEPTH   = LANE_CHANNELS - 2;

  localparam logic [SRAM_WIDTH-1:0] WEIGHT_MASK = SRAM_WIDTH'({WEIGHT_WIDTH{1'b1}});

  // Channel operands
  logic                             operand_clk;
  logic                             channel_first;
  logic signed [Y_WIDTH-1:0]        error_q;
  logic signed [DIFF_WIDTH-1:0]     diff_q;

  // Stage 0, weight read address
  logic                             s0_valid;
  logic [INDEX_BITS-1:0]            s0_index;
  logic                             s0_frame_first;

  // Stage 1, update product halves
  logic                             s1_valid;
  logic [INDEX_BITS-1:0]            s1_index;
  logic                             s1_frame_first;
  logic signed [UPDATE_WIDTH-1:0]   update_low_q;
  logic signed [UPDATE_WIDTH-1:0]   update_high_q;

  // Stage 2, weight at the macro pins
  logic                             s2_valid;
  logic [INDEX_BITS-1:0]            s2_index;
  logic                             s2_frame_first;
  logic [SRAM_WIDTH-1:0]            rd_data;
  logic signed [WEIGHT_WIDTH-1:0]   weight_q;
  logic signed [UPDATE_WIDTH-1:0]   delta_q;
  logic signed [WEIGHT_WIDTH-1:0]   weight_used;
  logic signed [WEIGHT_WIDTH:0]     weight_sum;
  logic signed [WEIGHT_WIDTH-1:0]   weight_next;

  // Stage 3, weight write and sum product halves
  logic                             s3_valid;
  logic                             wr_en_q;
  logic [INDEX_BITS-1:0]            wr_addr_q;
  logic signed [WEIGHT_WIDTH-1:0]   wr_data_q;
  logic                             s3_first;
  logic                             s3_last;
  logic signed [PRODUCT_WIDTH-1:0]  product_low_q;
  logic signed [PRODUCT_WIDTH-1:0]  product_high_q;

  // Stage 4, sum
  logic signed [SUM_WIDTH-1:0]      acc_base;
  logic signed [SUM_WIDTH-1:0]      acc_q;
  logic                             s4_last;

  // Output and error history
  logic                                error_clk;
  logic signed [Y_WIDTH-1:0]           y_next;
  logic [ERROR_DEPTH-1:0][Y_WIDTH-1:0] error_history_q;

  // ---------------------------------------------------------------------------
  // Channel operands, loaded at the first tap
  // ---------------------------------------------------------------------------

  assign channel_first = mac_valid && mac_index[TAP_BITS-1:0] == '0;

  prx_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (channel_first),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  // An error of 0 leaves the weights unchanged when the sample does not adapt
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      diff_q  <= '0;
    end else begin
      error_q <= (mac_adapt && !mac_frame_first) ? signed'(error_history_q[0]) : '0;
      diff_q  <= diffs[mac_index[INDEX_BITS-1:TAP_BITS]];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid       <= 1'b0;
      s0_index       <= '0;
      s0_frame_first <= 1'b0;
    end else begin
      s0_valid       <= mac_valid;
      s0_index       <= mac_index;
      s0_frame_first <= mac_frame_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, e * x_t[n-1] in two halves
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_index       <= '0;
      s1_frame_first <= 1'b0;
      update_low_q   <= '0;
      update_high_q  <= '0;
    end else begin
      s1_valid       <= s0_valid;
      s1_index       <= s0_index;
      s1_frame_first <= s0_frame_first;
      update_low_q   <= error_q * signed'({1'b0, tap_prev[UPDATE_SPLIT-1:0]});
      update_high_q  <= error_q * signed'(tap_prev[TAP_WIDTH-1:UPDATE_SPLIT]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, weight registered and step shifted
  // ---------------------------------------------------------------------------

  // Shifting the low half first is exact, since the high half carries no
  // bits below the first shift of 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_index       <= '0;
      s2_frame_first <= 1'b0;
      weight_q       <= '0;
      delta_q        <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_index       <= s1_index;
      s2_frame_first <= s1_frame_first;
      weight_q       <= rd_data[WEIGHT_WIDTH-1:0];
      delta_q        <= (update_high_q + (update_low_q >>> MU_OFFSET)) >>> mu;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, weight update and w * x_t[n] in two halves
  // ---------------------------------------------------------------------------

  assign weight_used = s2_frame_first ? '0 : weight_q;
  assign weight_sum  = (WEIGHT_WIDTH + 1)'(weight_used) + (WEIGHT_WIDTH + 1)'(delta_q);

  // Saturate where the two top bits disagree
  always_comb begin
    weight_next = weight_sum[WEIGHT_WIDTH-1:0];
    if (weight_sum[WEIGHT_WIDTH] != weight_sum[WEIGHT_WIDTH-1])
      weight_next = {weight_sum[WEIGHT_WIDTH], {(WEIGHT_WIDTH - 1){~weight_sum[WEIGHT_WIDTH]}}};
  end

  // A weight whose update is 0 keeps its stored value, so it is not
  // written back: most samples do not adapt, and a write takes more energy
  // than the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      wr_en_q        <= 1'b0;
      wr_addr_q      <= '0;
      wr_data_q      <= '0;
      s3_first       <= 1'b0;
      s3_last        <= 1'b0;
      product_low_q  <= '0;
      product_high_q <= '0;
    end else begin
      s3_valid       <= s2_valid;
      wr_en_q        <= s2_valid && (s2_frame_first || delta_q != '0);
      wr_addr_q      <= s2_index;
      wr_data_q      <= weight_next;
      s3_first       <= s2_index[TAP_BITS-1:0] == '0;
      s3_last        <= &s2_index[TAP_BITS-1:0];
      product_low_q  <= signed'({1'b0, weight_used[WEIGHT_SPLIT-1:0]}) * tap_cur;
      product_high_q <= signed'(weight_used[WEIGHT_WIDTH-1:WEIGHT_SPLIT]) * tap_cur;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight bank
  // ---------------------------------------------------------------------------

  // Read at stage 0, written three cycles later. A weight is read again only
  // 256 cycles after its write.
  prx_sram_2p_256x32 u_weight_bank (
    .clk     (clk),
    .rd_en   (s0_valid),
    .rd_addr (s0_index),
    .rd_data (rd_data),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data ({{(SRAM_WIDTH - WEIGHT_WIDTH){1'b0}}, wr_data_q}),
    .wr_mask (WEIGHT_MASK)
  );

  // ---------------------------------------------------------------------------
  // Stage 4, sum of the channel
  // ---------------------------------------------------------------------------

  // The sum starts from the difference with all fraction bits set and takes
  // each product off, so that its integer part is d - (sum >>> 20) exactly
  assign acc_base = s3_first ? {INIT_WIDTH'(diff_q), {WEIGHT_FRACTION{1'b1}}} : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q   <= '0;
      s4_last <= 1'b0;
    end else begin
      acc_q   <= acc_base - (SUM_WIDTH'(product_high_q) <<< WEIGHT_SPLIT) - SUM_WIDTH'(product_low_q);
      s4_last <= s3_valid && s3_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and error history
  // ---------------------------------------------------------------------------

  // Saturate where the bits above y disagree
  always_comb begin
    y_next = acc_q[Y_TOP:WEIGHT_FRACTION];
    if (!(&acc_q[SUM_WIDTH-1:Y_TOP]) && (|acc_q[SUM_WIDTH-1:Y_TOP]))
      y_next = {acc_q[SUM_WIDTH-1], {(Y_WIDTH - 1){~acc_q[SUM_WIDTH-1]}}};
  end

  prx_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (s4_last),
    .test_enable (test_mode),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      y               <= '0;
      error_history_q <= '0;
    end else begin
      y <= y_next;
      for (int k = 0; k < ERROR_DEPTH - 1; k++)
        error_history_q[k] <= error_history_q[k + 1];
      error_history_q[ERROR_DEPTH-1] <= y;
    end
  end

endmodule
