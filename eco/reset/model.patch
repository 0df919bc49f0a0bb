--- a/model/xbar_model.sv
+++ b/model/xbar_model.sv
@@ -429,15 +429,11 @@
       write_data[0][bank] = '0;
     end
 
-    // reads in flight keep moving through the data pipeline while reset acts
+    // reset drops the read of the cycle before it acts, and earlier reads still reach the pins
     if (reset_acts) begin
-      for (stage = 1; stage <= 4; stage++) begin
-        for (bank = 0; bank < ports; bank++) begin
-          write_enable[stage][bank] = 1'b0;
-          write_address[stage][bank] = '0;
-        end
-      end
       for (bank = 0; bank < ports; bank++) begin
+        write_enable[1][bank] = 1'b0;
+        write_address[1][bank] = '0;
         write_data[1][bank] = '0;
       end
     end
