--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -45,6 +45,8 @@
   localparam int COUNT_REFUSED = 1;
   localparam int COUNT_ERROR = 2;
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   // reset pipeline: synchronizer, distribution, local
   logic [3:0] reset_history = 4'b0;
   logic       reset_acts;
@@ -186,7 +188,7 @@
 
     if (opcode == 2'd1) begin
       case (index)
-        8'h00: data = 16'h5800 + 16'(DEPTH);
+        8'h00: data = {8'h58, REVISION, 4'(DEPTH)};
         8'h01: data = port_enable[15:0];
         8'h02: data = port_enable[31:16];
         8'h03: data = 16'(threshold);
@@ -482,7 +484,9 @@
         request_word = cfg_in_data;
       end
       request_full = take_request || (request_full && !execute);
-      request_ready = !request_full;
+
+      // reset acts at the next edge when reset_history[3] is set, and no request is taken there
+      request_ready = !request_full && !reset_history[3];
 
       // counters take the events of two cycles ago
       for (int i = 0; i < 3; i++) begin
