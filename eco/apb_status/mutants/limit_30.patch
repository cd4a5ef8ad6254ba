--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -63,7 +63,7 @@
   logic        status_down;
   logic        status_wait;
 
-  localparam logic [4:0] STATUS_IDLE_LIMIT = 5'd20;
+  localparam logic [4:0] STATUS_IDLE_LIMIT = 5'd30;
 
   assign index = paddr[11:2];
   assign access = psel & penable & port_enable;
