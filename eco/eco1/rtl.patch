--- a/rtl/top/prx_apb.sv
+++ b/rtl/top/prx_apb.sv
@@ -65,6 +65,9 @@
 
   logic                   irq_overrun;
   logic                   irq_enable;
+  logic                   irq_refused;
+  logic                   irq_refused_enable;
+  logic                   refused_set;
 
   logic [9:0]             word;
   logic                   setup;
@@ -205,8 +208,10 @@
       read_value[4] = st_period_valid && core_up;
     end else if (word == REG_IRQ_STATUS) begin
       read_value[0] = irq_overrun;
+      read_value[1] = irq_refused;
     end else if (word == REG_IRQ_ENABLE) begin
       read_value[0] = irq_enable;
+      read_value[1] = irq_refused_enable;
     end else if (word == REG_CONFIG) begin
       read_value[0]     = cfg_line_locked;
       read_value[7:4]   = cfg_mu;
@@ -324,23 +329,33 @@
   // Interrupt
   // ---------------------------------------------------------------------------
 
-  // A new overrun wins over a clear in the same cycle
+  // A new overrun or refusal wins over a clear in the same cycle
+  assign refused_set = access && pslverr;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_overrun <= 1'b0;
-      irq_enable  <= 1'b0;
+      irq_overrun        <= 1'b0;
+      irq_enable         <= 1'b0;
+      irq_refused        <= 1'b0;
+      irq_refused_enable <= 1'b0;
     end else begin
       if (overrun_set) begin
         irq_overrun <= 1'b1;
       end else if (write_ok && word == REG_IRQ_STATUS && pwdata[0]) begin
         irq_overrun <= 1'b0;
       end
+      if (refused_set) begin
+        irq_refused <= 1'b1;
+      end else if (write_ok && word == REG_IRQ_STATUS && pwdata[1]) begin
+        irq_refused <= 1'b0;
+      end
       if (write_ok && word == REG_IRQ_ENABLE) begin
-        irq_enable <= pwdata[0];
+        irq_enable         <= pwdata[0];
+        irq_refused_enable <= pwdata[1];
       end
     end
   end
 
-  assign irq = irq_overrun && irq_enable;
+  assign irq = (irq_overrun && irq_enable) || (irq_refused && irq_refused_enable);
 
 endmodule
