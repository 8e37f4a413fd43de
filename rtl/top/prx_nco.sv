// -----------------------------------------------------------------------------
// prx_nco.sv  Four tone phase accumulators with cosine and sine
// -----------------------------------------------------------------------------

module prx_nco
  import prx_top_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // Configuration
  input  logic                             config_load,
  input  logic [TONES-1:0][PHASE_BITS-1:0] cfg_nco_a,
  input  logic [TONES-1:0][PHASE_BITS-1:0] cfg_nco_b,
  input  logic                             protocol,

  // Period timing
  input  logic [7:0]                       cycle,
  input  logic                             sample_period,
  input  logic                             segment_start,

  // Cosine or sine of the word being broadcast
  output logic [11:0]                      value
);

  localparam int HALF_BITS = PHASE_BITS / 2;

  logic                             config_clk;
  logic [TONES-1:0][PHASE_BITS-1:0] increment_a;
  logic [TONES-1:0][PHASE_BITS-1:0] increment_b;
  logic [TONES-1:0][PHASE_BITS-1:0] phase;
  logic [TONES-1:0][PHASE_BITS-1:0] increment;
  logic                             protocol_q;
  logic                             phase_low_clk;
  logic                             phase_high_clk;
  logic [TONES-1:0][HALF_BITS-1:0]  phase_low;
  logic [TONES-1:0][HALF_BITS-1:0]  phase_high;
  logic [TONES-1:0]                 phase_carry;
  logic                             window;
  logic [2:0]                       word;
  logic [1:0]                       tone;
  logic [8:0]                       angle;
  logic [6:0]                       rom_index;
  logic                             negate;
  logic [10:0]                      magnitude;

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
      increment_a <= '0;
      increment_b <= '0;
    end else begin
      increment_a <= cfg_nco_a;
      increment_b <= cfg_nco_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // Advanced after the sample's last table read, so a sample sees its
  // phase before the advance. Each add is split over two cycles. The local
  // copy of the protocol settles long before a segment starts, and keeps the
  // wide select off the register that drives the clock mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_q <= PROTOCOL_A;
    end else begin
      protocol_q <= protocol;
    end
  end

  assign increment = (protocol_q == PROTOCOL_B) ? increment_b : increment_a;

  // Low halves with their carries
  prx_clock_gate u_phase_low_gate (
    .clk         (clk),
    .enable      (segment_start || (sample_period && cycle == CYCLE_NCO_ADVANCE) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (phase_low_clk)
  );

  always_ff @(posedge phase_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low   <= '0;
      phase_carry <= '0;
    end else if (segment_start) begin
      phase_low   <= '0;
      phase_carry <= '0;
    end else begin
      for (int i = 0; i < TONES; i++) begin
        {phase_carry[i], phase_low[i]} <= {1'b0, phase_low[i]} + {1'b0, increment[i][HALF_BITS-1:0]};
      end
    end
  end

  // High halves
  prx_clock_gate u_phase_high_gate (
    .clk         (clk),
    .enable      (segment_start || (sample_period && cycle == CYCLE_NCO_ADVANCE + 8'd1) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (phase_high_clk)
  );

  always_ff @(posedge phase_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (segment_start) begin
      phase_high <= '0;
    end else begin
      for (int i = 0; i < TONES; i++) begin
        phase_high[i] <= phase_high[i] + increment[i][PHASE_BITS-1:HALF_BITS] + HALF_BITS'(phase_carry[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TONES; i++) begin
      phase[i] = {phase_high[i], phase_low[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  // Words 16 + 2i and 17 + 2i are cosine and sine of tone i. Cosine is the
  // sine a quarter turn on.
  assign window = sample_period && cycle >= CYCLE_NCO_FIRST && cycle <= CYCLE_NCO_LAST;
  assign word   = cycle[2:0] - CYCLE_NCO_FIRST[2:0];
  assign tone   = word[2:1];
  assign angle  = phase[tone][PHASE_BITS-1 -: 9] + (word[0] ? 9'd0 : 9'd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_index <= '0;
      negate    <= 1'b0;
    end else if (window) begin
      rom_index <= angle[7] ? ~angle[6:0] : angle[6:0];
      negate    <= angle[8];
    end
  end

  prx_nco_rom u_rom (
    .index (rom_index),
    .value (magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= negate ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

endmodule
