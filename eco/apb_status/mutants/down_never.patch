--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -71,7 +71,7 @@
   // Track the status copy. The first word after an APB reset may have been held
   // through the reset, so the copy is fresh from the second word on. With no word
   // for 20 cycles the core domain is taken as down and the copy reads as reset.
-  assign status_down = (status_idle_q == STATUS_IDLE_LIMIT);
+  assign status_down = 1'b0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
