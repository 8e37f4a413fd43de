// -----------------------------------------------------------------------------
// prx_part_pkg.sv  Partition sizes and schedule constants
// -----------------------------------------------------------------------------

package prx_part_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TAPS              = 16;
  localparam int LANES             = 2;
  localparam int CHANNELS          = 32;
  localparam int LANE_CHANNELS     = CHANNELS / LANES;
  localparam int WORDS             = CHANNELS + 1;
  localparam int TONES             = 4;
  localparam int NCO_VALUES        = 2 * TONES;

  localparam int TAP_BITS          = $clog2(TAPS);
  localparam int CHANNEL_BITS      = $clog2(LANE_CHANNELS);
  localparam int INDEX_BITS        = CHANNEL_BITS + TAP_BITS;
  localparam int NCO_SELECT_BITS   = $clog2(NCO_VALUES);
  localparam int ADDRESS_BITS      = 8;

  // ---------------------------------------------------------------------------
  // Word widths
  // ---------------------------------------------------------------------------

  localparam int WORD_WIDTH        = 12;
  localparam int DIFF_WIDTH        = 13;
  localparam int PSUM_WIDTH        = 18;
  localparam int TAP_WIDTH         = 16;
  localparam int BC_WIDTH          = 16;
  localparam int BC_ADDR_WIDTH     = 5;
  localparam int WEIGHT_WIDTH      = 24;
  localparam int WEIGHT_FRACTION   = 20;
  localparam int SUM_WIDTH         = 44;
  localparam int Y_WIDTH           = 16;
  localparam int NCO_WIDTH         = 12;
  localparam int ACC_WIDTH         = 32;
  localparam int TERM_SHIFT        = 4;
  localparam int MU_WIDTH          = 4;
  localparam int MU_OFFSET         = 8;
  localparam int SRAM_WIDTH        = 32;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Repeater stages on the top's buses
  localparam int REPEATERS         = 0;

  // Lane start, and demodulator slot 0 at the edge where channel 0's y is
  // registered
  localparam int LANE_START        = 7 + REPEATERS;
  localparam int LANE_LATENCY      = 5;
  localparam int DEMOD_START       = LANE_START + TAPS - 1 + LANE_LATENCY;

  localparam int PERIOD_BITS       = $clog2(DEMOD_START + 1);

endpackage
