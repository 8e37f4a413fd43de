// -----------------------------------------------------------------------------
// prx_sequencer.sv  Frames, segments, periods and the clock switch
// -----------------------------------------------------------------------------

module prx_sequencer
  import prx_top_pkg::*;
(
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,

  // Commands
  input  logic [2:0]  command,
  output logic [2:0]  accept,

  // Configuration
  output logic        config_load,
  input  logic [3:0]  cfg_mu,
  input  logic [7:0]  cfg_samples,
  input  logic [7:0]  cfg_symbols,
  input  logic [7:0]  cfg_train,

  // Clock mux and gates
  input  logic        enable_a_seen,
  input  logic        enable_b_seen,
  output logic        protocol,
  output logic        frame_enable,
  output logic        line_enable,
  output logic        running,

  // Line unit
  output logic        line_convert,
  input  logic        line_busy,

  // Results
  input  logic        dump_active,
  input  logic        stream_busy,
  output logic        dump_check,

  // Period timing
  output logic [7:0]  cycle,
  output logic        sample_period,
  output logic        sample_first,
  output logic [7:0]  samples_before,
  output logic        segment_start,
  output logic        period_start,

  // AFE and partitions
  output logic        afe_convert,
  output logic        ctl_sample,
  output logic        ctl_flush,
  output logic        ctl_sym_first,
  output logic        ctl_frame_first,
  output logic        ctl_adapt,
  output logic [3:0]  ctl_mu
);

  localparam logic [1:0] LOAD_CYCLES_LAST = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE    = 3'd0,
    S_LOAD    = 3'd1,
    S_RUN     = 3'd2,
    S_DRAIN   = 3'd3,
    S_SWITCH  = 3'd4,
    S_CONVERT = 3'd5,
    S_SETTLE  = 3'd6
  } state_t;

  // Control
  state_t       state;
  logic         stop_pending;
  logic         switch_pending;
  logic         resume_frame;
  logic         flush_dump_seen;
  logic [1:0]   load_count;
  logic         segment_go;
  logic         switching;
  logic         new_clock_seen;
  logic         frame_drained;

  // Datapath
  period_kind_t kind;
  period_kind_t next_kind;
  logic         next_sym_first;
  logic         next_frame_first;
  logic         next_convert;
  logic [7:0]   sample_index;
  logic [7:0]   symbols_done;
  logic [7:0]   segment_symbol;
  logic         symbols_complete;
  logic         segment_done;
  logic [7:0]   samples;
  logic [7:0]   symbols;
  logic [7:0]   train;
  logic         last_in_symbol;
  logic         before_last_in_symbol;
  logic         last_symbol;
  logic         end_request;
  logic [7:0]   next_segment_symbol;
  logic         train_all;
  logic         dump_due;

  // ===========================================================================
  // Control, on the ungated clock
  // ===========================================================================

  assign switching = (state == S_SWITCH) || (state == S_CONVERT) || (state == S_SETTLE);

  // A command of a kind already pending waits in its handshake
  assign accept[CMD_START]  = !switching;
  assign accept[CMD_STOP]   = !switching && !stop_pending;
  assign accept[CMD_SWITCH] = !switching && !switch_pending;

  assign new_clock_seen = (protocol == PROTOCOL_B) ? (enable_b_seen && !enable_a_seen)
                                                   : (enable_a_seen && !enable_b_seen);

  assign frame_drained = flush_dump_seen && !dump_active && !stream_busy;
  assign running       = frame_enable && (state != S_IDLE);

  // The gates are open in reset and close in the first idle cycle, so that
  // gated registers also take their reset on a clock edge. A two-state
  // simulation that starts with the reset already low relies on this.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      protocol        <= PROTOCOL_A;
      frame_enable    <= 1'b1;
      line_enable     <= 1'b1;
      stop_pending    <= 1'b0;
      switch_pending  <= 1'b0;
      resume_frame    <= 1'b0;
      flush_dump_seen <= 1'b0;
      load_count      <= '0;
      config_load     <= 1'b0;
      segment_go      <= 1'b0;
      line_convert    <= 1'b0;
    end else begin
      config_load  <= 1'b0;
      segment_go   <= 1'b0;
      line_convert <= 1'b0;

      // Pending commands
      if (command[CMD_STOP] && (state == S_LOAD || state == S_RUN)) begin
        stop_pending <= 1'b1;
      end
      if (command[CMD_SWITCH] && state != S_IDLE) begin
        switch_pending <= 1'b1;
      end

      // The flush dump is the one seen during the flush period or after it
      if (segment_go) begin
        flush_dump_seen <= 1'b0;
      end else if (dump_active && (kind == KIND_FLUSH || state == S_DRAIN)) begin
        flush_dump_seen <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          frame_enable <= command[CMD_START];
          line_enable  <= command[CMD_START];
          if (command[CMD_START]) begin
            state       <= S_LOAD;
            config_load <= 1'b1;
            load_count  <= '0;
          end else if (command[CMD_SWITCH]) begin
            state        <= S_SWITCH;
            protocol     <= !protocol;
            resume_frame <= 1'b0;
          end
        end

        // The gated units copy the configuration on their first edge
        S_LOAD: begin
          load_count <= load_count + 2'd1;
          if (load_count == LOAD_CYCLES_LAST) begin
            state      <= S_RUN;
            segment_go <= 1'b1;
          end
        end

        S_RUN: begin
          if (segment_done) begin
            if (stop_pending || symbols_complete) begin
              state        <= S_DRAIN;
              stop_pending <= 1'b0;
            end else begin
              state          <= S_SWITCH;
              protocol       <= !protocol;
              switch_pending <= 1'b0;
              resume_frame   <= 1'b1;
            end
          end
        end

        S_DRAIN: begin
          if (frame_drained) begin
            frame_enable <= 1'b0;
            if (switch_pending) begin
              state          <= S_SWITCH;
              protocol       <= !protocol;
              switch_pending <= 1'b0;
              resume_frame   <= 1'b0;
            end else begin
              state       <= S_IDLE;
              line_enable <= 1'b0;
            end
          end
        end

        // Core stops while the mux changes over and resumes on the new clock
        S_SWITCH: begin
          if (new_clock_seen) begin
            state        <= S_CONVERT;
            line_enable  <= 1'b1;
            line_convert <= 1'b1;
          end
        end

        // The line unit raises busy one cycle after the convert pulse
        S_CONVERT: begin
          state <= S_SETTLE;
        end

        S_SETTLE: begin
          if (!line_busy) begin
            if (resume_frame) begin
              state      <= S_RUN;
              segment_go <= 1'b1;
            end else begin
              state       <= S_IDLE;
              line_enable <= 1'b0;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Datapath, on the gated clock
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Symbol position
  // ---------------------------------------------------------------------------

  assign last_in_symbol        = (sample_index == samples - 8'd1);
  assign before_last_in_symbol = (sample_index == samples - 8'd2);
  assign last_symbol           = (symbols != 8'd0) && (symbols_done + 8'd1 == symbols);
  assign end_request           = stop_pending || switch_pending || last_symbol;
  assign train_all             = (train == 8'hFF);
  assign next_segment_symbol   = (segment_symbol == 8'hFF) ? segment_symbol : segment_symbol + 8'd1;

  // ---------------------------------------------------------------------------
  // Periods and flags
  // ---------------------------------------------------------------------------

  // The flags of a period are driven in cycle 254 of the period before, so
  // that the partitions register them at edge -1.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples          <= '0;
      symbols          <= '0;
      train            <= '0;
      ctl_mu           <= '0;
      kind             <= KIND_NONE;
      cycle            <= '0;
      next_kind        <= KIND_NONE;
      next_sym_first   <= 1'b0;
      next_frame_first <= 1'b0;
      next_convert     <= 1'b0;
      sample_index     <= '0;
      symbols_done     <= '0;
      segment_symbol   <= '0;
      samples_before   <= '0;
      symbols_complete <= 1'b0;
      segment_done     <= 1'b0;
      segment_start    <= 1'b0;
      period_start     <= 1'b0;
      afe_convert      <= 1'b0;
      ctl_sample       <= 1'b0;
      ctl_flush        <= 1'b0;
      ctl_sym_first    <= 1'b0;
      ctl_frame_first  <= 1'b0;
      ctl_adapt        <= 1'b0;
      dump_due         <= 1'b0;
      dump_check       <= 1'b0;
    end else begin
      dump_check      <= 1'b0;
      segment_done    <= 1'b0;
      segment_start   <= 1'b0;
      period_start    <= 1'b0;
      afe_convert     <= 1'b0;
      ctl_sample      <= 1'b0;
      ctl_flush       <= 1'b0;
      ctl_sym_first   <= 1'b0;
      ctl_frame_first <= 1'b0;
      ctl_adapt       <= 1'b0;

      // Configuration copy at START
      if (config_load) begin
        samples          <= cfg_samples;
        symbols          <= cfg_symbols;
        train            <= cfg_train;
        ctl_mu           <= cfg_mu;
        symbols_done     <= '0;
        symbols_complete <= 1'b0;
      end

      // Segment start with its prime period
      if (segment_go) begin
        kind          <= KIND_PRIME;
        cycle         <= '0;
        afe_convert   <= 1'b1;
        segment_start <= 1'b1;
        period_start  <= 1'b1;
        dump_due      <= 1'b0;
      end else if (kind != KIND_NONE) begin
        cycle <= cycle + 8'd1;

        // Keep decision of a dumping period
        if (cycle == CYCLE_KEEP - 8'd1) begin
          dump_check <= dump_due;
        end

        // Decide the next period
        if (cycle == CYCLE_FLAGS) begin
          case (kind)
            KIND_PRIME: begin
              next_kind        <= KIND_SAMPLE;
              next_sym_first   <= 1'b1;
              next_frame_first <= 1'b1;
              next_convert     <= 1'b1;
              ctl_sample       <= 1'b1;
              ctl_sym_first    <= 1'b1;
              ctl_frame_first  <= 1'b1;
              ctl_adapt        <= train_all || (train != 8'd0);
            end

            KIND_SAMPLE: begin
              if (last_in_symbol && end_request) begin
                next_kind        <= KIND_FLUSH;
                next_sym_first   <= 1'b0;
                next_frame_first <= 1'b0;
                next_convert     <= 1'b0;
                ctl_sample       <= 1'b1;
                ctl_flush        <= 1'b1;
              end else if (last_in_symbol) begin
                next_kind        <= KIND_SAMPLE;
                next_sym_first   <= 1'b1;
                next_frame_first <= 1'b0;
                next_convert     <= 1'b1;
                ctl_sample       <= 1'b1;
                ctl_sym_first    <= 1'b1;
                ctl_adapt        <= train_all || (next_segment_symbol < train);
              end else begin
                // No conversion for a segment's last sample when it is known
                next_kind        <= KIND_SAMPLE;
                next_sym_first   <= 1'b0;
                next_frame_first <= 1'b0;
                next_convert     <= !(before_last_in_symbol && end_request);
                ctl_sample       <= 1'b1;
                ctl_adapt        <= train_all || (segment_symbol < train);
              end
            end

            default: begin
              next_kind        <= KIND_NONE;
              next_sym_first   <= 1'b0;
              next_frame_first <= 1'b0;
              next_convert     <= 1'b0;
            end
          endcase
        end

        // Start the next period
        if (cycle == CYCLE_LAST) begin
          kind     <= next_kind;
          dump_due <= (next_kind == KIND_FLUSH) || (next_kind == KIND_SAMPLE && next_sym_first && !next_frame_first);
          if (next_kind == KIND_NONE) begin
            segment_done <= 1'b1;
          end else begin
            period_start <= 1'b1;
          end
          if (next_kind == KIND_SAMPLE) begin
            afe_convert <= next_convert;
            if (next_frame_first) begin
              sample_index   <= '0;
              segment_symbol <= '0;
              samples_before <= '0;
            end else begin
              if (samples_before != 8'hFF) begin
                samples_before <= samples_before + 8'd1;
              end
              if (next_sym_first) begin
                sample_index   <= '0;
                segment_symbol <= next_segment_symbol;
              end else begin
                sample_index <= sample_index + 8'd1;
              end
            end
          end
          if (kind == KIND_SAMPLE && last_in_symbol) begin
            symbols_done     <= symbols_done + 8'd1;
            symbols_complete <= last_symbol;
          end
        end
      end
    end
  end

  assign sample_period = (kind == KIND_SAMPLE);
  assign sample_first  = (kind == KIND_SAMPLE) && (samples_before == 8'd0);

endmodule
