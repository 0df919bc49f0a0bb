--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -72,6 +72,13 @@
     logic        error;
   } done_t;
 
+  typedef struct packed {
+    int          due;
+    int          port;
+    logic [4:0]  bank;
+    logic [13:0] address;
+  } done_cell_t;
+
   // clock and reset
   logic clk;
   logic rst_n;
@@ -175,6 +182,7 @@
   int    max_cycles;
   int    reset_start;
   int    reset_end;
+  int    previous_end;
   int    compare_from;
   int    phase_zero;
   bit    failed;
@@ -219,6 +227,13 @@
   longint      window_writes;
   int          first_latency_max;
 
+  // cells reported done without error, checked against the bank outputs of their last 32 cycles
+  logic [13:0] started_address [PORTS][$];
+  done_cell_t  done_cells [$];
+  logic [31:0] history_we [32];
+  logic [447:0] history_addr [32];
+  int          done_cells_checked;
+
   // totals since the last reset
   bit          totals_valid;
   int          words_sent;
@@ -272,8 +287,14 @@
     return ((c - phase_zero) % 32 + 32) % 32;
   endfunction
 
+  // rst_n sampled low again soon after E leaves the previous reset acting until E + 3
   function automatic bit in_reset(input int c);
-    return c >= reset_start + 4 && c <= reset_end + 3;
+    return (c >= reset_start + 4 && c <= reset_end + 3) || c <= previous_end + 3;
+  endfunction
+
+  // the first reset clears the bank outputs only at A + 7, because their pipeline holds the reads of power-up
+  function automatic bit bank_settled(input int c);
+    return c >= compare_from + 3;
   endfunction
 
   function automatic logic [63:0] bank_word(input logic [2047:0] bus, input int b);
@@ -434,13 +455,11 @@
 
   // comparison with the model
   task automatic compare_outputs();
-    bit skip_data;
-    skip_data = cycle >= reset_start + 4 && cycle < reset_start + 7;
-    for (int b = 0; b < ports; b++) begin
+    for (int b = 0; b < ports && bank_settled(cycle); b++) begin
       if (dut_bank_we[b] !== model_bank_we[b] || dut_bank_addr[b * 14 +: 14] !== model_bank_addr[b * 14 +: 14]) begin
         fail($sformatf("bank %0d we %b addr %h, model we %b addr %h", b, dut_bank_we[b], dut_bank_addr[b * 14 +: 14], model_bank_we[b], model_bank_addr[b * 14 +: 14]));
       end
-      if (!skip_data && bank_word(dut_bank_data, b) !== bank_word(model_bank_data, b)) begin
+      if (bank_word(dut_bank_data, b) !== bank_word(model_bank_data, b)) begin
         fail($sformatf("bank %0d data %h, model %h", b, bank_word(dut_bank_data, b), bank_word(model_bank_data, b)));
       end
     end
@@ -462,11 +481,11 @@
 
   // rules that hold without the model
   task automatic check_rules();
-    for (int b = 0; b < ports; b++) begin
+    for (int b = 0; b < ports && bank_settled(cycle); b++) begin
       if (!dut_bank_we[b] && dut_bank_addr[b * 14 +: 14] != 0) begin
         fail($sformatf("bank %0d address %h with bank_we low", b, dut_bank_addr[b * 14 +: 14]));
       end
-      if (!dut_bank_we[b] && bank_word(dut_bank_data, b) != 0 && !(cycle >= reset_start + 4 && cycle < reset_start + 7)) begin
+      if (!dut_bank_we[b] && bank_word(dut_bank_data, b) != 0) begin
         fail($sformatf("bank %0d data %h with bank_we low", b, bank_word(dut_bank_data, b)));
       end
     end
@@ -475,9 +494,13 @@
         fail($sformatf("port %0d done_bank or done_error set without done_valid", p));
       end
     end
-    if (in_reset(cycle) && (dut_bank_we != 0 || dut_done_valid != 0 || dut_cfg_in_ready || dut_cfg_out_valid)) begin
+    if (in_reset(cycle) && (dut_done_valid != 0 || dut_cfg_in_ready || dut_cfg_out_valid)) begin
       fail("output active while reset acts");
     end
+    // reads issued before A + 3 still write their banks in A + 4 to A + 6
+    if (in_reset(cycle) && cycle >= reset_start + 7 && (dut_bank_we != 0 || dut_bank_addr != 0 || dut_bank_data != 0)) begin
+      fail("bank output active from A + 7 while reset acts");
+    end
     if (taken_next && dut_cfg_in_ready) begin
       fail("cfg_in_ready high in the cycle after a request was taken");
     end
@@ -505,7 +528,7 @@
     end else begin
       request_full = request_taken || (request_full && !loaded);
     end
-    if (reset_end == NEVER ? cycle < reset_start + 4 : cycle >= reset_end + 4) begin
+    if (!in_reset(cycle)) begin
       ready_rule_cycles++;
       expected = !request_full && cycle != reset_start + 3;
       if (dut_cfg_in_ready !== expected) begin
