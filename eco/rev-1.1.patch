diff --git a/designs/sou_top.json b/designs/sou_top.json
index 9379d7c..553a6f7 100644
--- a/designs/sou_top.json
+++ b/designs/sou_top.json
@@ -63,6 +63,7 @@
       "+test=installs",
       "+test=resets",
       "+test=register_resets",
+      "+test=counter_writes",
       "+test=random +seed=1",
       "+test=random +seed=2 +reg_period_ns=7.97"
     ]
diff --git a/model/sou_model.py b/model/sou_model.py
index b33bcbc..aa48561 100644
--- a/model/sou_model.py
+++ b/model/sou_model.py
@@ -16,7 +16,7 @@ QUIET = 0b01
 PENDING = 0b10
 DONE = 0b11
 
-ID_VALUE = 0x534F_0001
+ID_VALUE = 0x534F_0101
 COUNTER_NAMES = ("unmapped", "stale", "outside", "sig_reject", "slot_full",
                  "completions", "records")
 COUNTER_BASE = 0x0010
@@ -250,7 +250,7 @@ class Sou:
             self.install_base = data & 0xFFFFFF
         elif addr == 0x0004:
             self.install(self.install_conn, self.install_base, data & 0x3, self.install_valid)
-        elif COUNTER_BASE <= addr < COUNTER_BASE + len(COUNTER_NAMES):
+        elif COUNTER_BASE <= addr < COUNTER_BASE + len(COUNTER_NAMES) and data & 1:
             self.counters[COUNTER_NAMES[addr - COUNTER_BASE]] = 0
 
     def reset(self):
