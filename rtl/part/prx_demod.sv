// -----------------------------------------------------------------------------
// prx_demod.sv  Four-tone demodulator with its accumulator bank
// -----------------------------------------------------------------------------

module prx_demod
  import prx_part_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 slot_valid,
  input  logic [INDEX_BITS-1:0]                slot_index,
  input  logic                                 slot_restart,
  input  logic                                 slot_dump,
  input  logic                                 slot_clear,

  input  logic [LANES-1:0][Y_WIDTH-1:0]        ys,
  input  logic [NCO_VALUES-1:0][NCO_WIDTH-1:0] nco_values,

  output logic                                 acc_valid,
  output logic [ACC_WIDTH-1:0]                 acc_data
);

  localparam int NCO_SPLIT     = NCO_WIDTH / 2;
  localparam int PRODUCT_WIDTH = Y_WIDTH + NCO_SPLIT;
  localparam int LANE_BIT      = NCO_SELECT_BITS;

  // Stage 0, accumulator read address
  logic [ADDRESS_BITS-1:0]         slot_addr;

  // Stage 1, operands
  logic                            s1_valid;
  logic [ADDRESS_BITS-1:0]         s1_addr;
  logic                            s1_restart;
  logic                            s1_dump;
  logic signed [Y_WIDTH-1:0]       y_q;
  logic signed [NCO_WIDTH-1:0]     nco_q;

  // Stage 2, accumulator at the macro pins and product halves
  logic                            s2_valid;
  logic [ADDRESS_BITS-1:0]         s2_addr;
  logic                            s2_restart;
  logic                            s2_dump;
  logic [ACC_WIDTH-1:0]            rd_data;
  logic signed [ACC_WIDTH-1:0]     acc_q;
  logic signed [PRODUCT_WIDTH-1:0] product_low_q;
  logic signed [PRODUCT_WIDTH-1:0] product_high_q;
  logic signed [ACC_WIDTH-1:0]     acc_base;
  logic                            dump_load;
  logic                            dump_clk;

  // Stage 3, accumulator write
  logic                            wr_en_q;
  logic [ADDRESS_BITS-1:0]         wr_addr_q;
  logic signed [ACC_WIDTH-1:0]     wr_data_q;

  // ---------------------------------------------------------------------------
  // Stage 0
  // ---------------------------------------------------------------------------

  // Slot i of the period is dump word i: lane, then channel, then the
  // I and Q of each tone
  assign slot_addr = {slot_index[LANE_BIT], slot_index[INDEX_BITS-1:LANE_BIT+1], slot_index[LANE_BIT-1:0]};

  // ---------------------------------------------------------------------------
  // Stage 1, lane output and tone value
  // ---------------------------------------------------------------------------

  // A lane's y is registered at the slot 0 edge of its channel and held for
  // 16 cycles, which covers the reads of slots 0 to 15 here exactly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_addr    <= '0;
      s1_restart <= 1'b0;
      s1_dump    <= 1'b0;
      y_q        <= '0;
      nco_q      <= '0;
    end else begin
      s1_valid   <= slot_valid;
      s1_addr    <= slot_addr;
      s1_restart <= slot_restart;
      s1_dump    <= slot_dump;
      y_q        <= slot_clear ? '0 : ys[slot_index[LANE_BIT]];
      nco_q      <= nco_values[slot_index[LANE_BIT-1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, y * cos or y * sin in two halves
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_addr        <= '0;
      s2_restart     <= 1'b0;
      s2_dump        <= 1'b0;
      acc_q          <= '0;
      product_low_q  <= '0;
      product_high_q <= '0;
    end else begin
      s2_valid       <= s1_valid;
      s2_addr        <= s1_addr;
      s2_restart     <= s1_restart;
      s2_dump        <= s1_dump;
      acc_q          <= rd_data;
      product_low_q  <= y_q * signed'({1'b0, nco_q[NCO_SPLIT-1:0]});
      product_high_q <= y_q * signed'(nco_q[NCO_WIDTH-1:NCO_SPLIT]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3, accumulate and dump
  // ---------------------------------------------------------------------------

  // (y * c) >>> 4 is the high half shifted up by 2 plus the low half
  // shifted down by 4
  assign acc_base = s2_restart ? '0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q   <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
      acc_valid <= 1'b0;
    end else begin
      wr_en_q   <= s2_valid;
      wr_addr_q <= s2_addr;
      wr_data_q <= acc_base + (ACC_WIDTH'(product_high_q) <<< (NCO_SPLIT - TERM_SHIFT)) + (ACC_WIDTH'(product_low_q) >>> TERM_SHIFT);
      acc_valid <= s2_valid && s2_dump;
    end
  end

  assign dump_load = s2_valid && s2_dump;

  prx_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_load),
    .test_enable (test_mode),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n)
      acc_data <= '0;
    else
      acc_data <= acc_q;
  end

  // ---------------------------------------------------------------------------
  // Accumulator bank
  // ---------------------------------------------------------------------------

  // Read at stage 0 and written three cycles later. Every address is visited
  // once per 256 cycles, so no read meets a write still in flight.
  prx_sram_2p_256x32 u_acc_bank (
    .clk     (clk),
    .rd_en   (slot_valid),
    .rd_addr (slot_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q),
    .wr_mask ({ACC_WIDTH{1'b1}})
  );

endmodule
