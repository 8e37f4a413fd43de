// -----------------------------------------------------------------------------
// prx_cmd_sync.sv  Core side of command and status handshakes
// -----------------------------------------------------------------------------

module prx_cmd_sync
  import prx_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Commands
  input  logic [2:0]              request,
  output logic [2:0]              acknowledge,
  input  logic [2:0]              accept,
  output logic [2:0]              command,

  // Status sources
  input  logic                    running,
  input  logic                    protocol,
  input  logic                    period_valid,
  input  logic [15:0]             line_period,
  input  logic [TAPS-1:1][7:0]    tap_delay,
  input  logic [15:0]             overrun_count,
  input  logic                    overrun_event,

  // Status snapshot
  output logic                    status_toggle,
  input  logic                    status_ack,
  output logic                    snap_running,
  output logic                    snap_protocol,
  output logic                    snap_period_valid,
  output logic [15:0]             snap_line_period,
  output logic [TAPS-1:1][7:0]    snap_tap_delay,
  output logic [15:0]             snap_overrun_count,
  output logic                    snap_overrun
);

  logic [2:0] request_seen;
  logic [2:0] take;
  logic       status_ack_seen;
  logic       snapshot_free;
  logic       snapshot_clk;
  logic       overrun_pending;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 3; k++) begin : g_request_sync
    prx_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (request[k]),
      .q     (request_seen[k])
    );
  end

  // One command is taken per cycle, lowest bit first
  always_comb begin
    take = request_seen & ~acknowledge & accept;
    if (take[CMD_START]) begin
      take[CMD_STOP]   = 1'b0;
      take[CMD_SWITCH] = 1'b0;
    end
    if (take[CMD_STOP]) begin
      take[CMD_SWITCH] = 1'b0;
    end
  end

  assign command = take;

  // Acknowledge rises on a take and falls with the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= '0;
    end else begin
      acknowledge <= (acknowledge & request_seen) | take;
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------

  prx_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  assign snapshot_free = (status_ack_seen == status_toggle);

  // A new snapshot is taken as soon as the APB side has copied the last
  // one, and is held still until that side answers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_toggle      <= 1'b0;
      overrun_pending    <= 1'b0;
    end else if (snapshot_free) begin
      status_toggle      <= !status_toggle;
      overrun_pending    <= 1'b0;
    end else if (overrun_event) begin
      overrun_pending    <= 1'b1;
    end
  end

  // The snapshot's words have no reset, so that a core reset never changes
  // them while the APB side copies them. The toggle's reset starts such a
  // copy, at least two pclk edges later. During a reset the snapshot is
  // free, so the words take the reset values of their sources at the next
  // core edge, long before that copy.
  prx_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_free),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_running       <= running;
    snap_protocol      <= protocol;
    snap_period_valid  <= period_valid;
    snap_line_period   <= line_period;
    snap_tap_delay     <= tap_delay;
    snap_overrun_count <= overrun_count;
    snap_overrun       <= overrun_pending || overrun_event;
  end

endmodule
