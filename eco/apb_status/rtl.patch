diff --git a/rtl/fis_apb.sv b/rtl/fis_apb.sv
index bf2a5e0..2308dcb 100644
--- a/rtl/fis_apb.sv
+++ b/rtl/fis_apb.sv
@@ -23,6 +23,7 @@ module fis_apb (
   input  logic         settings_load,
   input  logic         settings_done,
   input  logic         settings_clear,
+  input  logic         status_updated,
   input  logic         init_done,
   input  logic [127:0] alarm_map,
   input  logic [31:0]  headers,
@@ -55,15 +56,46 @@ module fis_apb (
   logic        clear_write;
   logic        fresh_q;
   logic [31:0] read_word;
+  logic        status_register;
+  logic        status_seen_q;
+  logic        status_fresh_q;
+  logic [4:0]  status_idle_q;
+  logic        status_down;
+  logic        status_wait;
+
+  localparam logic [4:0] STATUS_IDLE_LIMIT = 5'd20;
 
   assign index = paddr[11:2];
-  assign pready = port_enable;
   assign access = psel & penable & port_enable;
 
+  // Track the status copy. The first word after an APB reset may have been held
+  // through the reset, so the copy is fresh from the second word on. With no word
+  // for 20 cycles the core domain is taken as down and the copy reads as reset.
+  assign status_down = (status_idle_q == STATUS_IDLE_LIMIT);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_seen_q <= 1'b0;
+      status_fresh_q <= 1'b0;
+      status_idle_q <= 5'd0;
+    end else if (status_updated) begin
+      status_seen_q <= 1'b1;
+      status_fresh_q <= status_fresh_q | status_seen_q;
+      status_idle_q <= 5'd0;
+    end else if (!status_down) begin
+      status_idle_q <= status_idle_q + 5'd1;
+    end
+  end
+
+  // Hold a status read until the copy is fresh or the core domain is down
+  assign status_wait = psel & penable & ~pwrite & status_register & ~status_fresh_q & ~status_down;
+  assign pready = port_enable & ~status_wait;
+
   // Decode the register map
   always_comb begin
     mapped = 1'b1;
     writable = 1'b0;
+    status_register = 1'b0;
     read_word = 32'd0;
     case (index)
       ID: begin
@@ -74,7 +106,8 @@ module fis_apb (
         read_word = {31'd0, clear_pending};
       end
       STATUS: begin
-        read_word = {31'd0, init_done};
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : {31'd0, init_done};
       end
       WINDOW: begin
         writable = 1'b1;
@@ -93,25 +126,32 @@ module fis_apb (
         read_word = {19'd0, interval_length};
       end
       ALARM0: begin
-        read_word = alarm_map[31:0];
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : alarm_map[31:0];
       end
       ALARM1: begin
-        read_word = alarm_map[63:32];
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : alarm_map[63:32];
       end
       ALARM2: begin
-        read_word = alarm_map[95:64];
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : alarm_map[95:64];
       end
       ALARM3: begin
-        read_word = alarm_map[127:96];
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : alarm_map[127:96];
       end
       HEADERS: begin
-        read_word = headers;
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : headers;
       end
       EXPORTS: begin
-        read_word = exports;
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : exports;
       end
       INTERVAL: begin
-        read_word = {16'd0, interval};
+        status_register = 1'b1;
+        read_word = status_down ? 32'd0 : {16'd0, interval};
       end
       default: begin
         mapped = 1'b0;
diff --git a/rtl/fis_slice.sv b/rtl/fis_slice.sv
index 6098dce..16f552c 100644
--- a/rtl/fis_slice.sv
+++ b/rtl/fis_slice.sv
@@ -367,6 +367,7 @@ module fis_slice
   logic [STATUS_BITS-1:0] status_apb;
   logic                   status_request;
   logic                   status_acknowledge;
+  logic                   status_updated;
 
   assign status_core = {tables_ready, interval, exports, headers, alarm_map};
 
@@ -391,7 +392,7 @@ module fis_slice
     .held        (status_held),
     .acknowledge (status_acknowledge),
     .data        (status_apb),
-    .updated     ()
+    .updated     (status_updated)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -424,6 +425,7 @@ module fis_slice
     .settings_load   (settings_load),
     .settings_done   (settings_done),
     .settings_clear  (settings_held[69]),
+    .status_updated  (status_updated),
     .init_done       (status_apb[208]),
     .alarm_map       (status_apb[127:0]),
     .headers         (status_apb[159:128]),
