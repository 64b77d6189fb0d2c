diff --git a/rtl/sou_slice.sv b/rtl/sou_slice.sv
index 872c8e4..b2632f3 100644
--- a/rtl/sou_slice.sv
+++ b/rtl/sou_slice.sv
@@ -1,5 +1,5 @@
 module sou_slice #(
-  parameter int SLOTS = 4,
+  parameter int SLOTS = 8,
   parameter int BASE_HISTORY = 8
 ) (
   input  logic        clk,
diff --git a/rtl/sou_top_regs.sv b/rtl/sou_top_regs.sv
index 8d5013c..74255a1 100644
--- a/rtl/sou_top_regs.sv
+++ b/rtl/sou_top_regs.sv
@@ -31,6 +31,7 @@ module sou_top_regs (
 );
 
   localparam logic [31:0] ID_VALUE = 32'h534F_0101;
+  localparam logic [3:0]  SLOTS_VALUE = 4'd8;
 
   localparam int UNMAPPED = 0;
   localparam int STALE = 1;
@@ -155,6 +156,8 @@ module sou_top_regs (
       read_value = {15'd0, install_conn_q};
     else if (acc_addr == 16'h0003)
       read_value = {8'd0, install_base_q};
+    else if (acc_addr == 16'h0005)
+      read_value = {28'd0, SLOTS_VALUE};
   end
 
   always_ff @(posedge clk) begin
