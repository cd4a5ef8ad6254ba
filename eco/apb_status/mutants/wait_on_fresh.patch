--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -88,7 +88,7 @@
   end
 
   // Hold a status read until the copy is fresh or the core domain is down
-  assign status_wait = psel & penable & ~pwrite & status_register & ~status_fresh_q & ~status_down;
+  assign status_wait = psel & penable & ~pwrite & status_register & status_fresh_q & ~status_down;
   assign pready = port_enable & ~status_wait;
 
   // Decode the register map
