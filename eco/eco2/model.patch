diff --git a/model/prx_model_pkg.sv b/model/prx_model_pkg.sv
index 325fd99..327e906 100644
--- a/model/prx_model_pkg.sv
+++ b/model/prx_model_pkg.sv
@@ -260,7 +260,7 @@ package prx_model_pkg;
               weights[c][t] = int'(saturate(longint'(weights[c][t]) + ((longint'(error_prev[c]) * taps_prev[t]) >>> shift), 24));
         end
         sum_value[c]  = sum;
-        y_value[c]    = int'(saturate(longint'(diff_value[c]) - (sum >>> 20), 16));
+        y_value[c]    = int'(saturate(longint'(diff_value[c]) - ((sum + (longint'(1) <<< 19)) >>> 20), 16));
         error_prev[c] = y_value[c];
       end
 
