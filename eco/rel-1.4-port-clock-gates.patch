diff --git a/rtl/sou_admission.sv b/rtl/sou_admission.sv
index 11cfac6..c36c731 100644
--- a/rtl/sou_admission.sv
+++ b/rtl/sou_admission.sv
@@ -176,6 +176,7 @@ module sou_admission (
   for (genvar m = 0; m < 2; m++) begin : g_macro
     sou_sram_128x64 u_map (
       .clk     (clk),
+      .test_enable (scan_en),
       .rd_en   (rd_en),
       .rd_addr (rd_addr),
       .rd_data (map_rd_data[m]),
@@ -187,6 +188,7 @@ module sou_admission (
 
     sou_sram_128x64 u_base (
       .clk     (clk),
+      .test_enable (scan_en),
       .rd_en   (rd_en),
       .rd_addr (rd_addr),
       .rd_data (base_rd_data[m]),
diff --git a/rtl/sou_slice.sv b/rtl/sou_slice.sv
index aad9e8b..872c8e4 100644
--- a/rtl/sou_slice.sv
+++ b/rtl/sou_slice.sv
@@ -178,6 +178,7 @@ module sou_slice #(
   for (genvar m = 0; m < 4; m++) begin : g_bitmap
     sou_sram_128x64 u_bitmap (
       .clk     (clk),
+      .test_enable (scan_en),
       .rd_en   (r5_valid),
       .rd_addr (r5_read_idx),
       .rd_data (macro_bitmap[64 * m +: 64]),
@@ -191,6 +192,7 @@ module sou_slice #(
   for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slots
     sou_sram_128x64 u_slots (
       .clk     (clk),
+      .test_enable (scan_en),
       .rd_en   (r5_valid),
       .rd_addr (r5_read_idx),
       .rd_data ({macro_slot_words[2 * m + 1], macro_slot_words[2 * m]}),
diff --git a/rtl/sou_sram_128x64.sv b/rtl/sou_sram_128x64.sv
index 466ce32..ee65c99 100644
--- a/rtl/sou_sram_128x64.sv
+++ b/rtl/sou_sram_128x64.sv
@@ -1,5 +1,6 @@
 module sou_sram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -9,12 +10,33 @@ module sou_sram_128x64 (
   input  logic [63:0] wr_mask
 );
 
+  // port clocks stop while the port's enable is low, because the register
+  // file draws the same energy on every edge whatever its enable. The gate's
+  // latch holds the enable through the high phase, so a stopped edge is
+  // exactly a disabled one.
+  logic read_clk;
+  logic write_clk;
+
+  sou_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  sou_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (rd_en),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
