// -----------------------------------------------------------------------------
// prx_apb.sv  APB registers, command requests and status receive
// -----------------------------------------------------------------------------

module prx_apb
  import prx_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                core_up,

  // APB slave
  input  logic [11:0]                         paddr,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [31:0]                         pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,
  output logic                                irq,

  // Commands
  output logic [2:0]                          request,
  input  logic [2:0]                          acknowledge,

  // Configuration
  output logic                                cfg_line_locked,
  output logic [3:0]                          cfg_mu,
  output logic [2:0]                          cfg_cm_gain,
  output logic [3:0]                          cfg_cm_shift,
  output logic [7:0]                          cfg_samples,
  output logic [7:0]                          cfg_symbols,
  output logic [7:0]                          cfg_train,
  output logic [TONES-1:0][PHASE_BITS-1:0]    cfg_nco_a,
  output logic [TONES-1:0][PHASE_BITS-1:0]    cfg_nco_b,
  output logic [TAPS-1:1][7:0]                cfg_delay_a,
  output logic [TAPS-1:1][7:0]                cfg_delay_b,

  // Status snapshot
  input  logic                                status_toggle,
  output logic                                status_ack,
  input  logic                                snap_running,
  input  logic                                snap_protocol,
  input  logic                                snap_period_valid,
  input  logic [15:0]                         snap_line_period,
  input  logic [TAPS-1:1][7:0]                snap_tap_delay,
  input  logic [15:0]                         snap_overrun_count,
  input  logic                                snap_overrun
);

  logic [2:0]             acknowledge_seen;
  logic                   cmd_busy;
  logic                   start_in_flight;
  logic                   status_toggle_seen;
  logic                   status_primed;
  logic                   overrun_set;

  logic                   st_running;
  logic                   st_protocol;
  logic                   st_period_valid;
  logic [15:0]            st_line_period;
  logic [TAPS-1:1][7:0]   st_tap_delay;
  logic [15:0]            st_overrun_count;

  logic                   irq_overrun;
  logic                   irq_enable;
  logic                   irq_refused;
  logic                   irq_refused_enable;
  logic                   refused_set;

  logic [9:0]             word;
  logic                   setup;
  logic                   access;
  logic                   refused;
  logic [31:0]            read_value;
  logic                   write_ok;
  logic [3:0]             index;
  logic [1:0]             tone;
  logic                   is_nco_a;
  logic                   is_nco_b;
  logic                   is_delay_a;
  logic                   is_delay_b;
  logic                   is_tap_delay;
  logic                   command_count_ok;
  logic [7:0]             delay_a_read;
  logic [7:0]             delay_b_read;
  logic [7:0]             tap_delay_read;

  assign word   = paddr[11:2];
  assign setup  = psel && !penable;
  assign access = psel && penable;
  assign index  = word[3:0];
  assign tone   = word[1:0];

  assign is_nco_a     = (word[9:2] == REG_NCO_A[9:2]);
  assign is_nco_b     = (word[9:2] == REG_NCO_B[9:2]);
  assign is_delay_a   = (word[9:4] == REG_DELAY_A[9:4]) && (index != 4'd0);
  assign is_delay_b   = (word[9:4] == REG_DELAY_B[9:4]) && (index != 4'd0);
  assign is_tap_delay = (word[9:4] == REG_TAP_DELAY[9:4]);

  // ---------------------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------------------

  // These synchronizers follow the core reset rather than presetn, so that
  // CMD_BUSY stays true across an APB reset while core still acknowledges.
  // They take it as core_up, the core reset synchronized into pclk, whose
  // release falls on a pclk edge like every other reset of the domain.
  for (genvar k = 0; k < 3; k++) begin : g_ack_sync
    prx_sync u_sync (
      .clk   (clk),
      .rst_n (core_up),
      .d     (acknowledge[k]),
      .q     (acknowledge_seen[k])
    );
  end

  assign cmd_busy        = |(request | acknowledge_seen);
  assign start_in_flight = request[CMD_START] || acknowledge_seen[CMD_START];

  // ---------------------------------------------------------------------------
  // Status receive
  // ---------------------------------------------------------------------------

  prx_sync u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_toggle),
    .q     (status_toggle_seen)
  );

  // The first snapshot after presetn may repeat an overrun that was already
  // reported before the reset, so its event is dropped.
  assign overrun_set = (status_toggle_seen != status_ack) && status_primed && snap_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack       <= 1'b0;
      status_primed    <= 1'b0;
      st_running       <= 1'b0;
      st_protocol      <= PROTOCOL_A;
      st_period_valid  <= 1'b0;
      st_line_period   <= '0;
      st_tap_delay     <= '0;
      st_overrun_count <= '0;
    end else if (status_toggle_seen != status_ack) begin
      status_ack       <= status_toggle_seen;
      status_primed    <= 1'b1;
      st_running       <= snap_running;
      st_protocol      <= snap_protocol;
      st_period_valid  <= snap_period_valid;
      st_line_period   <= snap_line_period;
      st_tap_delay     <= snap_tap_delay;
      st_overrun_count <= snap_overrun_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Field rules
  // ---------------------------------------------------------------------------

  assign command_count_ok = !((pwdata[0] && pwdata[1]) || (pwdata[0] && pwdata[2]) || (pwdata[1] && pwdata[2]));

  always_comb begin
    refused = 1'b0;
    if (word == REG_CTRL) begin
      if (pwdata[2:0] != 3'b000) begin
        refused = !command_count_ok || cmd_busy || !core_up;
      end
    end else if (word == REG_FRAME) begin
      refused = start_in_flight || (pwdata[7:0] < SAMPLES_MIN);
    end else if (word == REG_CONFIG || is_nco_a || is_nco_b) begin
      refused = start_in_flight;
    end else if (is_delay_a || is_delay_b) begin
      refused = start_in_flight || (pwdata[7:0] == 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  // While core is in reset its status reads as after the reset, not as the
  // last snapshot before it.

  // Tap 0 has no delay register and reads 0
  always_comb begin
    delay_a_read   = '0;
    delay_b_read   = '0;
    tap_delay_read = '0;
    for (int t = 1; t < TAPS; t++) begin
      if (index == 4'(t)) begin
        delay_a_read   = cfg_delay_a[t];
        delay_b_read   = cfg_delay_b[t];
        tap_delay_read = st_tap_delay[t];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (word == REG_STATUS) begin
      read_value[0] = st_running && core_up;
      read_value[1] = st_protocol && core_up;
      read_value[2] = cmd_busy;
      read_value[3] = !core_up;
      read_value[4] = st_period_valid && core_up;
    end else if (word == REG_IRQ_STATUS) begin
      read_value[0] = irq_overrun;
      read_value[1] = irq_refused;
    end else if (word == REG_IRQ_ENABLE) begin
      read_value[0] = irq_enable;
      read_value[1] = irq_refused_enable;
    end else if (word == REG_CONFIG) begin
      read_value[0]     = cfg_line_locked;
      read_value[7:4]   = cfg_mu;
      read_value[10:8]  = cfg_cm_gain;
      read_value[15:12] = cfg_cm_shift;
    end else if (word == REG_FRAME) begin
      read_value[7:0]   = cfg_samples;
      read_value[15:8]  = cfg_symbols;
      read_value[23:16] = cfg_train;
    end else if (word == REG_OVERRUN_COUNT && core_up) begin
      read_value[15:0] = st_overrun_count;
    end else if (word == REG_LINE_PERIOD && core_up) begin
      read_value[15:0] = st_line_period;
    end else if (is_nco_a) begin
      read_value[23:0] = cfg_nco_a[tone];
    end else if (is_nco_b) begin
      read_value[23:0] = cfg_nco_b[tone];
    end else if (is_delay_a) begin
      read_value[7:0] = delay_a_read;
    end else if (is_delay_b) begin
      read_value[7:0] = delay_b_read;
    end else if (is_tap_delay && core_up) begin
      read_value[7:0] = tap_delay_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  // Read data and the refusal are registered in the setup phase and shown
  // in the access phase. A write takes effect at the end of the access.
  // These two have no reset, so that they still take the setup phase of the
  // first access after presetn, which can fall on the edge that releases the
  // synchronizer. PREADY is low only while the logic behind the port is in
  // reset; an access phase held by it registers both again, so that the
  // transfer completes by the field rules of the state it completes in, with
  // PSLVERR where they refuse it and nothing stored then (DR-18).
  always_ff @(posedge clk) begin
    if (setup || (access && !pready)) begin
      prdata  <= pwrite ? 32'd0 : read_value;
      pslverr <= pwrite && refused;
    end else begin
      pslverr <= 1'b0;
    end
  end

  assign pready   = rst_n;
  assign write_ok = access && pready && pwrite && !pslverr;

  // ---------------------------------------------------------------------------
  // Command requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (acknowledge_seen[k]) begin
          request[k] <= 1'b0;
        end else if (write_ok && word == REG_CTRL && pwdata[k]) begin
          request[k] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_line_locked <= CONFIG_RESET[0];
      cfg_mu          <= CONFIG_RESET[7:4];
      cfg_cm_gain     <= CONFIG_RESET[10:8];
      cfg_cm_shift    <= CONFIG_RESET[15:12];
      cfg_samples     <= FRAME_RESET[7:0];
      cfg_symbols     <= FRAME_RESET[15:8];
      cfg_train       <= FRAME_RESET[23:16];
      cfg_nco_a       <= '0;
      cfg_nco_b       <= '0;
      for (int t = 1; t < TAPS; t++) begin
        cfg_delay_a[t] <= 8'(8 * t);
        cfg_delay_b[t] <= 8'(8 * t);
      end
    end else if (write_ok) begin
      if (word == REG_CONFIG) begin
        cfg_line_locked <= pwdata[0];
        cfg_mu          <= pwdata[7:4];
        cfg_cm_gain     <= pwdata[10:8];
        cfg_cm_shift    <= pwdata[15:12];
      end
      if (word == REG_FRAME) begin
        cfg_samples <= pwdata[7:0];
        cfg_symbols <= pwdata[15:8];
        cfg_train   <= pwdata[23:16];
      end
      if (is_nco_a) begin
        cfg_nco_a[tone] <= pwdata[PHASE_BITS-1:0];
      end
      if (is_nco_b) begin
        cfg_nco_b[tone] <= pwdata[PHASE_BITS-1:0];
      end
      for (int t = 1; t < TAPS; t++) begin
        if (is_delay_a && index == 4'(t)) begin
          cfg_delay_a[t] <= pwdata[7:0];
        end
        if (is_delay_b && index == 4'(t)) begin
          cfg_delay_b[t] <= pwdata[7:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // A new overrun or refusal wins over a clear in the same cycle
  assign refused_set = access && pready && pslverr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_overrun        <= 1'b0;
      irq_enable         <= 1'b0;
      irq_refused        <= 1'b0;
      irq_refused_enable <= 1'b0;
    end else begin
      if (overrun_set) begin
        irq_overrun <= 1'b1;
      end else if (write_ok && word == REG_IRQ_STATUS && pwdata[0]) begin
        irq_overrun <= 1'b0;
      end
      if (refused_set) begin
        irq_refused <= 1'b1;
      end else if (write_ok && word == REG_IRQ_STATUS && pwdata[1]) begin
        irq_refused <= 1'b0;
      end
      if (write_ok && word == REG_IRQ_ENABLE) begin
        irq_enable         <= pwdata[0];
        irq_refused_enable <= pwdata[1];
      end
    end
  end

  assign irq = (irq_overrun && irq_enable) || (irq_refused && irq_refused_enable);

endmodule
