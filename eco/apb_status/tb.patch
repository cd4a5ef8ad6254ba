--- a/tb/fis_slice_tb.sv
+++ b/tb/fis_slice_tb.sv
@@ -10,9 +10,12 @@
   localparam real APB_NS = 10.0;
   localparam int  QUEUE_DEPTH = 12;
   localparam int  LATENCY = 9;
-  localparam int  RING = 256;
+  localparam int  RING = 512;
   localparam int  READY_EDGES = 160;
   localparam int  CLEAR_APB_CYCLES = 20;
+  localparam int  STATUS_IDLE_CYCLES = 20;
+  localparam int  STATUS_WAIT_CYCLES = 40;
+  localparam int  PREADY_RELEASE_EDGES = 8;
 
   localparam bit [11:0] A_ID        = 12'h000;
   localparam bit [11:0] A_CTRL      = 12'h004;
@@ -101,6 +104,7 @@
     bit         interval_known;
     bit         init_known;
     bit         alarm_known;
+    bit         sent;
   } snapshot_t;
 
   typedef struct {
@@ -157,6 +161,13 @@
   bit              apb_up = 0;
   bit              apb_checks = 0;
   int              apb_release_edges = 0;
+  realtime         apb_release_time = 0;
+  realtime         apb_ready_time = 0;
+
+  // Status copy as the bench can bound it
+  bit              copy_fresh_sure = 0;
+  int              apb_wait_edges = 0;
+  realtime         apb_done_time = 0;
 
   // Interval counter of the model
   bit              counting = 0;
@@ -274,6 +285,10 @@
     s.init_done = core_up;
     s.alarm = cusum.alarm;
     s.counts_known = core_low_edges == 0 || core_low_edges >= 5;
+
+    // Only a state from before the logic reset can be sent, and the counters then still hold
+    s.sent = core_low_edges <= 2;
+    if (s.sent) s.counts_known = 1;
     s.interval_known = cusum_sync && s.counts_known && (position > 3 || interval == 0);
     s.init_known = s.counts_known && !(core_released && !core_up) &&
                    !(core_up && edge_count - ready_edge < 4);
@@ -282,17 +297,47 @@
     ring_next = (ring_next + 1) % RING;
   endfunction
 
-  // Check one status read against the core's recent history
+  function automatic bit status_register(bit [11:0] address);
+    bit [11:0] word = {address[11:2], 2'b00};
+    return word == A_STATUS || (word >= A_ALARM0 && word <= A_NUMBER);
+  endfunction
+
+  // The copy may be down once no word can have come for 20 APB cycles. The last word before a core
+  // reset was loaded at most 10 APB cycles before it, and a word in flight lands within 3 more.
+  function automatic bit copy_down_possible(realtime stamp);
+    return core_low_edges >= 3 &&
+           stamp >= core_reset_time + (STATUS_IDLE_CYCLES - 10) * APB_NS - 3 * period_ns - 0.5 &&
+           stamp >= apb_release_time + STATUS_IDLE_CYCLES * APB_NS;
+  endfunction
+
+  function automatic bit copy_down_sure(realtime stamp);
+    return core_low_edges >= 3 && apb_up &&
+           stamp >= core_reset_time + (STATUS_IDLE_CYCLES + 5) * APB_NS &&
+           stamp >= apb_ready_time + (STATUS_IDLE_CYCLES + 2) * APB_NS;
+  endfunction
+
+  // A status read may wait until two words have come after an APB reset, and the copy goes down
+  // 20 APB cycles after the last word; 40 APB cycles bound both from the later of the APB domain's
+  // rise and the last core reset or release.
+  function automatic bit status_wait_allowed(realtime stamp);
+    realtime from = apb_ready_time;
+    if (core_reset_time > from) from = core_reset_time;
+    if (core_release_time > from) from = core_release_time;
+    return !copy_fresh_sure && !copy_down_sure(stamp) && stamp < from + STATUS_WAIT_CYCLES * APB_NS;
+  endfunction
+
+  // Check one status read against the words the core may have sent
   function automatic bit status_matches(bit [11:0] address, bit [31:0] value, realtime stamp);
     realtime oldest = stamp - 10 * APB_NS - 3 * period_ns;
-    bit      any = 0;
+    realtime held_oldest = core_reset_time - 10 * APB_NS - 3 * period_ns;
+    bit      held = core_reset_time > 0 && stamp < core_reset_time + (STATUS_IDLE_CYCLES + 5) * APB_NS;
     for (int i = 0; i < RING; i++) begin
       snapshot_t s = ring[i];
       bit        known;
       bit [31:0] expected;
-      if (s.stamp < oldest || s.stamp > stamp || s.stamp == 0) continue;
-      any = 1;
-      case (address)
+      if (s.stamp == 0 || !s.sent || s.stamp > stamp) continue;
+      if (s.stamp < oldest && !(held && s.stamp >= held_oldest && s.stamp <= core_reset_time)) continue;
+      case ({address[11:2], 2'b00})
         A_STATUS:  begin known = s.init_known; expected = {31'd0, s.init_done}; end
         A_HEADERS: begin known = s.counts_known; expected = s.headers; end
         A_EXPORTS: begin known = s.counts_known; expected = s.exports; end
@@ -304,7 +349,7 @@
       endcase
       if (!known || expected == value) return 1;
     end
-    return !any;
+    return value == 0 && copy_down_possible(stamp);
   endfunction
 
   // Every header takes the old WINDOW up to some header and the new one after it
@@ -634,13 +679,19 @@
   task automatic apb_edge();
     bit rst_low = apb_presetn !== 1'b1;
     bit access = apb_psel && apb_penable;
+    bit status_read = access && !apb_pwrite && status_register(apb_paddr);
 
     if (rst_low) begin
       apb_low_edges++;
       apb_release_edges = 0;
+      copy_fresh_sure = 0;
     end else begin
-      if (apb_low_edges > 0) apb_release_edges = 1;
-      else if (apb_release_edges > 0) apb_release_edges++;
+      if (apb_low_edges > 0) begin
+        apb_release_edges = 1;
+        apb_release_time = $realtime;
+      end else if (apb_release_edges > 0) begin
+        apb_release_edges++;
+      end
       apb_low_edges = 0;
     end
 
@@ -660,18 +711,36 @@
 
     if (apb_checks && apb_low_edges >= 3 && (apb_pready !== 1'b0 || apb_prdata !== '0))
       fail($sformatf("APB pready %b prdata %h during reset", apb_pready, apb_prdata));
-    if (!apb_up && apb_low_edges == 0 && apb_pready === 1'b1) begin
+    // A status read set up before the rise may hide it, so then take its latest edge
+    if (!apb_up && apb_low_edges == 0 &&
+        (apb_pready === 1'b1 || (status_read && apb_release_edges >= PREADY_RELEASE_EDGES))) begin
       apb_up = 1;
+      apb_ready_time = $realtime;
       // Count from the edge after which pready rose, one APB cycle before this one
       if (change_pending && !change_dated) begin
         change_dated = 1;
         change_commit = $realtime + 9 * APB_NS + 3 * period_ns;
       end
     end
-    if (apb_checks && !apb_up && apb_release_edges > 8)
+    if (apb_checks && !apb_up && apb_release_edges > PREADY_RELEASE_EDGES)
       fail("apb_pready low 8 edges after the APB reset release");
-    if (apb_checks && apb_up && access && apb_pready !== 1'b1)
-      fail("apb_pready low in an access phase");
+
+    // Two words after the APB reset with the core running end every wait until the next APB reset
+    if (apb_up && !copy_fresh_sure && core_low_edges == 0 && core_rst_n === 1'b1 &&
+        $realtime >= apb_ready_time + STATUS_WAIT_CYCLES * APB_NS &&
+        $realtime >= core_release_time + STATUS_WAIT_CYCLES * APB_NS)
+      copy_fresh_sure = 1;
+
+    // Only a status read waits, and only while the copy may be short of its second word
+    if (apb_checks && apb_up && access && apb_pready !== 1'b1) begin
+      if (!status_read)
+        fail($sformatf("apb_pready low in an access phase at %h, %s", apb_paddr,
+                       apb_pwrite ? "a write" : "not a status register"));
+      else if (!status_wait_allowed($realtime))
+        fail($sformatf("status read at %h waits %0d APB cycles after the rise of apb_pready, copy %s",
+                       apb_paddr, int'(($realtime - apb_ready_time) / APB_NS),
+                       copy_fresh_sure ? "fresh" : copy_down_sure($realtime) ? "down" : "past its bound"));
+    end
     if (apb_checks && apb_low_edges == 0 && !(access && !apb_pwrite) && apb_prdata !== '0)
       fail($sformatf("apb_prdata %h outside a read access", apb_prdata));
 
@@ -709,7 +778,13 @@
     apb_pwdata = write ? data : bench_rng.next();
     @(negedge apb_pclk);
     apb_penable = 1;
-    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
+    apb_wait_edges = 0;
+    forever begin
+      @(posedge apb_pclk);
+      if (apb_pready === 1'b1) break;
+      apb_wait_edges++;
+    end
+    apb_done_time = $realtime;
     rdata = apb_prdata;
     slverr = apb_pslverr === 1'b1;
     if ($isunknown({apb_pslverr, write ? 32'd0 : apb_prdata}))
@@ -762,7 +837,7 @@
       end
       default: begin
         if (!status_matches(word, value, $realtime))
-          fail($sformatf("register %h reads %h, not a value of the last 10 APB cycles", word, value));
+          fail($sformatf("register %h reads %h, not a value the status copy can hold", word, value));
         return;
       end
     endcase
@@ -1749,6 +1824,18 @@
     apb_check_status();
   endtask
 
+  task automatic wait_pready();
+    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
+  endtask
+
+  // No word can have come before the APB logic left reset, so a status read at the first chance
+  // waits. A read set up at the release is held by the reset anyway, and then the APB logic leaves
+  // reset at the fourth edge from the release at the latest, so the read must not end by the fifth.
+  task automatic check_first_wait(bit [11:0] address, bit from_release);
+    if (from_release ? apb_done_time < apb_release_time + 4.5 * APB_NS : apb_wait_edges == 0)
+      fail($sformatf("status read at %h at the first chance after an APB reset did not wait", address));
+  endtask
+
   // Resets at their minimum length, stepped across the register copies
   // The copies run freely and the bench cannot see them, so each reset starts a fixed time after
   // the last release plus one more step, and the steps span more than one round of either copy.
@@ -1778,11 +1865,12 @@
   // after the release, or in the first cycle with pready high. The write leaves WINDOW alone,
   // because the model cannot hold a second WINDOW change behind the reset's own.
   task automatic apb_first_access(int step);
-    if (step % 2 == 1) begin
-      do @(posedge apb_pclk); while (apb_pready !== 1'b1);
-    end
+    if (step % 2 == 1) wait_pready();
     case (step % 4)
-      0, 1: apb_check(step % 8 < 4 ? A_WINDOW : A_STATUS);
+      0, 1: begin
+        apb_check(step % 8 < 4 ? A_WINDOW : A_STATUS);
+        if (step % 8 >= 4) check_first_wait(A_STATUS, step % 2 == 0);
+      end
       default: apb_write(A_DRIFT, 32'(bench_rng.below(65536)));
     endcase
   endtask
@@ -1905,6 +1993,136 @@
     check_ready_offers(1);
   endtask
 
+  // reset_core_held: status reads with the core domain held in reset
+  localparam int HELD_TRIALS = 8;
+
+  function automatic bit [11:0] status_address(int i);
+    case (i % 8)
+      0: return A_STATUS;
+      5: return A_HEADERS;
+      6: return A_EXPORTS;
+      7: return A_NUMBER;
+      default: return A_ALARM0 + 12'(4 * (i % 8 - 1));
+    endcase
+  endfunction
+
+  // Read a status register that must read its reset value at once
+  task automatic check_down(bit [11:0] address, string when);
+    bit [31:0] value;
+    apb_read(address, value);
+    if (value !== 0 || apb_wait_edges != 0)
+      fail($sformatf("register %h reads %h after %0d wait cycles %s, expected 0 at once", address, value,
+                     apb_wait_edges, when));
+  endtask
+
+  task automatic test_reset_core_held();
+    bit [31:0] value;
+    bit        kept_seen;
+    phase_traffic();
+    apb_write(A_THRESHOLD, 2);
+    apb_write(A_DRIFT, 0);
+    apb_write(A_INTERVAL, 1);
+    wait_apb(15);
+    core_reset(8.0);
+    wait_ready();
+
+    // Long core reset under traffic, status reads back to back from its start
+    for (int trial = 0; trial < HELD_TRIALS; trial++) begin
+      realtime start;
+      source = SRC_RANDOM;
+      wait_core(1500 + bench_rng.below(500));
+      wait_apb(bench_rng.below(7));
+      #(0.05 + trial * APB_NS / HELD_TRIALS);
+      $display("reset_core_held: long core reset %0d, %0d headers", trial, header_count);
+      core_rst_n = 0;
+      start = $realtime;
+      kept_seen = 0;
+      for (int i = 0; $realtime < start + 60 * APB_NS; i++) begin
+        bit [11:0] address = i % 2 == 0 ? A_HEADERS : status_address(i / 2 + trial);
+        apb_check(address);
+        if (address == A_HEADERS && apb_done_time < start + 8 * APB_NS) kept_seen = 1;
+      end
+      if (!kept_seen) fail("no HEADERS read in the first 8 APB cycles of the core reset");
+      for (int i = 0; i < 8; i++) check_down(status_address(i), "with the core held in reset");
+      apb_check(A_CTRL);
+      apb_check(A_WINDOW);
+      core_rst_n = 1;
+      source = SRC_IDLE;
+      wait_ready();
+      apb_check_status();
+    end
+
+    // APB reset with the core held, every status register read at the first chance
+    source = SRC_IDLE;
+    core_rst_n = 0;
+    wait (core_low_edges >= 3);
+    wait_apb(30);
+    for (int step = 0; step < 16; step++) begin
+      bit [11:0] address = status_address(step / 2);
+      realtime   from;
+      realtime   ready;
+      #(0.05 + step * period_ns);
+      $display("reset_core_held: APB reset %0d with the core held, first read at %h", step, address);
+      apb_reset(8.0);
+      if (step % 2 == 1) wait_pready();
+      ready = $realtime;
+      apb_read(address, value);
+
+      // Without a sight of the rise, the APB logic leaves reset at the third or fourth release edge
+      from = step % 2 == 1 ? ready : apb_release_time + 3 * APB_NS;
+      if (value !== 0)
+        fail($sformatf("register %h reads %h after an APB reset with the core held, expected 0",
+                       address, value));
+      check_first_wait(address, step % 2 == 0);
+
+      // The copy goes down 20 APB cycles after the rise of apb_pready
+      if (apb_done_time < from + (STATUS_IDLE_CYCLES - 0.5) * APB_NS ||
+          apb_done_time > from + (STATUS_IDLE_CYCLES + (step % 2 == 1 ? 0.5 : 1.5)) * APB_NS)
+        fail($sformatf("status read at %h ended %0.1f APB cycles after the %s, not when the copy goes down",
+                       address, (apb_done_time - from) / APB_NS,
+                       step % 2 == 1 ? "rise of apb_pready" : "earliest rise"));
+      check_down(address, "the copy is down");
+      check_down(status_address(step / 2 + 3), "the copy is down");
+      wait_apb(bench_rng.below(5));
+    end
+
+    // Other registers and writes of status registers never wait after an APB reset
+    for (int step = 0; step < 4; step++) begin
+      apb_reset(8.0);
+      wait_pready();
+      if (step % 2 == 0) apb_write(status_address(step), bench_rng.next(), 1);
+      else apb_check(A_ID);
+      if (apb_wait_edges != 0)
+        fail($sformatf("%s waited %0d cycles after an APB reset",
+                       step % 2 == 0 ? "a status write" : "an ID read", apb_wait_edges));
+      apb_check_settings();
+      wait_apb(25);
+      check_down(status_address(step), "the copy is down");
+    end
+
+    // Core released with the copy down
+    core_rst_n = 1;
+    fork
+      wait_ready();
+      repeat (12) apb_check(A_STATUS);
+    join
+    source = SRC_RANDOM;
+    wait_core(1000);
+    apb_check_status();
+
+    // APB reset with the core running, every status register read at the first chance
+    for (int step = 0; step < 16; step++) begin
+      wait_core(200 + bench_rng.below(100));
+      #(0.05 + step * period_ns);
+      apb_reset(8.0);
+      if (step % 2 == 1) wait_pready();
+      apb_check(status_address(step / 2));
+      check_first_wait(status_address(step / 2), step % 2 == 0);
+      apb_check_status();
+    end
+    source = SRC_IDLE;
+  endtask
+
   task automatic run_test(string name);
     deadline = $realtime + 200000 * period_ns;
     case (name)
@@ -1924,6 +2142,7 @@
       "reset_apb_phase":  test_reset_apb_phase();
       "reset_both_phase": test_reset_both_phase();
       "reset_start":  test_reset_start();
+      "reset_core_held": test_reset_core_held();
       "long":         begin deadline = 1.0e12; test_long(); end
       default:        fail({"no run named ", name});
     endcase
@@ -1994,8 +2213,19 @@
     end
     wait_ready();
 
-    run_test(test_name);
-    drain();
+    // Run each test of a list joined by +, so that one sign-off run can hold two
+    begin
+      string name = "";
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i < test_name.len() && test_name[i] != "+") begin
+          name = {name, test_name.substr(i, i)};
+        end else if (name.len() > 0) begin
+          run_test(name);
+          drain();
+          name = "";
+        end
+      end
+    end
 
     $display("verdicts: %0d PASS, %0d NEW, %0d MISS, %0d OUT_OF_WINDOW, %0d BAD_FLAGS, %0d with alarm",
              code_count[0], code_count[1], code_count[2], code_count[3], code_count[4], alarm_count);
