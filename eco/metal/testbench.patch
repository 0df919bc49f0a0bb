--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -19,6 +19,10 @@
   localparam logic [7:0] REG_REFUSED = 8'h05;
   localparam logic [7:0] REG_ERRORS = 8'h06;
 
+  // identification: 0x58, the revision and the staging depth
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [15:0] ID_VALUE = {8'h58, REVISION, 4'(DEPTH)};
+
   localparam logic [1:0] OP_READ = 2'd1;
   localparam logic [1:0] OP_WRITE = 2'd2;
 
@@ -488,10 +492,12 @@
     end
   endtask
 
-  // from edge E + 4 until reset acts again, cfg_in_ready is high exactly when the request register is empty
+  // from edge E + 4 until reset acts again, cfg_in_ready is high exactly when the request register is empty and the
+  // edge that closes the cycle does not reset it, so it is low in cycle A + 3
   // The register fills at the edge that takes a request and empties at the edge that loads its response, and reset
   // empties it from edge A + 4.
   task automatic check_ready_rule();
+    bit expected;
     bit loaded;
     loaded = dut_cfg_out_valid === 1'b1 && !response_held;
     if (in_reset(cycle)) begin
@@ -501,9 +507,10 @@
     end
     if (reset_end == NEVER ? cycle < reset_start + 4 : cycle >= reset_end + 4) begin
       ready_rule_cycles++;
-      if (dut_cfg_in_ready !== !request_full) begin
+      expected = !request_full && cycle != reset_start + 3;
+      if (dut_cfg_in_ready !== expected) begin
         if (ready_rule_failures == 0) begin
-          $display("cycle %0d: config_ready_rule: cfg_in_ready %b, request register full %b", cycle, dut_cfg_in_ready, request_full);
+          $display("cycle %0d: config_ready_rule: cfg_in_ready %b, request register full %b, reset acts at A + 4 = %0d", cycle, dut_cfg_in_ready, request_full, reset_start + 4);
         end
         ready_rule_failures++;
       end
@@ -1673,59 +1680,118 @@
     counter_end();
   endtask
 
-  // a request taken at edge A + 4, where reset acts, gets no response and changes nothing: a read of DROPPED_WORDS in
-  // the first round and a write of zero to PORT_ENABLE_LO in the second. Stray words on ports 24 to 31 run across the
-  // reset, and port 0 sends a cell from E + 4.
-  task automatic config_take_at_reset();
+  // requests offered around reset
+  // A write of PORT_ENABLE_LO is first offered at edge A + k, for k from 2 to 5. At A + 2 it is taken and executes at
+  // A + 3, and reset then restores the enable. At A + 3 it is taken and lost with no response, because its response
+  // would load at A + 4. At A + 4 and A + 5 cfg_in_ready is low, so it waits through reset, is taken at E + 5 and
+  // executes at E + 6.
+  task automatic config_offer_at_reset();
+    int a;
     int e;
-    int count;
     int takes;
-    int stop;
+    int count;
+    int take_edge;
     int enable;
-    int dropped;
-    int last;
-    int done;
-    counter_begin("config_take_at_reset");
-    for (int round = 0; round < 2; round++) begin
+    logic [15:0] value;
+    counter_begin("config_offer_at_reset");
+    for (int k = 2; k <= 5; k++) begin
       wait_quiet();
-      count = response_log.size();
       takes = take_log.size();
-      done = done_count[0];
-      for (int p = 24; p < 32; p++) begin
-        push_stray(p, 60);
-      end
-      stop = cycle + 61;
+      count = response_log.size();
+      value = 16'h0f00 + 16'(k);
       fork
         apply_reset(8);
         begin