@@ -555,6 +578,7 @@
           fail($sformatf("model first bank %0d of port %0d against phase %0d", entry.bank, p, phase_of(cycle + 1)));
         end
         first_queue.push_back(entry);
+        started_address[p].push_back(entry.address);
         start_log[p].push_back(cycle);
         if (spacing_check && last_start[p] >= 0 && cycle - last_start[p] != 32) begin
           fail($sformatf("port %0d started %0d cycles after its previous cell", p, cycle - last_start[p]));
@@ -584,9 +608,45 @@
     end
   endtask
 
+  // a cell done without error has its 32 words at its address, the last one 3 cycles after done_valid, reset or not
+  task automatic check_done_cells();
+    done_cell_t entry;
+    int c;
+    history_we[cycle % 32] = dut_bank_we;
+    history_addr[cycle % 32] = dut_bank_addr;
+    for (int p = 0; p < ports; p++) begin
+      if (dut_done_valid[p]) begin
+        if (started_address[p].size() == 0) begin
+          fail($sformatf("port %0d reported done without a started cell", p));
+        end else begin
+          entry.address = started_address[p][0];
+          started_address[p].delete(0);
+          entry.due = cycle + 3;
+          entry.port = p;
+          entry.bank = dut_done_bank[p * 5 +: 5];
+          if (!dut_done_error[p]) begin
+            done_cells.push_back(entry);
+          end
+        end
+      end
+    end
+    while (done_cells.size() > 0 && done_cells[0].due <= cycle) begin
+      entry = done_cells[0];
+      done_cells.delete(0);
+      for (int j = 0; j < 32; j++) begin
+        c = entry.due - 31 + j;
+        if (!history_we[c % 32][(entry.bank + j) % 32] || history_addr[c % 32][((entry.bank + j) % 32) * 14 +: 14] != entry.address) begin
+          fail($sformatf("word %0d of the cell of port %0d reported done in cycle %0d not written at bank %0d address %h in cycle %0d", j, entry.port, entry.due - 3, (entry.bank + j) % 32, entry.address, c));
+        end
+      end
+      done_cells_checked++;
+    end
+  endtask
+
   task automatic count_outputs();
+    // the writes that reset lets through in A + 4 to A + 6 belong to cells from before it
     for (int b = 0; b < ports; b++) begin
-      if (dut_bank_we[b]) begin
+      if (dut_bank_we[b] && (cycle < reset_start + 4 || cycle >= reset_start + 7)) begin
         writes_seen++;
       end
     end
@@ -713,7 +773,21 @@
   // reset acts: requests and expectations in flight are lost
   task automatic reset_acted();
     request_t entry;
-    first_queue.delete();
+    int kept;
+    kept = 0;
+    // first words of reads issued before A + 3 still reach their banks, and cells not yet done are lost
+    for (int i = 0; i < first_queue.size(); i++) begin
+      if (first_queue[i].deadline <= reset_start + 7) begin
+        first_queue[kept] = first_queue[i];
+        kept++;
+      end
+    end
+    while (first_queue.size() > kept) begin
+      first_queue.delete(first_queue.size() - 1);
+    end
+    for (int p = 0; p < ports; p++) begin
+      started_address[p].delete();
+    end
     if (presenting && !taken_next && expected_queue.size() != 0) begin
       entry = expected_queue[expected_queue.size() - 1];
       expected_queue.delete();
@@ -752,6 +826,7 @@
         check_ready_rule();
         check_first_words();
         check_expected();
+        check_done_cells();
         count_outputs();
       end
       drive_ports();
@@ -798,6 +873,7 @@
   task automatic apply_reset(input int length);
     rst_n = 1'b0;
     reset_start = cycle + 1;
+    previous_end = reset_end;
     reset_end = NEVER;
     wait_cycles(length);
     rst_n = 1'b1;
@@ -898,9 +974,10 @@
 
   task automatic finish_run();
     wait_quiet();
-    if (write_queue.size() != 0 || done_queue.size() != 0 || first_queue.size() != 0) begin
+    if (write_queue.size() != 0 || done_queue.size() != 0 || first_queue.size() != 0 || done_cells.size() != 0) begin
       fail("expected writes or cell done not seen");
     end
+    $display("cells done without error and written in full: %0d", done_cells_checked);
     $display("config_ready_rule: %0d cycles checked, %0d failed", ready_rule_cycles, ready_rule_failures);
     $display("config_ready_rule %s", ready_rule_failures == 0 ? "passed" : "FAILED");
     if (ready_rule_failures != 0) begin
@@ -2041,6 +2118,90 @@
     drain_and_check();
   endtask
 
