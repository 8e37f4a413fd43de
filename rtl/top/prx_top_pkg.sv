// -----------------------------------------------------------------------------
// prx_top_pkg.sv  Top-level constants, schedule and register map
// -----------------------------------------------------------------------------

package prx_top_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PARTITIONS    = 4;
  localparam int TAPS          = 16;
  localparam int TONES         = 4;
  localparam int ELECTRODES    = 129;
  localparam int WORD_BITS     = 12;
  localparam int PART_WORDS    = 33;
  localparam int AFE_BITS      = ELECTRODES * WORD_BITS;
  localparam int PART_AFE_BITS = PART_WORDS * WORD_BITS;
  localparam int PSUM_BITS     = 18;
  localparam int PHASE_BITS    = 24;

  // ---------------------------------------------------------------------------
  // Commands, protocols and period kinds
  // ---------------------------------------------------------------------------

  localparam int CMD_START  = 0;
  localparam int CMD_STOP   = 1;
  localparam int CMD_SWITCH = 2;

  localparam logic PROTOCOL_A = 1'b0;
  localparam logic PROTOCOL_B = 1'b1;

  typedef enum logic [1:0] {
    KIND_NONE   = 2'd0,
    KIND_PRIME  = 2'd1,
    KIND_SAMPLE = 2'd2,
    KIND_FLUSH  = 2'd3
  } period_kind_t;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Cycle c of a period lies between edges c and c + 1, so a register loaded
  // in cycle c holds the new value from edge c + 1 on.
  localparam logic [7:0] CYCLE_FLAGS        = 8'd253;
  localparam logic [7:0] CYCLE_LAST         = 8'd255;
  localparam logic [7:0] CYCLE_PSUM         = 8'd2;
  localparam logic [7:0] CYCLE_CM           = 8'd3;
  localparam logic [7:0] CYCLE_MEAN         = 8'd4;
  localparam logic [7:0] CYCLE_MEAN_HIGH    = 8'd5;
  localparam logic [7:0] CYCLE_READ_FIRST   = 8'd1;
  localparam logic [7:0] CYCLE_READ_LAST    = 8'd15;
  localparam logic [7:0] CYCLE_BC_FIRST     = 8'd4;
  localparam logic [7:0] CYCLE_BC_LAST      = 8'd27;
  localparam logic [7:0] CYCLE_NCO_FIRST    = 8'd18;
  localparam logic [7:0] CYCLE_NCO_LAST     = 8'd25;
  localparam logic [7:0] CYCLE_NCO_ADVANCE  = 8'd28;
  localparam logic [7:0] CYCLE_HIST_ADVANCE = 8'd28;

  // The keep or drop decision of a dump is loaded in this cycle of the
  // dumping period. The result memories take the first dump word at edge 32
  // with no repeaters, and later with them.
  localparam logic [7:0] CYCLE_KEEP         = 8'd16;

  // ---------------------------------------------------------------------------
  // Line period
  // ---------------------------------------------------------------------------

  localparam logic [16:0] RATE_A_TO_B = 17'd47262;
  localparam logic [16:0] RATE_B_TO_A = 17'd90877;

  // ---------------------------------------------------------------------------
  // Register map (word address, paddr[11:2])
  // ---------------------------------------------------------------------------

  localparam logic [9:0] REG_CTRL          = 10'h000;
  localparam logic [9:0] REG_STATUS        = 10'h001;
  localparam logic [9:0] REG_IRQ_STATUS    = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] REG_CONFIG        = 10'h004;
  localparam logic [9:0] REG_FRAME         = 10'h005;
  localparam logic [9:0] REG_OVERRUN_COUNT = 10'h006;
  localparam logic [9:0] REG_LINE_PERIOD   = 10'h007;
  localparam logic [9:0] REG_NCO_A         = 10'h010;
  localparam logic [9:0] REG_NCO_B         = 10'h014;
  localparam logic [9:0] REG_DELAY_A       = 10'h020;
  localparam logic [9:0] REG_DELAY_B       = 10'h030;
  localparam logic [9:0] REG_TAP_DELAY     = 10'h040;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_4420;
  localparam logic [31:0] FRAME_RESET  = 32'h00FF_0408;

  localparam logic [7:0] SAMPLES_MIN = 8'd8;

endpackage