-          wait_cycles(3);
-          request(round == 0 ? counter_read(EVENT_STRAY) : request_word(OP_WRITE, REG_ENABLE_LO, 16'h0000));
+          wait_cycles(k - 1);
+          request(request_word(OP_WRITE, REG_ENABLE_LO, value));
         end
       join
+      a = reset_start;
       e = reset_end;
-      counter_expect("requests taken", take_log.size() - takes, 1);
+      wait_configuration();
+      take_edge = k <= 3 ? a + k : e + 5;
+      counter_expect($sformatf("offered at A + %0d: requests taken", k), take_log.size() - takes, 1);
       if (take_log.size() > takes) begin
-        counter_expect("request taken at edge", take_log[takes], reset_start + 4);
+        counter_expect($sformatf("offered at A + %0d: taken at edge", k), take_log[takes], take_edge);
       end
-      counter_expect("responses across the reset", response_log.size() - count, 0);
-      push_idle(0, 2);
-      push_cell(0, 32, 0, random_address());
-      expect_cell(0, e + 4 + DEPTH, 32, e + 4 + DEPTH + 32, 1'b0);
-      access_at(request_word(OP_READ, REG_ENABLE_LO, 16'd0), e + 6, enable);
-      access_at(counter_read(EVENT_STRAY), e + 12, dropped);
-      wait_ports();
-      wait_cycles(DEPTH + 40);
+      counter_expect($sformatf("offered at A + %0d: responses", k), response_log.size() - count, k == 3 ? 0 : 1);
+      if (k == 2) begin
+        counter_response("write taken at A + 2", count, a + 3, OP_WRITE, REG_ENABLE_LO, value);
+      end else if (k > 3) begin
+        counter_response($sformatf("write offered at A + %0d", k), count, e + 6, OP_WRITE, REG_ENABLE_LO, value);
+      end
+      enable = response_log.size();
+      request(request_word(OP_READ, REG_ENABLE_LO, 16'd0));
       wait_configuration();
-      last = response_log.size();
-      request(counter_read(EVENT_STRAY));
-      request(counter_read(EVENT_REFUSED));
+      if (enable < response_log.size()) begin
+        counter_expect($sformatf("offered at A + %0d: PORT_ENABLE_LO", k), int'(response_log[enable].word[15:0]), k <= 3 ? 16'hffff : value);
+      end else begin
+        counter_expect($sformatf("offered at A + %0d: PORT_ENABLE_LO responses", k), 0, 1);
+      end
+      write_register(REG_ENABLE_LO, 16'hffff);
+    end
+    counter_end();
+  endtask
+
+  // a read of DROPPED_WORDS first offered at edge E + k, for k from 2 to 5, is taken at E + 5 and returns 0 at E + 6
+  // cfg_in_ready is checked in every cycle from A + 2 to E + 5. It is low from A + 3, whose closing edge resets the
+  // request register, to E + 3, high in E + 4 and low again in E + 5 after the take.
+  task automatic config_offer_at_release();
+    int a;
+    int e;
+    int takes;
+    int count;
+    bit expected;
+    counter_begin("config_offer_at_release");
+    for (int k = 2; k <= 5; k++) begin
+      wait_quiet();
+      takes = take_log.size();
+      count = response_log.size();
+      a = cycle + 1;
+      e = a + 8;
+      fork
+        apply_reset(8);
+        begin
+          wait_cycles(8 + k - 1);
+          request(counter_read(EVENT_STRAY));
+        end
+        begin
+          wait_cycles(3);
+          for (int c = a + 2; c <= e + 5; c++) begin
+            expected = c < a + 3 || c == e + 4;
+            if (cycle != c || dut_cfg_in_ready !== expected) begin
+              $display("cycle %0d: %s: round E + %0d: cfg_in_ready %b in cycle A + %0d, expected %b", cycle, counter_test, k, dut_cfg_in_ready, cycle - a, expected);
+              counter_passed = 1'b0;
+            end
+            if (c < e + 5) begin
+              @(tick);
+            end
+          end
+        end
+      join
+      counter_expect("reset released at edge", reset_end, e);
       wait_configuration();
-      counter_expect("responses after the reset", response_log.size() - count, 4);
-      counter_response("PORT_ENABLE_LO read", enable, e + 6, OP_READ, REG_ENABLE_LO, 16'hffff);
-      counter_response("DROPPED_WORDS read", dropped, e + 12, OP_READ, REG_DROPPED, 8 * 6);
-      counter_expect("DROPPED_WORDS at the end", int'(response_log[last].word[15:0]), 8 * (stop - (e + 10) + 1));
-      counter_expect("REFUSED_CELLS at the end", int'(response_log[last + 1].word[15:0]), 0);
-      counter_expect("cells done on port 0", done_count[0] - done, 1);
+      counter_expect($sformatf("offered at E + %0d: requests taken", k), take_log.size() - takes, 1);
+      if (take_log.size() > takes) begin
+        counter_expect($sformatf("offered at E + %0d: taken at edge", k), take_log[takes], e + 5);
+      end
+      counter_response($sformatf("read offered at E + %0d", k), count, e + 6, OP_READ, REG_DROPPED, 0);
+    end
+    counter_end();
+  endtask
+
+  // the identification register holds the revision in bits 7:4
+  task automatic config_revision();
+    int target;
+    int index;
+    counter_begin("config_revision");
+    wait_quiet();
+    target = cycle + 4;
+    access_at(request_word(OP_READ, REG_ID, 16'd0), target, index);
+    wait_configuration();
+    counter_response("identification read", index, target, OP_READ, REG_ID, ID_VALUE);
+    if (index < response_log.size()) begin
+      counter_expect("revision", int'(response_log[index].word[7:4]), int'(REVISION));
     end
     counter_end();
   endtask
@@ -1741,7 +1807,6 @@
     counter_read_sum();
     counter_read_reset();
     counter_reset_traffic();
-    config_take_at_reset();
     write_register(REG_THRESHOLD, 16'(DEPTH));
     write_register(REG_ENABLE_HI, 16'hffff);
     wait_quiet();
@@ -1760,8 +1825,16 @@
     logic [31:0] word;
     totals_valid = 1'b0;
 
+    // revision, and requests offered around reset
+    config_revision();
+    config_offer_at_reset();
+    config_offer_at_release();
+    if (counter_failures != 0) begin
+      fail($sformatf("%0d tests of the revision and of requests around reset failed", counter_failures));
+    end
+
     // reset values
-    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, 16'h5800 + 16'(DEPTH)));
+    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, ID_VALUE));
     request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'hffff));
     request_expect(request_word(OP_READ, REG_ENABLE_HI, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_HI, 16'hffff));
     request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH)));
@@ -1786,7 +1859,7 @@
     request_expect(request_word(OP_READ, 8'hff, 16'd0), response_word(OP_READ, 1'b1, 8'hff, 16'd0));
     request_expect(request_word(OP_WRITE, 8'h40, 16'h0001), response_word(OP_WRITE, 1'b1, 8'h40, 16'd0));
     request_expect(request_word(OP_WRITE, REG_ID, 16'h1111), response_word(OP_WRITE, 1'b1, REG_ID, 16'd0));
-    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, 16'h5800 + 16'(DEPTH)));
+    request_expect(request_word(OP_READ, REG_ID, 16'd0), response_word(OP_READ, 1'b0, REG_ID, ID_VALUE));
     request_expect(request_word(OP_WRITE, REG_DROPPED, 16'h1234), response_word(OP_WRITE, 1'b0, REG_DROPPED, 16'd0));
     request_expect(request_word(OP_READ, REG_ENABLE_LO, 16'd0), response_word(OP_READ, 1'b0, REG_ENABLE_LO, 16'h1234));
     count = take_log.size();
