--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -22,6 +22,11 @@
   localparam logic [1:0] OP_READ = 2'd1;
   localparam logic [1:0] OP_WRITE = 2'd2;
 
+  // event kinds of the counter tests, numbered as their counters
+  localparam int EVENT_STRAY = 0;
+  localparam int EVENT_REFUSED = 1;
+  localparam int EVENT_ERROR = 2;
+
   typedef struct packed {
     logic        valid;
     logic        sop;
@@ -38,6 +43,7 @@
   typedef struct packed {
     logic [31:0] word;
     int          loaded;
+    int          taken;
   } response_t;
 
   typedef struct packed {
@@ -216,6 +222,21 @@
   int          writes_seen;
   int          dones_seen;
   int          errors_seen;
+  int          counter_reads [3];
+  bit          counter_saturated;
+
+  // counter tests
+  string       counter_test;
+  bit          counter_passed;
+  int          counter_failures;
+  int          injected [3];
+
+  // request register as seen at the configuration ports
+  bit          request_full;
+  bit          request_taken;
+  bit          response_held;
+  int          ready_rule_cycles;
+  int          ready_rule_failures;
 
   // with +scan_period_ns the core runs from scan_clk through the clock mux, and clk stays low
   // clk falls before scan_clock is set, so that neither core clock rises at time zero
@@ -467,6 +488,34 @@
     end
   endtask
 
+  // from edge E + 4 until reset acts again, cfg_in_ready is high exactly when the request register is empty
+  // The register fills at the edge that takes a request and empties at the edge that loads its response, and reset
+  // empties it from edge A + 4.
+  task automatic check_ready_rule();
+    bit loaded;
+    loaded = dut_cfg_out_valid === 1'b1 && !response_held;
+    if (in_reset(cycle)) begin
+      request_full = 1'b0;
+    end else begin
+      request_full = request_taken || (request_full && !loaded);
+    end
+    if (reset_end == NEVER ? cycle < reset_start + 4 : cycle >= reset_end + 4) begin
+      ready_rule_cycles++;
+      if (dut_cfg_in_ready !== !request_full) begin
+        if (ready_rule_failures == 0) begin
+          $display("cycle %0d: config_ready_rule: cfg_in_ready %b, request register full %b", cycle, dut_cfg_in_ready, request_full);
+        end
+        ready_rule_failures++;
+      end
+    end
+  endtask
+
+  // handshakes at the next edge, once the bench has driven its inputs
+  task automatic sample_ready_rule();
+    request_taken = cfg_in_valid && dut_cfg_in_ready === 1'b1;
+    response_held = dut_cfg_out_valid === 1'b1 && !cfg_out_ready;
+  endtask
+
   // first word at its bank within 6 cycles of the start decision
   task automatic check_first_words();
     first_word_t entry;
@@ -623,7 +672,9 @@
     if (response_taken) begin
       response.word = dut_cfg_out_data;
       response.loaded = response_loaded;
+      response.taken = cycle + 1;
       response_log.push_back(response);
+      count_response(dut_cfg_out_data);
       if (expected_queue.size() == 0) begin
         fail("response without a request");
       end
@@ -635,6 +686,23 @@
     end
   endtask
 
+  // counter reads add up to the events since reset, unless a write has cleared a counter
+  task automatic count_response(input logic [31:0] word);
+    int counter;
+    counter = int'(word[23:16]) - int'(REG_DROPPED);
+    if (word[29] || counter < 0 || counter > 2) begin
+      return;
+    end
+    if (word[31:30] == OP_READ) begin
+      counter_reads[counter] += int'(word[15:0]);
+      if (word[15:0] == 16'hffff) begin
+        counter_saturated = 1'b1;
+      end
+    end else begin
+      totals_valid = 1'b0;
+    end
+  endtask
+
   // reset acts: requests and expectations in flight are lost
   task automatic reset_acted();
     request_t entry;
@@ -652,6 +720,10 @@
     dones_seen = 0;
     errors_seen = 0;
     totals_valid = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      counter_reads[i] = 0;
+    end
+    counter_saturated = 1'b0;
     for (int p = 0; p < ports; p++) begin
       last_start[p] = -1;
       last_done[p] = -1;
@@ -670,12 +742,14 @@
       if (cycle >= compare_from) begin
         compare_outputs();
         check_rules();
+        check_ready_rule();
         check_first_words();
         check_expected();
         count_outputs();
       end
       drive_ports();
       drive_configuration();
+      sample_ready_rule();
       if (cycle >= max_cycles) begin
         fail("watchdog");
       end
@@ -725,14 +799,6 @@
     @(tick);
   endtask
 
-  task automatic read_counter(input logic [7:0] index, output int value);
-    int count;
-    count = response_log.size();
-    request(request_word(OP_READ, index, 16'd0));
-    wait_configuration();
-    value = int'(response_log[count].word[15:0]);
-  endtask
-
   task automatic expect_counters(input int dropped, input int refused, input int errors);
     request_expect(request_word(OP_READ, REG_DROPPED, 16'd0), response_word(OP_READ, 1'b0, REG_DROPPED, 16'(dropped)));
     request_expect(request_word(OP_READ, REG_REFUSED, 16'd0), response_word(OP_READ, 1'b0, REG_REFUSED, 16'(refused)));
@@ -800,10 +866,14 @@
     end
     wait_quiet();
     if (totals_valid) begin
-      read_counter(REG_DROPPED, dropped);
-      read_counter(REG_REFUSED, refused);
-      read_counter(REG_ERRORS, errors);
-      if (dropped == 16'hffff || refused == 16'hffff || errors == 16'hffff) begin
+      request(request_word(OP_READ, REG_DROPPED, 16'd0));
+      request(request_word(OP_READ, REG_REFUSED, 16'd0));
+      request(request_word(OP_READ, REG_ERRORS, 16'd0));
+      wait_configuration();
+      dropped = counter_reads[0];
+      refused = counter_reads[1];
+      errors = counter_reads[2];
+      if (counter_saturated) begin
         fail("counter saturated, totals cannot be checked");
       end
       if (writes_seen != words_sent - dropped) begin
@@ -824,6 +894,16 @@
     if (write_queue.size() != 0 || done_queue.size() != 0 || first_queue.size() != 0) begin
       fail("expected writes or cell done not seen");
     end
+    $display("config_ready_rule: %0d cycles checked, %0d failed", ready_rule_cycles, ready_rule_failures);
+    $display("config_ready_rule %s", ready_rule_failures == 0 ? "passed" : "FAILED");
+    if (ready_rule_failures != 0) begin
+      fail("cfg_in_ready against the request register");
+    end
+
+    // stop after any failure, because fail ends the run only at the end of the time step
+    if (failed) begin
+      return;
+    end
     $display("first word latency at most %0d cycles after the start decision", first_latency_max);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
@@ -990,6 +1070,12 @@
     wait_quiet();
     expect_counters(29, 0, 1);
     write_register(REG_THRESHOLD, 16'(DEPTH));
+
+    // counter reads 2047 and 2048 cycles apart at 32 events a cycle
+    counter_read_interval();
+    if (counter_failures != 0) begin
+      fail($sformatf("%0d counter tests failed", counter_failures));
+    end
     drain_and_check();
   endtask
 
@@ -1021,13 +1107,656 @@
     drain_and_check();
   endtask
 
+  // counter tests
+  // each test plans its events and requests by edge and checks the exact values that the interface's counter timing
+  // gives. A failed value is printed and the next test still runs, and the run fails after the last one.
+  task automatic counter_begin(input string name);
+    counter_test = name;
+    counter_passed = 1'b1;
+  endtask
+
+  task automatic counter_expect(input string what, input int got, input int expected);
+    if (got != expected) begin
+      $display("cycle %0d: %s: %s %0d, expected %0d", cycle, counter_test, what, got, expected);
+      counter_passed = 1'b0;
+    end
+  endtask
+
+  task automatic counter_response(input string what, input int index, input int target, input logic [1:0] opcode, input logic [7:0] register, input int value);
+    logic [31:0] expected;
+    expected = response_word(opcode, opcode != OP_READ && opcode != OP_WRITE, register, 16'(value));
+    if (index >= response_log.size()) begin
+      $display("cycle %0d: %s: no response to the %s", cycle, counter_test, what);
+      counter_passed = 1'b0;
+      return;
+    end
+    counter_expect({what, " executed at edge"}, response_log[index].loaded, target);
+    if (response_log[index].word != expected) begin
+      $display("cycle %0d: %s: %s response %h (%0d), expected %h (%0d)", cycle, counter_test, what, response_log[index].word, response_log[index].word[15:0], expected, value);
+      counter_passed = 1'b0;
+    end
+  endtask
+
+  task automatic counter_end();
+    $display("%s %s", counter_test, counter_passed ? "passed" : "FAILED");
+    if (!counter_passed) begin
+      counter_failures++;
+    end
+  endtask
+
+  // stray words on enabled ports 24 to 31, refused starts of cell on disabled ports 16 to 23, and cells of one word
+  // that underrun at T = 1 on ports 0 to 7
+  function automatic int event_port(input int kind);
+    return kind == EVENT_STRAY ? 24 : (kind == EVENT_REFUSED ? 16 : 0);
+  endfunction
+
+  task automatic counter_setup();
+    write_register(REG_THRESHOLD, 16'd1);
+    write_register(REG_ENABLE_LO, 16'hffff);
+    write_register(REG_ENABLE_HI, 16'hff00);
+  endtask
+
+  task automatic counter_clear();
+    wait_ports();
+    wait_cycles(12);
+    wait_configuration();
+    clear_counters();
+  endtask
+
+  // a refused start of cell is also a dropped word, and the next word of an underrun cell must come after its end
+  task automatic push_event(input int kind, input int p);
+    if (kind == EVENT_STRAY) begin
+      port_queue[p].push_back(word_beat(1'b0, 14'd0, random_word()));
+      injected[0]++;
+    end else if (kind == EVENT_REFUSED) begin
+      port_queue[p].push_back(word_beat(1'b1, random_address(), random_word()));
+      injected[0]++;
+      injected[1]++;
+    end else begin
+      port_queue[p].push_back(word_beat(1'b1, random_address(), random_word()));
+      push_idle(p, 2);
+      injected[2]++;
+    end
+  endtask
+
+  // events of one kind that land on their counter at the given edge
+  // a word queued now at position k is decided in cycle + 2 + k, and an event decided in cycle n lands at edge n + 2.
+  // A cell of one word at T = 1 ends with its underrun two cycles after its start of cell.
+  task automatic land(input int kind, input int target, input int count);
+    int slot;
+    int p;
+    slot = target - (kind == EVENT_ERROR ? 4 : 2) - (cycle + 2);
+    for (int i = 0; i < count; i++) begin
+      p = -1;
+      for (int j = 0; j < 8; j++) begin
+        if (p < 0 && port_queue[event_port(kind) + j].size() <= slot) begin
+          p = event_port(kind) + j;
+        end
+      end
+      if (p < 0) begin
+        fail($sformatf("%s: no port free for an event at edge %0d", counter_test, target));
+      end
+      push_idle(p, slot - port_queue[p].size());
+      push_event(kind, p);
+    end
+  endtask
+
+  // a request queued in cycle target - 3 with the configuration idle is taken at edge target - 1 and executes at edge target
+  task automatic access_at(input logic [31:0] word, input int target, output int index);
+    while (cycle < target - 3) begin
+      @(tick);
+    end
+    if (cycle != target - 3 || presenting || request_queue.size() != 0 || expected_queue.size() != 0) begin
+      fail($sformatf("%s: configuration not idle for a request at edge %0d", counter_test, target));
+    end
+    index = response_log.size();
+    request(word);
+  endtask
+
+  function automatic logic [31:0] counter_read(input int kind);
+    return request_word(OP_READ, REG_DROPPED + 8'(kind), 16'd0);
+  endfunction
+
+  // a read and an increment at one edge: the read leaves it out and the next read has it
+  task automatic counter_read_increment();
+    int x;
+    int first;
+    int second;
+    counter_begin("counter_read_increment");
+    for (int kind = 0; kind < 3; kind++) begin
+      counter_clear();
+      x = cycle + 12;
+      land(kind, x - 6, 1);
+      land(kind, x - 1, 1);
+      land(kind, x, 3);
+      access_at(counter_read(kind), x, first);
+      access_at(counter_read(kind), x + 6, second);
+      wait_configuration();
+      counter_response("first read", first, x, OP_READ, REG_DROPPED + 8'(kind), 2);
+      counter_response("second read", second, x + 6, OP_READ, REG_DROPPED + 8'(kind), 3);
+    end
+    counter_end();
+  endtask
+
+  // a write and an increment at one edge: the counter restarts from that increment
+  task automatic counter_write_increment();
+    int x;
+    int first;
+    int second;
+    counter_begin("counter_write_increment");
+    for (int kind = 0; kind < 3; kind++) begin
+      counter_clear();
+      x = cycle + 12;
+      land(kind, x - 6, 1);
+      land(kind, x - 1, 1);
+      land(kind, x, 2);
+      land(kind, x + 1, 3);
+      access_at(request_word(OP_WRITE, REG_DROPPED + 8'(kind), 16'h5a5a), x, first);
+      access_at(counter_read(kind), x + 6, second);
+      wait_configuration();
+      counter_response("write", first, x, OP_WRITE, REG_DROPPED + 8'(kind), 0);
+      counter_response("read after the write", second, x + 6, OP_READ, REG_DROPPED + 8'(kind), 5);
+    end
+    counter_end();
+  endtask
+
+  // requests with the invalid opcodes 0 and 3 at a counter's index return an error and clear nothing
+  task automatic counter_invalid_opcode();
+    int x;
+    int first;
+    int second;
+    int third;
+    counter_begin("counter_invalid_opcode");
+    for (int kind = 0; kind < 3; kind++) begin
+      counter_clear();
+      x = cycle + 12;
+      land(kind, x - 3, 1);
+      land(kind, x, 2);
+      land(kind, x + 2, 3);
+      land(kind, x + 5, 1);
+      access_at(request_word(2'd0, REG_DROPPED + 8'(kind), 16'd0), x, first);
+      request(request_word(2'd3, REG_DROPPED + 8'(kind), 16'd0));
+      access_at(counter_read(kind), x + 8, second);
+      access_at(counter_read(kind), x + 14, third);
+      wait_configuration();
+      counter_response("request with opcode 0", first, x, 2'd0, REG_DROPPED + 8'(kind), 0);
+      counter_response("request with opcode 3", first + 1, x + 2, 2'd3, REG_DROPPED + 8'(kind), 0);
+      counter_response("first read", second, x + 8, OP_READ, REG_DROPPED + 8'(kind), 7);
+      counter_response("second read", third, x + 14, OP_READ, REG_DROPPED + 8'(kind), 0);
+    end
+    counter_end();
+  endtask
+
+  // every port refuses a start of cell in each of 2050 cycles, which saturates DROPPED_WORDS and REFUSED_CELLS, and
+  // ports 28 to 31 go on while both are read. Then every port sends cells of one word for ERROR_CELLS in the same way.
+  task automatic counter_read_saturated();
+    int s;
+    int tail;
+    int x;
+    int y;
+    int first;
+    int second;
+    int last;
+    counter_begin("counter_read_saturated");
+    write_register(REG_ENABLE_LO, 16'h0000);
+    write_register(REG_ENABLE_HI, 16'h0000);
+    counter_clear();
+    s = cycle + 4;
+    tail = s + 2090;
+    for (int p = 0; p < ports; p++) begin
+      for (int e = s; e <= (p >= 28 ? tail : s + 2049); e++) begin
+        port_queue[p].push_back(word_beat(1'b1, random_address(), random_word()));
+      end
+    end
+    x = s + 2060;
+    y = x + 20;
+    access_at(counter_read(EVENT_STRAY), x, first);
+    request(counter_read(EVENT_REFUSED));
+    access_at(counter_read(EVENT_STRAY), y, second);
+    request(counter_read(EVENT_REFUSED));
+    wait_ports();
+    wait_cycles(8);
+    wait_configuration();
+    last = response_log.size();
+    request(counter_read(EVENT_STRAY));
+    request(counter_read(EVENT_REFUSED));
+    wait_configuration();
+    counter_response("saturated DROPPED_WORDS", first, x, OP_READ, REG_DROPPED, 16'hffff);
+    counter_response("saturated REFUSED_CELLS", first + 1, x + 2, OP_READ, REG_REFUSED, 16'hffff);
+    counter_response("DROPPED_WORDS after saturation", second, y, OP_READ, REG_DROPPED, 4 * (y - x));
+    counter_response("REFUSED_CELLS after saturation", second + 1, y + 2, OP_READ, REG_REFUSED, 4 * (y - x));
+    counter_expect("DROPPED_WORDS at the end", int'(response_log[last].word[15:0]), 4 * (tail - y + 1));
+    counter_expect("REFUSED_CELLS at the end", int'(response_log[last + 1].word[15:0]), 4 * (tail - y - 1));
+
+    // at T = 1 each start of cell cuts the cell of the cycle before, which ends with the error flag in that cycle, and
+    // the last cell of each port underruns two cycles after its start of cell. Errors decided from s + 1 land from s + 3.
+    counter_setup();
+    write_register(REG_ENABLE_HI, 16'hffff);
+    counter_clear();
+    s = cycle + 2;
+    tail = s + 2089;
+    for (int p = 0; p < ports; p++) begin
+      for (int d = s; d <= (p < 4 ? tail : s + 2049); d++) begin
+        port_queue[p].push_back(word_beat(1'b1, random_address(), random_word()));
+      end
+    end
+    x = s + 2065;
+    y = x + 20;
+    access_at(counter_read(EVENT_ERROR), x, first);
+    access_at(counter_read(EVENT_ERROR), y, second);
+    wait_ports();
+    wait_cycles(8);
+    wait_configuration();
+    last = response_log.size();
+    request(counter_read(EVENT_ERROR));
+    wait_configuration();
+    counter_response("saturated ERROR_CELLS", first, x, OP_READ, REG_ERRORS, 16'hffff);
+    counter_response("ERROR_CELLS after saturation", second, y, OP_READ, REG_ERRORS, 4 * (y - x));
+    counter_expect("ERROR_CELLS at the end", int'(response_log[last].word[15:0]), 4 * (tail + 2 - y + 1) + 4);
+    counter_setup();
+    counter_end();
+  endtask
+
+  // two reads back to back, with increments before, at both edges, between and after
+  task automatic counter_read_back_to_back();
+    int x;
+    int first;
+    int third;
+    counter_begin("counter_read_back_to_back");
+    for (int kind = 0; kind < 3; kind++) begin
+      counter_clear();
+      x = cycle + 12;
+      land(kind, x - 4, 2);
+      land(kind, x - 1, 4);
+      land(kind, x, 1);
+      land(kind, x + 1, 2);
+      land(kind, x + 2, 4);
+      land(kind, x + 3, 1);
+      access_at(counter_read(kind), x, first);
+      request(counter_read(kind));
+      access_at(counter_read(kind), x + 10, third);
+      wait_configuration();
+      counter_response("first read", first, x, OP_READ, REG_DROPPED + 8'(kind), 6);
+      counter_response("second read", first + 1, x + 2, OP_READ, REG_DROPPED + 8'(kind), 3);
+      counter_response("third read", third, x + 10, OP_READ, REG_DROPPED + 8'(kind), 5);
+    end
+    counter_end();
+  endtask
+
+  // a response held while increments land in every cycle, with two reads waiting behind it. DROPPED_WORDS takes four
+  // words and REFUSED_CELLS two starts of cell at every edge from s to tail.
+  task automatic counter_read_backpressure();
+    int s;
+    int tail;
+    int x;
+    int first;
+    int count;
+    int last;
+    counter_begin("counter_read_backpressure");
+    counter_clear();
+    s = cycle + 6;
+    tail = s + 80;
+    for (int e = s; e <= tail; e++) begin
+      land(EVENT_STRAY, e, 2);
+      land(EVENT_REFUSED, e, 2);
+    end
+    x = s + 10;
+    count = take_log.size();
+    access_at(counter_read(EVENT_STRAY), x, first);
+    request(counter_read(EVENT_REFUSED));
+    request(counter_read(EVENT_STRAY));
+    ready_hold = 24;
+    wait_cycles(15);
+    counter_expect("requests taken while the response waits", take_log.size() - count, 2);
+    counter_expect("cfg_in_ready while the response waits", int'(dut_cfg_in_ready), 0);
+    counter_expect("cfg_out_valid while the response waits", int'(dut_cfg_out_valid), 1);
+    wait_ports();
+    wait_cycles(8);
+    wait_configuration();
+    last = response_log.size();
+    request(counter_read(EVENT_STRAY));
+    request(counter_read(EVENT_REFUSED));
+    wait_configuration();
+    counter_response("held read", first, x, OP_READ, REG_DROPPED, 4 * (x - s));
+    counter_expect("held response taken at edge", response_log[first].taken, x + 23);
+    counter_response("REFUSED_CELLS read behind it", first + 1, response_log[first].taken + 1, OP_READ, REG_REFUSED, 2 * (response_log[first + 1].loaded - s));
+    counter_response("DROPPED_WORDS read behind it", first + 2, response_log[first + 1].taken + 1, OP_READ, REG_DROPPED, 4 * (response_log[first + 2].loaded - x));
+    counter_expect("DROPPED_WORDS at the end", int'(response_log[last].word[15:0]), 4 * (tail - response_log[first + 2].loaded + 1));
+    counter_expect("REFUSED_CELLS at the end", int'(response_log[last + 1].word[15:0]), 2 * (tail - response_log[first + 1].loaded + 1));
+    counter_end();
+  endtask
+
+  // reset while a read waits in the request register, and while its response is held. Both are lost with the count,
+  // and the first read after reset is taken at E + 5 and executes at E + 6, where the first counted events land.
+  task automatic counter_read_reset();
+    int x;
+    int e;
+    int count;
+    int index;
+    int second;
+    int third;
+    counter_begin("counter_read_reset");
+    for (int round = 0; round < 2; round++) begin
+      counter_clear();
+      x = cycle + 12;
+      land(EVENT_STRAY, x - 6, 3);
+      count = response_log.size();
+      if (round == 0) begin
+        access_at(request_word(OP_READ, REG_ID, 16'd0), x, index);
+        ready_hold = 40;
+        request(counter_read(EVENT_STRAY));
+        wait_cycles(6);
+        counter_expect("read waiting in the request register", int'(presenting) + request_queue.size(), 0);
+      end else begin
+        access_at(counter_read(EVENT_STRAY), x, index);
+        ready_hold = 40;
+        land(EVENT_STRAY, x + 2, 2);
+        wait_cycles(6);
+      end
+      counter_expect("response held when reset is asserted", int'(dut_cfg_out_valid), 1);
+      apply_reset(8);
+      ready_hold = 0;
+      counter_expect("responses taken across the reset", response_log.size() - count, 0);
+      e = reset_end;
+      index = response_log.size();
+      request(counter_read(EVENT_STRAY));
+      land(EVENT_STRAY, e + 6, 2);
+      land(EVENT_STRAY, e + 8, 1);
+      access_at(counter_read(EVENT_STRAY), e + 12, second);
+      access_at(counter_read(EVENT_STRAY), e + 18, third);
+      wait_configuration();
+      counter_response("first read after reset", index, e + 6, OP_READ, REG_DROPPED, 0);
+      counter_response("second read after reset", second, e + 12, OP_READ, REG_DROPPED, 3);
+      counter_response("third read after reset", third, e + 18, OP_READ, REG_DROPPED, 0);
+      counter_setup();
+    end
+    counter_end();
+  endtask
+
+  // random events on every counter and random reads under random back-pressure: the reads add up to the events
+  task automatic counter_read_sum();
+    int first;
+    int earlier [3];
+    int sums [3];
+    int p;
+    int counter;
+    int saturated;
+    logic [31:0] word;
+    counter_begin("counter_read_sum");
+    counter_clear();
+    for (int i = 0; i < 3; i++) begin
+      earlier[i] = injected[i];
+      sums[i] = 0;
+    end
+    first = response_log.size();
+    saturated = 0;
+    ready_percent = 70;
+    repeat (3000) begin
+      @(tick);
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int j = 0; j < 8; j++) begin
+          p = event_port(kind) + j;
+          if (port_queue[p].size() == 0 && $urandom_range(99, 0) < 20) begin
+            push_idle(p, $urandom_range(3, 0));
+            push_event(kind == EVENT_REFUSED && $urandom_range(1, 0) == 0 ? EVENT_STRAY : kind, p);
+          end
+        end
+      end
+      if (request_queue.size() == 0 && !presenting && $urandom_range(99, 0) < 10) begin
+        if ($urandom_range(99, 0) < 80) begin
+          request(counter_read($urandom_range(2, 0)));
+        end else begin
+          request(request_word(OP_READ, 8'($urandom_range(7, 0)), 16'($urandom)));
+        end
+        if ($urandom_range(99, 0) < 10) begin
+          ready_hold = $urandom_range(20, 1);
+        end
+      end
+    end
+    wait_ports();
+    wait_cycles(8);
+    wait_configuration();
+    ready_percent = 100;
+    for (int kind = 0; kind < 3; kind++) begin
+      request(counter_read(kind));
+    end
+    wait_configuration();
+    for (int i = first; i < response_log.size(); i++) begin
+      word = response_log[i].word;
+      counter = int'(word[23:16]) - int'(REG_DROPPED);
+      if (word[31:30] == OP_READ && !word[29] && counter >= 0 && counter <= 2) begin
+        sums[counter] = sums[counter] + int'(word[15:0]);
+        if (word[15:0] == 16'hffff) begin
+          saturated++;
+        end
+      end
+    end
+    counter_expect("reads of a saturated counter", saturated, 0);
+    counter_expect("sum of DROPPED_WORDS reads", sums[0], injected[0] - earlier[0]);
+    counter_expect("sum of REFUSED_CELLS reads", sums[1], injected[1] - earlier[1]);
+    counter_expect("sum of ERROR_CELLS reads", sums[2], injected[2] - earlier[2]);
+    $display("%s: %0d reads, %0d dropped words, %0d refused cells, %0d error cells", counter_test, response_log.size() - first, sums[0], sums[1], sums[2]);
+    counter_end();
+  endtask
+
+  // every port is disabled and refuses a start of cell in every cycle, so 32 dropped words and 32 refused starts of
+  // cell land at every edge. Reads loaded 2047 cycles apart return 2047 x 32, and reads loaded 2048 cycles apart saturate.
+  task automatic counter_read_interval();
+    int s;
+    int x;
+    int tail;
+    int first;
+    int second;
+    int third;
+    int last;
+    counter_begin("counter_read_interval");
+    write_register(REG_ENABLE_LO, 16'h0000);
+    write_register(REG_ENABLE_HI, 16'h0000);
+    counter_clear();
+    s = cycle + 2;
+    x = s + 12;
+    tail = x + 4100;
+    for (int p = 0; p < ports; p++) begin
+      for (int d = s; d <= tail; d++) begin
+        port_queue[p].push_back(word_beat(1'b1, random_address(), random_word()));
+      end
+    end
+    access_at(counter_read(EVENT_STRAY), x, first);
+    request(counter_read(EVENT_REFUSED));
+    access_at(counter_read(EVENT_STRAY), x + 2047, second);
+    request(counter_read(EVENT_REFUSED));
+    access_at(counter_read(EVENT_STRAY), x + 4095, third);
+    request(counter_read(EVENT_REFUSED));
+    wait_ports();
+    wait_cycles(8);
+    wait_configuration();
+    last = response_log.size();
+    request(counter_read(EVENT_STRAY));
+    request(counter_read(EVENT_REFUSED));
+    wait_configuration();
+    counter_response("first DROPPED_WORDS read", first, x, OP_READ, REG_DROPPED, 32 * (x - s - 2));
+    counter_response("first REFUSED_CELLS read", first + 1, x + 2, OP_READ, REG_REFUSED, 32 * (x - s));
+    counter_response("DROPPED_WORDS read 2047 cycles later", second, x + 2047, OP_READ, REG_DROPPED, 16'hffe0);
+    counter_response("REFUSED_CELLS read 2047 cycles later", second + 1, x + 2049, OP_READ, REG_REFUSED, 16'hffe0);
+    counter_response("DROPPED_WORDS read 2048 cycles later", third, x + 4095, OP_READ, REG_DROPPED, 16'hffff);
+    counter_response("REFUSED_CELLS read 2048 cycles later", third + 1, x + 4097, OP_READ, REG_REFUSED, 16'hffff);
+    counter_expect("DROPPED_WORDS at the end", int'(response_log[last].word[15:0]), 32 * (tail + 2 - (x + 4095) + 1));
+    counter_expect("REFUSED_CELLS at the end", int'(response_log[last + 1].word[15:0]), 32 * (tail + 2 - (x + 4097) + 1));
+    write_register(REG_ENABLE_LO, 16'hffff);
+    write_register(REG_ENABLE_HI, 16'hffff);
+    counter_end();
+  endtask
+
+  // traffic across a reset, by offset o from edge E, with every port valid in every cycle until E + 40
+  // ports 0 to 7 and 8 to 15: a start of cell in every cycle, except a cell of D words on ports 8 to 15 from E + 4
+  // ports 16 to 23: cells of 32 words whose first words are sampled at E - 12 and E + 20
+  // ports 24 to 31: stray words
+  // every port of 0 to 15 ends with a cell of 32 words from E + 40
+  function automatic beat_t reset_traffic_beat(input int p, input int o);
+    if (p >= 24) begin
+      return o <= 40 ? word_beat(1'b0, 14'd0, random_word()) : idle_beat();
+    end else if (p >= 16) begin
+      return o < 52 ? word_beat((o + 12) % 32 == 0, random_address(), random_word()) : idle_beat();
+    end else if (p >= 8 && o >= 4 && o < 4 + DEPTH) begin
+      return word_beat(o == 4, random_address(), random_word());
+    end else if (o < 40) begin
+      return word_beat(1'b1, random_address(), random_word());
+    end
+    return o < 72 ? word_beat(o == 40, random_address(), random_word()) : idle_beat();
+  endfunction
+
+  // events of the traffic above decided in cycles E + from to E + to, with T = D and every port enabled after reset
+  // Nothing sampled before E + 4 is counted. Ports 24 to 31 drop a word in each cycle to E + 40, and ports 16 to 23 are
+  // in word 16 of a cell at E + 4, so its words 16 to 31 are stray. On ports 0 to 7 the cell accepted in cycle n is cut
+  // in cycle n + 1, starts then and ends with the error flag in cycle n + 2. On ports 8 to 15 the cell of D words starts
+  // in cycle E + 3 + D, the start of cell of E + 4 + D cuts it, and the next one waits behind it while it reads, so the
+  // starts of cell of E + 5 + D to E + 2 + 2D are refused. It ends with the error flag in cycle E + 3 + 2D, and a cut
+  // cell ends in every cycle after it. The last cut cell of ports 0 to 15 ends in cycle E + 41.
+  function automatic int reset_traffic_events(input int kind, input int from, input int to);
+    int count;
+    count = 0;
+    for (int o = from; o <= to; o++) begin
+      if (kind == EVENT_STRAY) begin
+        count += o >= 4 && o <= 40 ? 8 : 0;
+        count += o >= 4 && o <= 19 ? 8 : 0;
+        count += o >= 5 + DEPTH && o <= 2 + 2 * DEPTH ? 8 : 0;
+      end else if (kind == EVENT_REFUSED) begin
+        count += o >= 5 + DEPTH && o <= 2 + 2 * DEPTH ? 8 : 0;
+      end else begin
+        count += o >= 6 && o <= 41 ? 8 : 0;
+        count += o >= 3 + 2 * DEPTH && o <= 41 ? 8 : 0;
+      end
+    end
+    return count;
+  endfunction
+
+  // reset asserted and released under the traffic above, then each counter read at edges E + 6, E + 8 and E + 10,
+  // E + 20 to E + 24 and E + 60 to E + 64, in a different order in each round. The first read after reset returns the
+  // events decided from E + 4 to three cycles before its edge, which is none at E + 6.
+  task automatic counter_reset_traffic();
+    int start;
+    int e;
+    int kind;
+    int first;
+    int second;
+    int third;
+    counter_begin("counter_reset_traffic");
+    for (int round = 0; round < 3; round++) begin
+      wait_quiet();
+      start = cycle + 2;
+      e = start + 12;
+      for (int p = 0; p < ports; p++) begin
+        for (int d = start; d < e + 72; d++) begin
+          port_queue[p].push_back(reset_traffic_beat(p, d - e));
+        end
+      end
+      wait_cycles(5);
+      apply_reset(8);
+      counter_expect("reset released at edge", reset_end, e);
+      access_at(counter_read(round), e + 6, first);
+      request(counter_read((round + 1) % 3));
+      request(counter_read((round + 2) % 3));
+      access_at(counter_read(round), e + 20, second);
+      request(counter_read((round + 1) % 3));
+      request(counter_read((round + 2) % 3));
+      access_at(counter_read(round), e + 60, third);
+      request(counter_read((round + 1) % 3));
+      request(counter_read((round + 2) % 3));
+      wait_configuration();
+      for (int i = 0; i < 3; i++) begin
+        kind = (round + i) % 3;
+        counter_response($sformatf("first read of counter %0d", kind), first + i, e + 6 + 2 * i, OP_READ, REG_DROPPED + 8'(kind), reset_traffic_events(kind, 4, 3 + 2 * i));
+        counter_response($sformatf("second read of counter %0d", kind), second + i, e + 20 + 2 * i, OP_READ, REG_DROPPED + 8'(kind), reset_traffic_events(kind, 4 + 2 * i, 17 + 2 * i));
+        counter_response($sformatf("third read of counter %0d", kind), third + i, e + 60 + 2 * i, OP_READ, REG_DROPPED + 8'(kind), reset_traffic_events(kind, 18 + 2 * i, 57 + 2 * i));
+      end
+    end
+    counter_end();
+  endtask
+
+  // a request taken at edge A + 4, where reset acts, gets no response and changes nothing: a read of DROPPED_WORDS in
+  // the first round and a write of zero to PORT_ENABLE_LO in the second. Stray words on ports 24 to 31 run across the
+  // reset, and port 0 sends a cell from E + 4.
+  task automatic config_take_at_reset();
+    int e;
+    int count;
+    int takes;
+    int stop;
+    int enable;
+    int dropped;
+    int last;
+    int done;
+    counter_begin("config_take_at_reset");
+    for (int round = 0; round < 2; round++) begin
+      wait_quiet();
+      count = response_log.size();
+      takes = take_log.size();
+      done = done_count[0];
+      for (int p = 24; p < 32; p++) begin
+        push_stray(p, 60);
+      end
+      stop = cycle + 61;
+      fork
+        apply_reset(8);
+        begin
+          wait_cycles(3);
+          request(round == 0 ? counter_read(EVENT_STRAY) : request_word(OP_WRITE, REG_ENABLE_LO, 16'h0000));
+        end
+      join
+      e = reset_end;
+      counter_expect("requests taken", take_log.size() - takes, 1);
+      if (take_log.size() > takes) begin
+        counter_expect("request taken at edge", take_log[takes], reset_start + 4);
+      end
+      counter_expect("responses across the reset", response_log.size() - count, 0);
+      push_idle(0, 2);
+      push_cell(0, 32, 0, random_address());
+      expect_cell(0, e + 4 + DEPTH, 32, e + 4 + DEPTH + 32, 1'b0);
+      access_at(request_word(OP_READ, REG_ENABLE_LO, 16'd0), e + 6, enable);
+      access_at(counter_read(EVENT_STRAY), e + 12, dropped);
+      wait_ports();
+      wait_cycles(DEPTH + 40);
+      wait_configuration();
+      last = response_log.size();
+      request(counter_read(EVENT_STRAY));
+      request(counter_read(EVENT_REFUSED));
+      wait_configuration();
+      counter_expect("responses after the reset", response_log.size() - count, 4);
+      counter_response("PORT_ENABLE_LO read", enable, e + 6, OP_READ, REG_ENABLE_LO, 16'hffff);
+      counter_response("DROPPED_WORDS read", dropped, e + 12, OP_READ, REG_DROPPED, 8 * 6);
+      counter_expect("DROPPED_WORDS at the end", int'(response_log[last].word[15:0]), 8 * (stop - (e + 10) + 1));
+      counter_expect("REFUSED_CELLS at the end", int'(response_log[last + 1].word[15:0]), 0);
+      counter_expect("cells done on port 0", done_count[0] - done, 1);
+    end
+    counter_end();
+  endtask
+
+  task automatic run_counter_tests();
+    counter_setup();
+    counter_read_increment();
+    counter_write_increment();
+    counter_read_back_to_back();
+    counter_invalid_opcode();
+    counter_read_backpressure();
+    counter_read_saturated();
+    counter_read_sum();
+    counter_read_reset();
+    counter_reset_traffic();
+    config_take_at_reset();
+    write_register(REG_THRESHOLD, 16'(DEPTH));
+    write_register(REG_ENABLE_HI, 16'hffff);
+    wait_quiet();
+    if (counter_failures != 0) begin
+      fail($sformatf("%0d counter tests failed", counter_failures));
+    end
+  endtask
+
   // registers, errors, handshakes and counter timing
   task automatic run_config();
     int first;
     int count;
     int loaded;
-    int clear_dropped;
-    int clear_refused;
+    int last_dropped;
+    int last_refused;
     logic [31:0] word;
     totals_valid = 1'b0;
 
@@ -1124,6 +1853,9 @@
     wait_quiet();
     write_register(REG_THRESHOLD, 16'(DEPTH));
 
+    // counter timing, case by case
+    run_counter_tests();
+
     // counter reads and clears against increments in every cycle
     write_register(REG_ENABLE_HI, 16'hff7f);
     for (int p = 20; p < 23; p++) begin
@@ -1142,15 +1874,21 @@
     request(request_word(OP_READ, REG_DROPPED, 16'd0));
     request(request_word(OP_READ, REG_REFUSED, 16'd0));
     wait_configuration();
-    clear_dropped = response_log[count].loaded;
-    clear_refused = response_log[count + 2].loaded;
+    last_dropped = response_log[count].loaded;
+    last_refused = response_log[count + 2].loaded;
     for (int i = count + 1; i < count + 7; i++) begin
       word = response_log[i].word;
-      if (word[23:16] == REG_DROPPED && int'(word[15:0]) != 4 * (response_log[i].loaded - clear_dropped - 1)) begin
-        fail($sformatf("DROPPED_WORDS %0d loaded in cycle %0d after a clear in cycle %0d", word[15:0], response_log[i].loaded, clear_dropped));
+      if (word[23:16] == REG_DROPPED) begin
+        if (int'(word[15:0]) != 4 * (response_log[i].loaded - last_dropped)) begin
+          fail($sformatf("DROPPED_WORDS %0d loaded in cycle %0d after an access in cycle %0d", word[15:0], response_log[i].loaded, last_dropped));
+        end
+        last_dropped = response_log[i].loaded;
       end
-      if (word[23:16] == REG_REFUSED && word[31:30] == OP_READ && int'(word[15:0]) != response_log[i].loaded - clear_refused - 1) begin
-        fail($sformatf("REFUSED_CELLS %0d loaded in cycle %0d after a clear in cycle %0d", word[15:0], response_log[i].loaded, clear_refused));
+      if (word[23:16] == REG_REFUSED && word[31:30] == OP_READ) begin
+        if (int'(word[15:0]) != response_log[i].loaded - last_refused) begin
+          fail($sformatf("REFUSED_CELLS %0d loaded in cycle %0d after an access in cycle %0d", word[15:0], response_log[i].loaded, last_refused));
+        end
+        last_refused = response_log[i].loaded;
       end
     end
     wait_quiet();
@@ -1293,6 +2031,19 @@
     writes_seen = 0;
     dones_seen = 0;
     errors_seen = 0;
+    for (int i = 0; i < 3; i++) begin
+      counter_reads[i] = 0;
+      injected[i] = 0;
+    end
+    counter_saturated = 1'b0;
+    counter_test = "";
+    counter_passed = 1'b1;
+    counter_failures = 0;
+    request_full = 1'b0;
+    request_taken = 1'b0;
+    response_held = 1'b0;
+    ready_rule_cycles = 0;
+    ready_rule_failures = 0;
   endtask
 
   initial begin
