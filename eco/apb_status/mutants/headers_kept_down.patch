--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -143,7 +143,7 @@
       end
       HEADERS: begin
         status_register = 1'b1;
-        read_word = status_down ? 32'd0 : headers;
+        read_word = headers;
       end
       EXPORTS: begin
         status_register = 1'b1;
