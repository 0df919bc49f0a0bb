--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -190,9 +190,18 @@
         8'h01: data = port_enable[15:0];
         8'h02: data = port_enable[31:16];
         8'h03: data = 16'(threshold);
-        8'h04: data = 16'(counter[COUNT_DROPPED]);
-        8'h05: data = 16'(counter[COUNT_REFUSED]);
-        8'h06: data = 16'(counter[COUNT_ERROR]);
+        8'h04: begin
+          data = 16'(counter[COUNT_DROPPED]);
+          clear[COUNT_DROPPED] = 1'b1;
+        end
+        8'h05: begin
+          data = 16'(counter[COUNT_REFUSED]);
+          clear[COUNT_REFUSED] = 1'b1;
+        end
+        8'h06: begin
+          data = 16'(counter[COUNT_ERROR]);
+          clear[COUNT_ERROR] = 1'b1;
+        end
         default: error = 1'b1;
       endcase
     end else if (opcode == 2'd2) begin
@@ -478,7 +487,7 @@
       // counters take the events of two cycles ago
       for (int i = 0; i < 3; i++) begin
         if (clear[i]) begin
-          counter[i] = 0;
+          counter[i] = events_older[i];
         end else begin
           counter[i] = counter[i] + events_older[i];
           if (counter[i] > 65535) begin
