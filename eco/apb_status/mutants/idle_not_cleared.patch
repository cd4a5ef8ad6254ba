--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -81,7 +81,6 @@
     end else if (status_updated) begin
       status_seen_q <= 1'b1;
       status_fresh_q <= status_fresh_q | status_seen_q;
-      status_idle_q <= 5'd0;
     end else if (!status_down) begin
       status_idle_q <= status_idle_q + 5'd1;
     end
