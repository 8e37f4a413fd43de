diff -ru a/rtl/top/prx_sequencer.sv b/rtl/top/prx_sequencer.sv
--- a/rtl/top/prx_sequencer.sv
+++ b/rtl/top/prx_sequencer.sv
@@ -119,9 +119,11 @@
   assign frame_drained = flush_dump_seen && !dump_active && !stream_busy;
   assign running       = frame_enable && (state != S_IDLE);
 
-  // No period starts once the last flush has ended, so a line edge in the
-  // drain would close a short line
-  assign line_running  = running && (state != S_DRAIN);
+  // Periods run only while a segment has a period kind, from its segment
+  // start to its segment end. A line edge outside them, in a frame's load,
+  // a protocol switch or the drain, would close a line that no period
+  // start has counted.
+  assign line_running  = running && (kind != KIND_NONE);
 
   // The gates are open in reset and close in the first idle cycle, so that
   // gated registers also take their reset on a clock edge. A two-state
