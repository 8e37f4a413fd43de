// -----------------------------------------------------------------------------
// prx_cm.sv  Common-mode estimate, history memory and tap reads
// -----------------------------------------------------------------------------

module prx_cm
  import prx_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // Configuration
  input  logic                                config_load,
  input  logic [3:0]                          cfg_cm_shift,
  input  logic [2:0]                          cfg_cm_gain,

  // Period timing
  input  logic [7:0]                          cycle,
  input  logic                                sample_period,
  input  logic                                sample_first,
  input  logic [7:0]                          samples_before,
  input  logic                                segment_start,

  // Partial sums and delays
  input  logic [PARTITIONS-1:0][PSUM_BITS-1:0] psum,
  input  logic [TAPS-1:1][7:0]                tap_delay,

  // To the broadcast
  output logic [15:0]                         cm_value,
  output logic [15:0]                         tap_value,
  output logic                                tap_valid
);

  localparam int HIGH_BITS = 21;
  localparam int MEAN_BITS = 36;
  localparam int MEAN_LOW  = 18;

  logic [3:0]                           cm_shift;
  logic [2:0]                           cm_gain;
  logic                                 psum_clk;
  logic [PARTITIONS-1:0][PSUM_BITS-1:0] psum_q;
  logic signed [HIGH_BITS-1:0]          high;
  logic signed [HIGH_BITS-1:0]          high_scaled;
  logic signed [15:0]                   cm_next;
  logic                                 cm_value_clk;
  logic signed [HIGH_BITS-1:0]          high_q;
  logic                                 first_q;
  logic signed [MEAN_BITS-1:0]          mean;
  logic signed [MEAN_BITS-1:0]          mean_start;
  logic                                 mean_low_clk;
  logic                                 mean_high_clk;
  logic [MEAN_LOW-1:0]                  mean_low;
  logic [MEAN_BITS-MEAN_LOW-1:0]        mean_high;
  logic                                 mean_carry;
  logic signed [HIGH_BITS-1:0]          mean_term;

  logic [7:0]                           history_ptr;
  logic                                 write_enable;
  logic                                 select_window;
  logic [7:0]                           select_delay;
  logic                                 select_valid;
  logic [7:0]                           read_delay;
  logic                                 read_enable;
  logic [7:0]                           read_address;
  logic [15:0]                          read_data;
  logic [2:0]                           read_ok;

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_shift <= '0;
      cm_gain  <= '0;
    end else if (config_load) begin
      cm_shift <= cfg_cm_shift;
      cm_gain  <= cfg_cm_gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register, edge 3
  // ---------------------------------------------------------------------------

  // Each gate of this unit is also open in reset, so that a two-state
  // simulation that starts with the reset already low clears its registers
  // on a clock edge.
  prx_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      ((sample_period && cycle == CYCLE_PSUM) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_q <= '0;
    end else begin
      psum_q <= psum;
    end
  end

  // ---------------------------------------------------------------------------
  // Mean term, ahead of edge 4
  // ---------------------------------------------------------------------------

  // ~(A >>> k) is prepared from the mean in the cycles before edge 4, and
  // the sum adds the 1 that completes the negation. In a segment's first
  // sample both are 0, so that the register takes S itself to load the mean.
  // The mean is bounded by the largest sum, so the term fits in 21 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_term <= '0;
      first_q   <= 1'b0;
    end else begin
      mean_term <= sample_first ? HIGH_BITS'(0) : ~HIGH_BITS'(mean >>> cm_shift);
      first_q   <= sample_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum, high-pass and scale, edge 4
  // ---------------------------------------------------------------------------

  always_comb begin
    high = HIGH_BITS'(signed'(psum_q[0])) + HIGH_BITS'(signed'(psum_q[1]))
         + HIGH_BITS'(signed'(psum_q[2])) + HIGH_BITS'(signed'(psum_q[3]))
         + mean_term + HIGH_BITS'(!first_q);
    high_scaled = high >>> cm_gain;
    if (first_q) begin
      cm_next = '0;
    end else if (high_scaled > HIGH_BITS'(32767)) begin
      cm_next = 16'sh7FFF;
    end else if (high_scaled < -HIGH_BITS'(32768)) begin
      cm_next = 16'sh8000;
    end else begin
      cm_next = high_scaled[15:0];
    end
  end

  prx_clock_gate u_cm_value_gate (
    .clk         (clk),
    .enable      ((sample_period && cycle == CYCLE_CM) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (cm_value_clk)
  );

  always_ff @(posedge cm_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_value <= '0;
      high_q   <= '0;
    end else begin
      cm_value <= cm_next;
      high_q   <= high;
    end
  end

  // ---------------------------------------------------------------------------
  // Mean accumulator, edges 5 and 6
  // ---------------------------------------------------------------------------

  // The 36-bit add is split over two cycles, low half first. A segment's
  // first sample loads the whole mean at edge 5 and skips the high half.
  assign mean_start = MEAN_BITS'(high_q) <<< cm_shift;
  assign mean       = {mean_high, mean_low};

  prx_clock_gate u_mean_low_gate (
    .clk         (clk),
    .enable      ((sample_period && cycle == CYCLE_MEAN) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (mean_low_clk)
  );

  always_ff @(posedge mean_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_low   <= '0;
      mean_carry <= 1'b0;
    end else if (first_q) begin
      mean_low   <= mean_start[MEAN_LOW-1:0];
      mean_carry <= 1'b0;
    end else begin
      {mean_carry, mean_low} <= {1'b0, mean_low} + {1'b0, high_q[MEAN_LOW-1:0]};
    end
  end

  prx_clock_gate u_mean_high_gate (
    .clk         (clk),
    .enable      ((sample_period && (first_q ? cycle == CYCLE_MEAN : cycle == CYCLE_MEAN_HIGH)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (mean_high_clk)
  );

  always_ff @(posedge mean_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_high <= '0;
    end else if (first_q) begin
      mean_high <= mean_start[MEAN_BITS-1:MEAN_LOW];
    end else begin
      mean_high <= mean_high
                 + {{(MEAN_BITS-HIGH_BITS){high_q[HIGH_BITS-1]}}, high_q[HIGH_BITS-1:MEAN_LOW]}
                 + (MEAN_BITS-MEAN_LOW)'(mean_carry);
    end
  end

  // ---------------------------------------------------------------------------
  // History write, edge 5
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ptr  <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= sample_period && cycle == CYCLE_CM;
      if (segment_start) begin
        history_ptr <= '0;
      end else if (sample_period && cycle == CYCLE_HIST_ADVANCE) begin
        history_ptr <= history_ptr + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap reads
  // ---------------------------------------------------------------------------

  // The delay of tap t is picked in cycle t and its address formed in cycle
  // t + 1, so the period counter never reaches the subtraction. The read at
  // edge t + 3 is registered at the pins at edge t + 4 and broadcast from
  // edge t + 5.
  assign select_window = sample_period && cycle >= CYCLE_READ_FIRST && cycle <= CYCLE_READ_LAST;

  always_comb begin
    select_delay = '0;
    for (int t = 1; t < TAPS; t++) begin
      if (cycle[3:0] == 4'(t)) begin
        select_delay = tap_delay[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      read_delay   <= '0;
    end else begin
      select_valid <= select_window;
      if (select_window) begin
        read_delay <= select_delay;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_address <= '0;
      read_ok      <= '0;
    end else begin
      read_enable <= select_valid;
      read_ok[0]  <= select_valid && (read_delay <= samples_before);
      read_ok[1]  <= read_ok[0];
      read_ok[2]  <= read_ok[1];
      if (select_valid) begin
        read_address <= history_ptr - read_delay;
      end
    end
  end

  prx_sram_2p_256x16 u_history (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data),
    .wr_en   (write_enable),
    .wr_addr (history_ptr),
    .wr_data (cm_value),
    .wr_mask (16'hFFFF)
  );

  // Pin register, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_value <= '0;
    end else begin
      tap_value <= read_data;
    end
  end

  assign tap_valid = read_ok[2];

endmodule
