diff --git a/rtl/part/prx_lane.sv b/rtl/part/prx_lane.sv
index e94cd81..aa16616 100644
--- a/rtl/part/prx_lane.sv
+++ b/rtl/part/prx_lane.sv
@@ -227,9 +227,10 @@ module prx_lane
   // Stage 4, sum of the channel
   // ---------------------------------------------------------------------------
 
-  // The sum starts from the difference with all fraction bits set and takes
-  // each product off, so that its integer part is d - (sum >>> 20) exactly
-  assign acc_base = s3_first ? {INIT_WIDTH'(diff_q), {WEIGHT_FRACTION{1'b1}}} : acc_q;
+  // The sum starts from the difference with every fraction bit set but the
+  // highest and takes each product off, so that its integer part is
+  // d - ((sum + 2^19) >>> 20) exactly: sum / 2^20 rounded to nearest, ties up
+  assign acc_base = s3_first ? {INIT_WIDTH'(diff_q), 1'b0, {(WEIGHT_FRACTION - 1){1'b1}}} : acc_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
