diff -ruN a/model/mma_model_pkg.sv b/model/mma_model_pkg.sv
--- a/model/mma_model_pkg.sv
+++ b/model/mma_model_pkg.sv
@@ -37,6 +37,14 @@
   localparam int RBIST_RUNNING_BIT = 0;
   localparam int RBIST_DONE_BIT = 1;
 
+  // march failures: the OR bit, then one bit for each SRAM above it
+  localparam int BIST_FAILED_BIT = 3;
+  localparam int TILE_SRAMS = 6;
+  localparam int RBIST_FAILED_BIT = 2;
+  localparam int REORDER_SRAMS = 2 * PORTS;
+  localparam logic [31:0] STATUS_FAILURES = ((32'd1 << (TILE_SRAMS + 1)) - 1) << BIST_FAILED_BIT;
+  localparam logic [31:0] RBIST_FAILURES = ((32'd1 << (REORDER_SRAMS + 1)) - 1) << RBIST_FAILED_BIT;
+
   // ERROR fields
   localparam int LENGTH_ERROR_BIT = 0;
   localparam int EXPERT_ERROR_BIT = 4;
diff -ruN a/tb/mma_tb.sv b/tb/mma_tb.sv
--- a/tb/mma_tb.sv
+++ b/tb/mma_tb.sv
@@ -427,6 +427,18 @@
           $sformatf("read %h: response %b data %h, expected OKAY with %h under mask %h", address, resp, value, expected, mask));
   endtask
 
+  // a march of the bench's memories leaves every failure bit clear
+  task automatic expect_march_passed(logic [19:0] address, string name);
+    logic [31:0] value;
+    logic [31:0] failures;
+    logic [1:0]  resp;
+    failures = address == RBIST_ADDRESS ? RBIST_FAILURES : STATUS_FAILURES;
+    axi_read(address, value, resp);
+    check(resp === OKAY && (value & failures) === '0,
+          $sformatf("%s: %h reads %h with response %b after a clean march, failure bits %h set", name, address, value, resp,
+                    value & failures));
+  endtask
+
   // read until the masked value appears
   task automatic poll(logic [19:0] address, logic [31:0] mask, logic [31:0] expected, int limit, output int waited);
     logic [31:0] value;
@@ -1666,7 +1678,7 @@
       reg_write(tile_address(t, BIST_OFFSET), 32'd1);
       started[t] = int'(cycle);
     end
-    expect_read(tile_address(0, STATUS_OFFSET), 32'hF, RUNNING);
+    expect_read(tile_address(0, STATUS_OFFSET), 32'hF | STATUS_FAILURES, RUNNING);
     reg_write(tile_address(0, CTRL_OFFSET), 32'd1);
     reg_write(tile_address(0, CTRL_OFFSET), 32'd0);
     reg_read(tile_address(0, 16'h0100));
@@ -1679,13 +1691,14 @@
       model.bist_running[t] = 0;
       model.bist_done[t] = 1;
       reg_read(tile_address(t, STATUS_OFFSET));
+      expect_march_passed(tile_address(t, STATUS_OFFSET), $sformatf("march test of tile %0d", t));
     end
 
     // march test of the reorder buffers
     note("march test of the reorder buffers");
     reg_write(RBIST_ADDRESS, 32'd1);
     started[0] = int'(cycle);
-    expect_read(RBIST_ADDRESS, 32'h7, 32'd1 << RBIST_RUNNING_BIT);
+    expect_read(RBIST_ADDRESS, 32'h7 | RBIST_FAILURES, 32'd1 << RBIST_RUNNING_BIT);
     reg_write(tile_address(3, CTRL_OFFSET), 32'd1);
     poll(RBIST_ADDRESS, 32'h7, 32'd1 << RBIST_DONE_BIT, 2000, waited);
     check(int'(cycle) - started[0] <= 1024 + 64,
@@ -1693,6 +1706,7 @@
     model.rbist_running = 0;
     model.rbist_done = 1;
     reg_read(RBIST_ADDRESS);
+    expect_march_passed(RBIST_ADDRESS, "march test of the reorder buffers");
 
     // every weight is zero afterwards
     note("weights zero");
@@ -1722,10 +1736,12 @@
     note("second march test of tile 0");
     quiesce(0);
     reg_write(tile_address(0, BIST_OFFSET), 32'd1);
-    expect_read(tile_address(0, STATUS_OFFSET), 32'hF, RUNNING);
+    expect_read(tile_address(0, STATUS_OFFSET), 32'hF | STATUS_FAILURES, RUNNING);
     poll(tile_address(0, STATUS_OFFSET), 32'hF, DONE, 5000, waited);
     model.bist_running[0] = 0;
     model.bist_done[0] = 1;
+    reg_read(tile_address(0, STATUS_OFFSET));
+    expect_march_passed(tile_address(0, STATUS_OFFSET), "second march test of tile 0");
     load_weights(0, 4);
     set_enable(0, 1);
     for (int i = 0; i < 10; i++)
@@ -1733,7 +1749,8 @@
     wait_drained(5000);
   endtask
 
-  `include "tb/mma_tb_checks.svh"
+  // through the include path, so that a patched copy of the bench takes its own
+  `include "mma_tb_checks.svh"
 
   initial begin : run
     start();
diff -ruN a/tb/mma_tb_checks.svh b/tb/mma_tb_checks.svh
--- a/tb/mma_tb_checks.svh
+++ b/tb/mma_tb_checks.svh
@@ -78,8 +78,10 @@
       model.bist_done[t] = 1;
     end
     cycles(4);
-    for (int t = 0; t < TILES; t++)
+    for (int t = 0; t < TILES; t++) begin
       reg_read(tile_address(t, STATUS_OFFSET));
+      expect_march_passed(tile_address(t, STATUS_OFFSET), $sformatf("march test of tile %0d", t));
+    end
 
     note("march test of the reorder buffers");
     reg_write(RBIST_ADDRESS, 32'd1);
@@ -89,6 +91,7 @@
     model.rbist_done = 1;
     cycles(4);
     reg_read(RBIST_ADDRESS);
+    expect_march_passed(RBIST_ADDRESS, "march test of the reorder buffers");
 
     // A token of 256 zero blocks keeps its tile busy for 256 cycles or more
     // after its grant, which covers the three accesses below.