+  // a cell of 32 words on port 0 whose cell done is due k cycles after A, for k from 0 to 4
+  // Its start of cell is sampled at edge S, it is read in cycles S + D to S + D + 31 and reported done in cycle
+  // S + D + 32. rst_n is sampled low from edge A = S + D + 32 - k, so its last k words are read in cycles A to
+  // A + k - 1 and reach their banks in cycles A + 4 to A + k + 3. With k = 4 the last read falls in A + 3 and is
+  // dropped, so words 28 to 30 are written in A + 4 to A + 6 and the cell gets no cell done.
+  task automatic run_reset_done();
+    int first;
+    int done_cycle;
+    for (int k = 0; k <= 4; k++) begin
+      wait_quiet();
+      first = cycle + 2;
+      done_cycle = first + DEPTH + 32;
+      push_cell(0, 32, 0, random_address());
+      expect_cell(0, first + DEPTH, 32, done_cycle, 1'b0);
+      if (k == 4) begin
+        write_queue.delete(write_queue.size() - 1);
+        done_queue.delete();
+      end
+      while (cycle < done_cycle - k - 1) begin
+        @(tick);
+      end
+      apply_reset(8);
+      wait_quiet();
+      if (write_queue.size() != 0 || done_queue.size() != 0) begin
+        fail($sformatf("cell due at A + %0d: expected writes or cell done not seen", k));
+      end else if (k < 4) begin
+        $display("reset_done: cell done at A + %0d, 32 words written by A + %0d", k, k + 3);
+      end else begin
+        $display("reset_done: last read in A + 3 dropped, words 28 to 30 written in A + 4 to A + 6, no cell done");
+      end
+    end
+    for (int gap = 1; gap <= 8; gap++) begin
+      reset_again(gap);
+    end
+    drain_and_check();
+  endtask
+
+  // a reset in traffic, then rst_n sampled low again at edge E + gap
+  // Every port sends a one-word cell sampled at edge E + 4 and a 32-word cell behind it, which cuts the first, so
+  // the one-word cell starts in cycle E + 5 and is read in E + 6. With gaps of 3 to 6 that read falls in cycles
+  // A + 3 to A of the second reset, with 7 and 8 before its A, and with 1 and 2 the second reset acts first. A
+  // request offered from E + 1 is taken at E + 5, because cfg_in_ready rises at E + 4, except with a gap of 1,
+  // where cfg_in_ready stays low and the request waits for the E + 5 of the second reset.
+  task automatic reset_again(input int gap);
+    int first_end;
+    int takes;
+    int take_edge;
+    garbage = 1'b1;
+    ready_percent = 70;
+    random_traffic = 1'b1;
+    random_config = 1'b1;
+    wait_cycles($urandom_range(200, 80));
+    random_config = 1'b0;
+    while (presenting) begin
+      @(tick);
+    end
+    apply_reset(8);
+    first_end = reset_end;
+
+    // cells and a request behind the first reset
+    ready_percent = 100;
+    for (int p = 0; p < ports; p++) begin
+      port_queue[p].delete();
+      push_idle(p, 2);
+      push_cell(p, 1, 0, random_address());
+      push_cell(p, 32, 0, random_address());
+    end
+    takes = take_log.size();
+    request_expect(request_word(OP_READ, REG_THRESHOLD, 16'd0), response_word(OP_READ, 1'b0, REG_THRESHOLD, 16'(DEPTH)));
+
+    wait_cycles(gap - 1);
+    apply_reset(8);
+    random_traffic = 1'b0;
+    wait_quiet();
+    take_edge = gap == 1 ? reset_end + 5 : first_end + 5;
+    if (take_log.size() == takes || take_log[takes] != take_edge) begin
+      fail($sformatf("second reset from E + %0d: request not taken at edge %0d", gap, take_edge));
+    end else if (gap == 1) begin
+      $display("reset_done: second reset from E + 1, request taken at its E + 5");
+    end else begin
+      $display("reset_done: second reset from E + %0d, request taken at E + 5", gap);
+    end
+  endtask
+
   // bench state at time zero
   task automatic clear_bench();
     ports = PORTS;
@@ -2058,6 +2219,7 @@
     max_cycles = 15000;
     reset_start = 0;
     reset_end = NEVER;
+    previous_end = -NEVER;
     compare_from = NEVER;
     phase_zero = 0;
     failed = 1'b0;
@@ -2072,6 +2234,7 @@
     for (int p = 0; p < ports; p++) begin
       port_queue[p].delete();
       start_log[p].delete();
+      started_address[p].delete();
       done_count[p] = 0;
       last_start[p] = -1;
       last_done[p] = -1;
@@ -2097,6 +2260,8 @@
     window_end = NEVER;
     window_writes = 0;
     first_latency_max = 0;
+    done_cells.delete();
+    done_cells_checked = 0;
 
     totals_valid = 1'b1;
     words_sent = 0;
@@ -2141,6 +2306,7 @@
       "cut_wait": run_cut_wait();
       "config": run_config();
       "reset": run_reset();
+      "reset_done": run_reset_done();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
