diff -ru a/rtl/top/prx_apb.sv b/rtl/top/prx_apb.sv
--- a/rtl/top/prx_apb.sv
+++ b/rtl/top/prx_apb.sv
@@ -54,6 +54,7 @@
   logic                   start_in_flight;
   logic                   status_toggle_seen;
   logic                   status_primed;
+  logic                   status_current;
   logic                   overrun_set;
 
   logic                   st_running;
@@ -156,6 +157,21 @@
     end
   end
 
+  // The snapshot words keep their state across a core reset, so the copies
+  // made during it and after it hold the state from before the reset until
+  // core sends its first snapshot. Its toggle restarts from 0, so that
+  // snapshot arrives as toggle 1. Until it has been copied the status reads
+  // as after the reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_current <= 1'b0;
+    end else if (!core_up) begin
+      status_current <= 1'b0;
+    end else if (status_toggle_seen != status_ack && status_toggle_seen) begin
+      status_current <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Field rules
   // ---------------------------------------------------------------------------
@@ -181,8 +197,8 @@
   // Read mux
   // ---------------------------------------------------------------------------
 
-  // While core is in reset its status reads as after the reset, not as the
-  // last snapshot before it.
+  // While core is in reset, and until the first snapshot after it, its
+  // status reads as after the reset, not as the last snapshot before it.
 
   // Tap 0 has no delay register and reads 0
   always_comb begin
@@ -201,11 +217,11 @@
   always_comb begin
     read_value = '0;
     if (word == REG_STATUS) begin
-      read_value[0] = st_running && core_up;
-      read_value[1] = st_protocol && core_up;
+      read_value[0] = st_running && status_current;
+      read_value[1] = st_protocol && status_current;
       read_value[2] = cmd_busy;
       read_value[3] = !core_up;
-      read_value[4] = st_period_valid && core_up;
+      read_value[4] = st_period_valid && status_current;
     end else if (word == REG_IRQ_STATUS) begin
       read_value[0] = irq_overrun;
       read_value[1] = irq_refused;
@@ -221,9 +237,9 @@
       read_value[7:0]   = cfg_samples;
       read_value[15:8]  = cfg_symbols;
       read_value[23:16] = cfg_train;
-    end else if (word == REG_OVERRUN_COUNT && core_up) begin
+    end else if (word == REG_OVERRUN_COUNT && status_current) begin
       read_value[15:0] = st_overrun_count;
-    end else if (word == REG_LINE_PERIOD && core_up) begin
+    end else if (word == REG_LINE_PERIOD && status_current) begin
       read_value[15:0] = st_line_period;
     end else if (is_nco_a) begin
       read_value[23:0] = cfg_nco_a[tone];
@@ -233,7 +249,7 @@
       read_value[7:0] = delay_a_read;
     end else if (is_delay_b) begin
       read_value[7:0] = delay_b_read;
-    end else if (is_tap_delay && core_up) begin
+    end else if (is_tap_delay && status_current) begin
       read_value[7:0] = tap_delay_read;
     end
   end
diff -ru a/rtl/top/prx_cmd_sync.sv b/rtl/top/prx_cmd_sync.sv
--- a/rtl/top/prx_cmd_sync.sv
+++ b/rtl/top/prx_cmd_sync.sv
@@ -21,6 +21,7 @@
   input  logic                    period_valid,
   input  logic [15:0]             line_period,
   input  logic [TAPS-1:1][7:0]    tap_delay,
+  input  logic                    tap_delay_hold,
   input  logic [15:0]             overrun_count,
   input  logic                    overrun_event,
 
@@ -41,6 +42,7 @@
   logic       status_ack_seen;
   logic       snapshot_free;
   logic       snapshot_clk;
+  logic       tap_snapshot_clk;
   logic       overrun_pending;
 
   // ---------------------------------------------------------------------------
@@ -107,10 +109,10 @@
   end
 
   // The snapshot's words have no reset, so that a core reset never changes
-  // them while the APB side copies them. The toggle's reset starts such a
-  // copy, at least two pclk edges later. During a reset the snapshot is
-  // free, so the words take the reset values of their sources at the next
-  // core edge, long before that copy.
+  // them while the APB side copies them. Core has no edge during a core
+  // reset, so the words keep the state from before it until the first
+  // snapshot after the release. The APB side shows none of them until it
+  // has copied that snapshot.
   prx_clock_gate u_snapshot_gate (
     .clk         (clk),
     .enable      (snapshot_free),
@@ -123,9 +125,22 @@
     snap_protocol      <= protocol;
     snap_period_valid  <= period_valid;
     snap_line_period   <= line_period;
-    snap_tap_delay     <= tap_delay;
     snap_overrun_count <= overrun_count;
     snap_overrun       <= overrun_pending || overrun_event;
   end
 
+  // The line unit loads line-locked delays by shifting them through the
+  // taps, so while it is busy the delays keep their last copy, taken
+  // before the load
+  prx_clock_gate u_tap_snapshot_gate (
+    .clk         (clk),
+    .enable      (snapshot_free && !tap_delay_hold),
+    .test_enable (test_mode),
+    .gated_clk   (tap_snapshot_clk)
+  );
+
+  always_ff @(posedge tap_snapshot_clk) begin
+    snap_tap_delay <= tap_delay;
+  end
+
 endmodule
diff -ru a/rtl/top/prx_sequencer.sv b/rtl/top/prx_sequencer.sv
--- a/rtl/top/prx_sequencer.sv
+++ b/rtl/top/prx_sequencer.sv
@@ -27,6 +27,7 @@
   output logic        frame_enable,
   output logic        line_enable,
   output logic        running,
+  output logic        line_running,
 
   // Line unit
   output logic        line_convert,
@@ -118,6 +119,10 @@
   assign frame_drained = flush_dump_seen && !dump_active && !stream_busy;
   assign running       = frame_enable && (state != S_IDLE);
 
+  // No period starts once the last flush has ended, so a line edge in the
+  // drain would close a short line
+  assign line_running  = running && (state != S_DRAIN);
+
   // The gates are open in reset and close in the first idle cycle, so that
   // gated registers also take their reset on a clock edge. A two-state
   // simulation that starts with the reset already low relies on this.
diff -ru a/rtl/top/prx_top.sv b/rtl/top/prx_top.sv
--- a/rtl/top/prx_top.sv
+++ b/rtl/top/prx_top.sv
@@ -95,6 +95,7 @@
   logic                                 frame_enable;
   logic                                 line_enable;
   logic                                 running;
+  logic                                 line_running;
   logic                                 line_convert;
   logic                                 convert;
   logic [7:0]                           cycle;
@@ -258,6 +259,7 @@
     .period_valid       (period_valid),
     .line_period        (line_period),
     .tap_delay          (tap_delay),
+    .tap_delay_hold     (line_busy),
     .overrun_count      (overrun_count),
     .overrun_event      (overrun_event),
     .status_toggle      (status_toggle),
@@ -292,6 +294,7 @@
     .frame_enable    (frame_enable),
     .line_enable     (line_enable),
     .running         (running),
+    .line_running    (line_running),
     .line_convert    (line_convert),
     .line_busy       (line_busy),
     .dump_active     (dump_active),
@@ -377,7 +380,7 @@
     .cfg_line_locked (cfg_line_locked),
     .cfg_delay_a     (cfg_delay_a),
     .cfg_delay_b     (cfg_delay_b),
-    .running         (running),
+    .running         (line_running),
     .protocol        (protocol),
     .segment_start   (segment_start),
     .period_start    (period_start),
