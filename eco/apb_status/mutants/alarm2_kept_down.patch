--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -135,7 +135,7 @@
       end
       ALARM2: begin
         status_register = 1'b1;
-        read_word = status_down ? 32'd0 : alarm_map[95:64];
+        read_word = alarm_map[95:64];
       end
       ALARM3: begin
         status_register = 1'b1;
