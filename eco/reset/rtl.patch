--- a/rtl/xbar_address_diagonal.sv
+++ b/rtl/xbar_address_diagonal.sv
@@ -19,18 +19,22 @@
   logic [BANKS*ENTRY_WIDTH-1:0] bank_entries;
 
   // stage 1, level with the tiles' control registers
+  // the phase is cleared with the enables, so that after power-up the
+  // rotator's select is known when the zeros of reset reach it.
   always_ff @(posedge clk) begin
     if (rst) begin
       stage_we <= '0;
+      stage_phase <= '0;
     end else begin
       stage_we <= ctl_read;
+      stage_phase <= phase;
     end
   end
 
+  // a read caught by reset loses its address along with its enable
   always_ff @(posedge clk) begin
-    stage_phase <= phase;
     for (int port = 0; port < PORTS; port++) begin
-      stage_addr[port] <= ctl_read[port] ? read_addr[port] : '0;
+      stage_addr[port] <= ctl_read[port] && !rst ? read_addr[port] : '0;
     end
   end
 
@@ -39,11 +43,12 @@
   end
 
   // stage 2 to the output register
+  // not cleared by reset, so reads already issued reach the banks with their enables
   xbar_rotator #(
     .WIDTH(ENTRY_WIDTH)
   ) u_rotator (
     .clk(clk),
-    .clear(rst),
+    .clear(1'b0),
     .phase(stage_phase),
     .lanes_in(port_entries),
     .lanes_out(bank_entries)
