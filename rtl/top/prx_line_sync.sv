// -----------------------------------------------------------------------------
// prx_line_sync.sv  Line period measurement and tap delays
// -----------------------------------------------------------------------------

module prx_line_sync
  import prx_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  line_sync,

  // Configuration
  input  logic                  config_load,
  input  logic                  cfg_line_locked,
  input  logic [TAPS-1:1][7:0]  cfg_delay_a,
  input  logic [TAPS-1:1][7:0]  cfg_delay_b,

  // Sequencer
  input  logic                  running,
  input  logic                  protocol,
  input  logic                  segment_start,
  input  logic                  period_start,
  input  logic                  convert,
  output logic                  busy,

  // Results
  output logic [15:0]           line_period,
  output logic                  period_valid,
  output logic [TAPS-1:1][7:0]  tap_delay
);

  localparam int COUNT_BITS = 13;
  localparam int DELAY_BITS = 20;

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_CONVERT = 2'd1,
    MODE_DELAYS  = 2'd2
  } mode_t;

  logic                     config_clk;
  logic                     line_locked;
  logic [TAPS-1:1][7:0]     delay_a;
  logic [TAPS-1:1][7:0]     delay_b;

  logic                     line_seen;
  logic                     line_last;
  logic                     line_edge;
  logic                     armed;
  logic [COUNT_BITS-1:0]    count;
  logic                     sum_clk;
  logic [15:0]              sum;
  logic [3:0]               lines;
  logic                     period_end;
  logic                     period_clk;

  mode_t                    mode;
  logic [4:0]               step;
  logic [16:0]              rate_bits;
  logic [18:0]              product;
  logic [17:0]              addend;
  logic                     convert_high;
  logic [8:0]               low_sum;
  logic                     low_carry;
  logic [DELAY_BITS-1:0]    delay_sum;
  logic [DELAY_BITS-1:0]    delay_sum_next;
  logic [15:0]              delay_scaled;
  logic [7:0]               delay_next;
  logic                     convert_load;
  logic                     convert_step;
  logic                     convert_end;
  logic                     convert_clk;
  logic                     delays_load;
  logic                     delay_sum_clk;
  logic                     tap_load;
  logic                     tap_shift;
  logic                     tap_clk;

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  // Each gate of this unit is also open in reset, so that a two-state
  // simulation that starts with the reset already low clears its registers
  // on a clock edge.
  prx_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_locked <= 1'b0;
      delay_a     <= '0;
      delay_b     <= '0;
    end else begin
      line_locked <= cfg_line_locked;
      delay_a     <= cfg_delay_a;
      delay_b     <= cfg_delay_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Line edges
  // ---------------------------------------------------------------------------

  prx_sync u_line_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_sync),
    .q     (line_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last <= 1'b0;
    end else begin
      line_last <= line_seen;
    end
  end

  // Edges wait while a conversion rewrites L. One during the delay load
  // only arms the count, which restarts with the segment.
  assign line_edge = line_seen && !line_last && running && (mode != MODE_CONVERT);

  // ---------------------------------------------------------------------------
  // Period count and sum of 16 lines
  // ---------------------------------------------------------------------------

  // A period start in the cycle of an edge belongs to the new line. The
  // count stops at 4,096, which marks a line too long to use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      count        <= '0;
      period_valid <= 1'b0;
    end else if (segment_start) begin
      armed <= 1'b0;
      count <= '0;
    end else if (line_edge) begin
      armed <= 1'b1;
      count <= COUNT_BITS'(period_start);
      if (period_end) begin
        period_valid <= 1'b1;
      end
    end else if (period_start && !count[COUNT_BITS-1]) begin
      count <= count + COUNT_BITS'(1);
    end
  end

  // Sum of lines
  prx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (segment_start || (line_edge && armed) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum   <= '0;
      lines <= '0;
    end else if (segment_start || count[COUNT_BITS-1] || lines == 4'd15) begin
      sum   <= '0;
      lines <= '0;
    end else begin
      sum   <= sum + 16'(count);
      lines <= lines + 4'd1;
    end
  end

  // Measured period, or the converted one
  assign period_end = line_edge && armed && !count[COUNT_BITS-1] && lines == 4'd15;

  prx_clock_gate u_line_period_gate (
    .clk         (clk),
    .enable      ((!segment_start && (period_end || convert_end)) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_period <= '0;
    end else if (convert_end) begin
      line_period <= product[16] ? 16'hFFFF : product[15:0];
    end else begin
      line_period <= sum + 16'(count);
    end
  end

  // ---------------------------------------------------------------------------
  // Rate conversion
  // ---------------------------------------------------------------------------

  // Shift-and-add over the 17 bits of the rate constant, least significant
  // first. Only bits 16 and up of the running product are kept, because
  // nothing is added below bit 17. It starts at 2^32, which the 17 shifts
  // turn into the rounding half, so that it ends as (L * rate + 32768) >> 16.
  // Each step adds in two halves of 9 bits on two cycles, so no full-width
  // carry chain lies between two registers.
  assign addend = rate_bits[0] ? {2'b00, line_period} : 18'd0;

  // ---------------------------------------------------------------------------
  // Line-locked delays
  // ---------------------------------------------------------------------------

  // D_t = max(1, min(255, (t * L + 8) >> 4)). The sum starts at 8 and is
  // clamped one step after its add.
  assign delay_sum_next = delay_sum + DELAY_BITS'(line_period);
  assign delay_scaled   = delay_sum[19:4];

  always_comb begin
    if (delay_scaled > 16'd255) begin
      delay_next = 8'd255;
    end else if (delay_scaled == 16'd0) begin
      delay_next = 8'd1;
    end else begin
      delay_next = delay_scaled[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Conversion and delay load
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_IDLE;
      step         <= '0;
      convert_high <= 1'b0;
      low_sum      <= '0;
      low_carry    <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          step         <= '0;
          convert_high <= 1'b0;
          if (convert_load) begin
            mode <= MODE_CONVERT;
          end else if (delays_load) begin
            mode <= MODE_DELAYS;
          end
        end

        // The result is taken into line_period in the cycle with step 17
        MODE_CONVERT: begin
          if (step == 5'd17) begin
            mode <= MODE_IDLE;
          end else if (!convert_high) begin
            {low_carry, low_sum} <= {1'b0, product[9:1]} + {1'b0, addend[8:0]};
            convert_high         <= 1'b1;
          end else begin
            step         <= step + 5'd1;
            convert_high <= 1'b0;
          end
        end

        MODE_DELAYS: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            mode <= MODE_IDLE;
          end
        end

        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  assign convert_load = (mode == MODE_IDLE) && convert && period_valid;
  assign convert_step = (mode == MODE_CONVERT) && (step != 5'd17) && convert_high;
  assign convert_end  = (mode == MODE_CONVERT) && (step == 5'd17);
  assign delays_load  = (mode == MODE_IDLE) && !convert && segment_start && line_locked && period_valid;
  assign tap_load     = (mode == MODE_IDLE) && segment_start && !(period_valid && (convert || line_locked));
  assign tap_shift    = (mode == MODE_DELAYS) && (step != 5'd0);

  // Product and rate bits
  prx_clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (convert_load || convert_step || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk or negedge rst_n) begin
    if (!rst_n) begin
      product   <= '0;
      rate_bits <= '0;
    end else if (mode == MODE_IDLE) begin
      product   <= 19'h10000;
      rate_bits <= (protocol == PROTOCOL_B) ? RATE_A_TO_B : RATE_B_TO_A;
    end else begin
      product   <= {1'b0, product[18:10] + addend[17:9] + 9'(low_carry), low_sum};
      rate_bits <= rate_bits >> 1;
    end
  end

  // Delay sum
  prx_clock_gate u_delay_sum_gate (
    .clk         (clk),
    .enable      (delays_load || (mode == MODE_DELAYS) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (delay_sum_clk)
  );

  always_ff @(posedge delay_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_sum <= '0;
    end else if (mode == MODE_IDLE) begin
      delay_sum <= DELAY_BITS'(8);
    end else begin
      delay_sum <= delay_sum_next;
    end
  end

  // Each new delay enters at tap 15 and moves down, so tap 1 holds the
  // first one after steps 1 to 15.
  prx_clock_gate u_tap_delay_gate (
    .clk         (clk),
    .enable      (tap_load || tap_shift || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_delay <= '0;
    end else if (mode == MODE_DELAYS) begin
      tap_delay <= {delay_next, tap_delay[TAPS-1:2]};
    end else begin
      tap_delay <= (protocol == PROTOCOL_B) ? delay_b : delay_a;
    end
  end

  assign busy = (mode != MODE_IDLE);

endmodule
