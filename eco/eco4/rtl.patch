diff -ru a/rtl/top/prx_sequencer.sv b/rtl/top/prx_sequencer.sv
--- a/rtl/top/prx_sequencer.sv
+++ b/rtl/top/prx_sequencer.sv
@@ -119,9 +119,11 @@
   assign frame_drained = flush_dump_seen && !dump_active && !stream_busy;
   assign running       = frame_enable && (state != S_IDLE);
 
-  // No period starts once the last flush has ended, so a line edge in the
-  // drain would close a short line
-  assign line_running  = running && (state != S_DRAIN);
+  // Line edges count only while a period runs, from a segment's start,
+  // which sets the period kind, to the end of its flush, which clears it,
+  // and never in the drain. An edge in a frame's load or in a protocol
+  // switch would close a line that no period start has counted.
+  assign line_running  = running && (state != S_DRAIN) && (kind != KIND_NONE);
 
   // The gates are open in reset and close in the first idle cycle, so that
   // gated registers also take their reset on a clock edge. A two-state
