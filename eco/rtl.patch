--- a/rtl/xbar_config.sv
+++ b/rtl/xbar_config.sv
@@ -157,11 +157,13 @@
   assign write_enable_lo = is_write & index == INDEX_PORT_ENABLE_LO;
   assign write_enable_hi = is_write & index == INDEX_PORT_ENABLE_HI;
   assign write_threshold = is_write & index == INDEX_START_THRESHOLD & threshold_valid;
-  assign clear_dropped = is_write & index == INDEX_DROPPED_WORDS;
-  assign clear_refused = is_write & index == INDEX_REFUSED_CELLS;
-  assign clear_errors = is_write & index == INDEX_ERROR_CELLS;
 
-  // counters read back as zero after their clear
+  // counters clear on every read or write
+  assign clear_dropped = (is_read | is_write) & index == INDEX_DROPPED_WORDS;
+  assign clear_refused = (is_read | is_write) & index == INDEX_REFUSED_CELLS;
+  assign clear_errors = (is_read | is_write) & index == INDEX_ERROR_CELLS;
+
+  // a write answers with its value, and zero for a counter
   assign written = index >= INDEX_DROPPED_WORDS ? '0 : value;
   assign response_data = error ? '0 : is_write ? written : current;
 
@@ -207,7 +209,8 @@
   // into a pending increment at the next edge, because the whole count and the
   // 16-bit add do not fit one cycle. The count is base plus pending, which is
   // also the next base, so an event decided in cycle n shows from edge n + 2.
-  // A clear zeroes both, which drops the increment landing at the same edge.
+  // A clear zeroes only the base, so the increment landing at the same edge
+  // starts the new count and no event is lost between two reads.
   always_ff @(posedge clk) begin
     if (rst) begin
       dropped_groups <= '0;
@@ -225,32 +228,32 @@
   assign error_count = saturating_add(error_base, error_pending);
 
   always_ff @(posedge clk) begin
-    if (rst || (execute && clear_dropped)) begin
+    if (rst) begin
       dropped_pending <= '0;
       dropped_base <= '0;
     end else begin
       dropped_pending <= sum_groups(dropped_groups);
-      dropped_base <= dropped_count;
+      dropped_base <= execute && clear_dropped ? '0 : dropped_count;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || (execute && clear_refused)) begin
+    if (rst) begin
       refused_pending <= '0;
       refused_base <= '0;
     end else begin
       refused_pending <= sum_groups(refused_groups);
-      refused_base <= refused_count;
+      refused_base <= execute && clear_refused ? '0 : refused_count;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || (execute && clear_errors)) begin
+    if (rst) begin
       error_pending <= '0;
       error_base <= '0;
     end else begin
       error_pending <= sum_groups(error_groups);
-      error_base <= error_count;
+      error_base <= execute && clear_errors ? '0 : error_count;
     end
   end
 
