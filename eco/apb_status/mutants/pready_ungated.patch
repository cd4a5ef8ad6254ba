--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -89,7 +89,7 @@
 
   // Hold a status read until the copy is fresh or the core domain is down
   assign status_wait = psel & penable & ~pwrite & status_register & ~status_fresh_q & ~status_down;
-  assign pready = port_enable & ~status_wait;
+  assign pready = port_enable;
 
   // Decode the register map
   always_comb begin