diff --git a/rtl/sou_top_regs.sv b/rtl/sou_top_regs.sv
index c25651b..8d5013c 100644
--- a/rtl/sou_top_regs.sv
+++ b/rtl/sou_top_regs.sv
@@ -30,7 +30,7 @@ module sou_top_regs (
   input  logic [3:0]  slice_ev_complete
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h534F_0001;
+  localparam logic [31:0] ID_VALUE = 32'h534F_0101;
 
   localparam int UNMAPPED = 0;
   localparam int STALE = 1;
@@ -110,9 +110,9 @@ module sou_top_regs (
   assign increment[RECORDS] = {2'b00, accept_q};
 
   for (genvar c = 0; c < 7; c++) begin : g_counter
-    assign count_clear[c] = acc_start & acc_write & (acc_addr == 16'h0010 + 16'(c));
+    assign count_clear[c] = acc_start & acc_write & acc_wdata[0] & (acc_addr == 16'h0010 + 16'(c));
 
-    // a write clears the counter and drops the events of that cycle
+    // a write with bit 0 set clears the counter and drops the events of that cycle
     always_ff @(posedge clk) begin
       if (!rst_sync_n || count_clear[c])
         count_q[c] <= 32'd0;
diff --git a/tb/sou_reference_pkg.sv b/tb/sou_reference_pkg.sv
index 5aa651c..8191161 100644
--- a/tb/sou_reference_pkg.sv
+++ b/tb/sou_reference_pkg.sv
@@ -77,6 +77,11 @@ package sou_reference_pkg;
       counters[c] = '0;
   endfunction
 
+  function automatic void write_counter(int index, bit [31:0] wdata);
+    if (wdata[0])
+      counters[index] = '0;
+  endfunction
+
   function automatic void install(bit [15:0] conn, bit valid, bit [23:0] base_psn, int way);
     int set_index = int'(fold(conn));
     map_valid[way][set_index] = valid;
diff --git a/tb/sou_tb.sv b/tb/sou_tb.sv
index 0e3b058..0971785 100644
--- a/tb/sou_tb.sv
+++ b/tb/sou_tb.sv
@@ -8,7 +8,7 @@ module sou_tb;
   localparam int COMPLETION_LATENCY = 13;
   localparam int PROGRESS_LATENCY = 14;
   localparam int ACCESS_LIMIT = 600;
-  localparam bit [31:0] ID_VALUE = 32'h534F_0001;
+  localparam bit [31:0] ID_VALUE = 32'h534F_0101;
 
   localparam bit [15:0] ADDR_ID = 16'h0000;
   localparam bit [15:0] ADDR_STATUS = 16'h0001;
@@ -200,6 +200,7 @@ module sou_tb;
   int run_lengths [4] = '{1, 4, 17, 48};
   bit [15:0] unknown_addresses [8] = '{16'h0005, 16'h000F, 16'h0017, 16'h0FFF,
                                        16'h1200, 16'h2200, 16'h3000, 16'hFFFF};
+  string counter_names [7] = '{"UNMAPPED", "STALE", "OUTSIDE", "SIG_REJECT", "SLOT_FULL", "COMPLETIONS", "RECORDS"};
 
   int        conn_count = 0;
   bit [15:0] conn_id [MAX_CONNS];
@@ -888,9 +889,8 @@ module sou_tb;
   // end of a run
 
   task automatic check_counters();
-    string names [7] = '{"UNMAPPED", "STALE", "OUTSIDE", "SIG_REJECT", "SLOT_FULL", "COMPLETIONS", "RECORDS"};
     for (int c = 0; c < 7; c++)
-      reg_read_check(ADDR_COUNTERS + 16'(c), counters[c], names[c]);
+      reg_read_check(ADDR_COUNTERS + 16'(c), counters[c], counter_names[c]);
   endtask
 
   task automatic finish_run();
@@ -1958,6 +1958,7 @@ module sou_tb;
 
   task automatic run_installs();
     bit [31:0] rdata;
+    bit [31:0] wdata;
     bit completed;
     int extra;
     int moved;
@@ -2014,13 +2015,14 @@ module sou_tb;
     reg_write_word(16'h3000, 32'hFFFF_FFFF);
     read_entry_check(16'h0000 ^ 16'h7F7F, 3, 1'b0);
 
-    // counters clear on a write, with the ingress quiet
+    // counter writes with the ingress quiet
     traffic_on = 1'b0;
     wait_outputs_drained();
     check_counters();
     for (int n = 0; n < 7; n++) begin
-      reg_write_word(ADDR_COUNTERS + 16'(n), 32'(random32()));
-      counters[n] = '0;
+      wdata = random32();
+      reg_write_word(ADDR_COUNTERS + 16'(n), wdata);
+      write_counter(n, wdata);
     end
     check_counters();
     traffic_on = 1'b1;
@@ -2223,7 +2225,7 @@ module sou_tb;
       CUT_COUNTER_CLEAR: begin
         push(packet_record(unmapped_conn(), 24'(random32())));
         wait_cycles(40);
-        old_wdata = random32();
+        old_wdata = random32() | 32'h1;
         old_addr = ADDR_COUNTERS + 16'(UNMAPPED);
         new_addr = old_addr;
         unchanged = counters[UNMAPPED];
@@ -2325,7 +2327,7 @@ module sou_tb;
     if (kind == CUT_BASE_WRITE && performed > 0)
       install_base_held = changed[23:0];
     if (kind == CUT_COUNTER_CLEAR && performed > 0)
-      counters[UNMAPPED] = '0;
+      write_counter(UNMAPPED, old_wdata);
   endtask
 
   // an install cut by a register reset some cycles after its ingress hold began, followed by a
@@ -2440,6 +2442,59 @@ module sou_tb;
     wait_input_drained();
   endtask
 
+  // counter writes: bit 0 set clears the counter, bit 0 clear leaves it counting
+
+  task automatic run_counter_writes();
+    bit [31:0] wdata [7];
+
+    create_connections(8, 16'h5A5A, 24'h00F000);
+    noise_first = conn_count;
+    create_connections(4, 16'hC3C3, 24'h000100);
+    noise_count = 4;
+    noise_percent = 30;
+    unmapped_percent = 3;
+    start_traffic(0, 8);
+    wait_cycles(800);
+
+    // every counter must hold a count, or a clear would not show
+    traffic_on = 1'b0;
+    wait_outputs_drained();
+    for (int n = 0; n < 7; n++)
+      if (counters[n] == 0)
+        fail($sformatf("%s is zero before the counter writes", counter_names[n]));
+    check_counters();
+
+    // writes with bit 0 clear, under traffic
+    traffic_on = 1'b1;
+    for (int n = 0; n < 7; n++) begin
+      wdata[n] = n == 0 ? 32'h0 : random32() & ~32'h1;
+      reg_write_word(ADDR_COUNTERS + 16'(n), wdata[n]);
+      write_counter(n, wdata[n]);
+      wait_cycles(below(40));
+    end
+    wait_cycles(400);
+    traffic_on = 1'b0;
+    wait_outputs_drained();
+    for (int n = 0; n < 7; n++)
+      reg_read_check(ADDR_COUNTERS + 16'(n), counters[n],
+                     $sformatf("%s, still counting after a write of 0x%08h", counter_names[n], wdata[n]));
+
+    // writes with bit 0 set, with the ingress quiet
+    for (int n = 0; n < 7; n++) begin
+      wdata[n] = random32() | 32'h1;
+      reg_write_word(ADDR_COUNTERS + 16'(n), wdata[n]);
+      write_counter(n, wdata[n]);
+      reg_read_check(ADDR_COUNTERS + 16'(n), counters[n],
+                     $sformatf("%s, cleared by a write of 0x%08h", counter_names[n], wdata[n]));
+    end
+
+    // counting again from zero
+    traffic_on = 1'b1;
+    wait_cycles(400);
+    traffic_on = 1'b0;
+    wait_input_drained();
+  endtask
+
   // random mix
 
   task automatic run_random();
@@ -2510,6 +2565,7 @@ module sou_tb;
       "installs": run_installs();
       "resets": run_resets();
       "register_resets": run_register_resets();
+      "counter_writes": run_counter_writes();
       "random": run_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tests/model/test_sou_model.py b/tests/model/test_sou_model.py
index d0fbe8a..61f6332 100644
--- a/tests/model/test_sou_model.py
+++ b/tests/model/test_sou_model.py
@@ -450,10 +450,14 @@ def test_registers():
     set_index = fold(CONN)
     assert model.read(0x1000 + set_index * 4 + 2) == (1 << 31) | CONN
     assert model.read(0x2000 + set_index * 4 + 2) == 0x123456
-    assert model.read(0x0000) == 0x534F0001
+    assert model.read(0x0000) == 0x534F0101
     model.packet(0x7777, 0)
     assert model.read(0x0010) == 1
     assert model.read(0x0016) == 1
+    model.write(0x0016, 0xFFFE)
+    assert model.read(0x0016) == 1
+    model.write(0x0010, 0)
+    assert model.read(0x0010) == 1
     model.write(0x0016, 0xFFFF)
     assert model.read(0x0016) == 0
     assert model.read(0x0005) == 0
