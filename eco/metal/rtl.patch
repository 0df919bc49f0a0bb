--- a/rtl/xbar_config.sv
+++ b/rtl/xbar_config.sv
@@ -3,6 +3,7 @@
 (
   input  logic                       clk,
   input  logic                       rst,
+  input  logic                       rst_early,
   input  logic                       cfg_in_valid,
   output logic                       cfg_in_ready,
   input  logic [31:0]                cfg_in_data,
@@ -37,6 +38,7 @@
   logic                      take;
   logic                      execute;
   logic                      request_held;
+  logic [3:0]                revision;
 
   logic [1:0]                opcode;
   logic [7:0]                index;
@@ -104,13 +106,16 @@
   assign execute = request_valid & ~cfg_out_valid;
   assign request_held = take | (request_valid & ~execute);
 
+  // rst_early is rst one cycle ahead. It holds cfg_in_ready low in the cycle
+  // whose closing edge resets the request register, so that no request is
+  // taken at that edge and lost.
   always_ff @(posedge clk) begin
     if (rst) begin
       request_valid <= 1'b0;
       cfg_in_ready <= 1'b0;
     end else begin
       request_valid <= request_held;
-      cfg_in_ready <= ~request_held;
+      cfg_in_ready <= ~request_held & ~rst_early;
     end
   end
 
@@ -129,6 +134,10 @@
   assign is_write = opcode == OPCODE_WRITE;
   assign threshold_valid = value != 0 && value <= REGISTER_WIDTH'(STAGING_DEPTH);
 
+  // The layout sets the revision with a spare gate on the response path,
+  // which a later metal change can rewire to step it.
+  assign revision = 4'd1;
+
   assign enable_low = port_enable[15:0];
   assign enable_high = port_enable[31:16];
 
@@ -138,7 +147,7 @@
     read_only = 1'b0;
     case (index)
       INDEX_ID: begin
-        current = IDENTIFICATION;
+        current = {IDENTIFICATION[15:8], revision, IDENTIFICATION[3:0]};
         read_only = 1'b1;
       end
       INDEX_PORT_ENABLE_LO: current = enable_low;
--- a/rtl/xbar_top.sv
+++ b/rtl/xbar_top.sv
@@ -158,6 +158,7 @@
   xbar_config u_config (
     .clk(core_clk),
     .rst(rst),
+    .rst_early(top_reset),
     .cfg_in_valid(cfg_in_valid),
     .cfg_in_ready(cfg_in_ready),
     .cfg_in_data(cfg_in_data),
