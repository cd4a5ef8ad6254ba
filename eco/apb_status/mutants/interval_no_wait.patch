--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -150,7 +150,6 @@
         read_word = status_down ? 32'd0 : exports;
       end
       INTERVAL: begin
-        status_register = 1'b1;
         read_word = status_down ? 32'd0 : {16'd0, interval};
       end
       default: begin
