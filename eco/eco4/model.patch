--- a/model/prx_model_pkg.sv
+++ b/model/prx_model_pkg.sv
@@ -67,6 +67,7 @@
     local prx_cfg_t cfg;
     local int       active_protocol;
     local bit       frame_running;
+    local bit       segment_running;
     local int       segment_samples;
     local int       symbol_sample;
     local int       symbol_index;
@@ -119,6 +120,7 @@
       symbols_dumped    = 0;
       active_protocol   = 0;
       frame_running     = 0;
+      segment_running   = 0;
       segment_samples   = 0;
       symbol_sample     = 0;
       symbol_index      = 0;
@@ -183,6 +185,8 @@
             accumulators[c][k] = 0;
         accumulators_live = 0;
       end
+      // The segment's periods end with its flush, in a frame as at its end
+      segment_running = 0;
       if (frame_end)
         frame_running = 0;
     endfunction
@@ -300,8 +304,11 @@
     // Line period
     // -------------------------------------------------------------------------
 
+    // An edge is taken only while a segment's periods run, from its start
+    // to its flush (specification 2.8). One after a flush is ignored until
+    // the next segment starts, and one while no frame runs as well.
     function void line_edge();
-      if (!frame_running)
+      if (!segment_running)
         return;
       if (!line_armed) begin
         line_armed = 1;
@@ -438,6 +445,7 @@
     endfunction
 
     local function void begin_segment();
+      segment_running   = 1;
       segment_samples   = 0;
       symbol_sample     = 0;
       symbol_index      = 0;
