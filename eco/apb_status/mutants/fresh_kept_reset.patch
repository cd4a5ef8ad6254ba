--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -76,7 +76,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_seen_q <= 1'b0;
-      status_fresh_q <= 1'b0;
       status_idle_q <= 5'd0;
     end else if (status_updated) begin
       status_seen_q <= 1'b1;
