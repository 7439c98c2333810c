diff -ruN a/rtl/cluster_regs.sv b/rtl/cluster_regs.sv
--- a/rtl/cluster_regs.sv
+++ b/rtl/cluster_regs.sv
@@ -23,7 +23,7 @@
   output logic             rbist_start,
   output logic             rbist_running,
   input  logic             rbist_finish,
-  input  logic             rbist_failed
+  input  logic [2*PORTS-1:0] rbist_failed
 );
 
   localparam logic [15:2] ERROR_WORD = 14'h0000;
@@ -33,6 +33,7 @@
   logic [3*PORTS-1:0] error_clear;
   logic               rbist_done;
   logic               rbist_fault;
+  logic [2*PORTS-1:0] rbist_sram_fault;
   logic               slots_free_seen;
   logic               start_request;
   logic               start_allowed;
@@ -53,7 +54,7 @@
     end
     else if (register_offset == RBIST_WORD) begin
       register_resp = RESP_OKAY;
-      register_rdata = {29'b0, rbist_fault, rbist_done, rbist_running};
+      register_rdata = {21'b0, rbist_sram_fault, rbist_fault, rbist_done, rbist_running};
     end
   end
 
@@ -75,7 +76,7 @@
       rbist_start <= 1'b0;
       rbist_running <= 1'b0;
       rbist_done <= 1'b0;
-      rbist_fault <= 1'b0;
+      rbist_sram_fault <= '0;
     end
     else begin
       slots_free_seen <= slots_free;
@@ -84,14 +85,18 @@
         rbist_start <= 1'b1;
         rbist_running <= 1'b1;
         rbist_done <= 1'b0;
-        rbist_fault <= 1'b0;
+        rbist_sram_fault <= '0;
       end
       else if (rbist_finish) begin
         rbist_running <= 1'b0;
         rbist_done <= 1'b1;
-        rbist_fault <= rbist_failed;
+        rbist_sram_fault <= rbist_failed;
       end
     end
   end
 
+  // Each reorder SRAM's failure bit is loaded when the test finishes, so it
+  // changes only with DONE; FAILED is their OR.
+  assign rbist_fault = |rbist_sram_fault;
+
 endmodule
diff -ruN a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -7,6 +7,9 @@
   output logic                     running,
   output logic                     done,
   output logic                     failed,
+  // one sticky failure bit for each SRAM: weight 0 and 1, queue 0 and 1,
+  // accumulator 0 and 1; SRAM 0 of a pair holds the low half of the word
+  output logic [5:0]               sram_failed,
 
   // to the SRAM multiplexers
   output logic                     active,
@@ -45,7 +48,7 @@
   logic       check;
   logic       check_ones;
   logic       check_small;
-  logic       mismatch;
+  logic [5:0] mismatch;
 
   // each read of a pair is followed by the write at its address
   assign pair = element != WRITE_ZERO && element != READ_ZERO;
@@ -113,26 +116,33 @@
     check_small <= !address[7];
   end
 
-  assign mismatch = check && (weight_rdata != {256{check_ones}} ||
-                    (check_small && {queue_rdata, accumulate_rdata} != {(2*BEAT_BITS+RESULT_BITS){check_ones}}));
+  // each SRAM's read word against the expected one
+  assign mismatch[0] = check && weight_rdata[127:0] != {128{check_ones}};
+  assign mismatch[1] = check && weight_rdata[255:128] != {128{check_ones}};
+  assign mismatch[2] = check && check_small && queue_rdata[BEAT_BITS-1:0] != {BEAT_BITS{check_ones}};
+  assign mismatch[3] = check && check_small && queue_rdata[2*BEAT_BITS-1:BEAT_BITS] != {BEAT_BITS{check_ones}};
+  assign mismatch[4] = check && check_small && accumulate_rdata[RESULT_BITS/2-1:0] != {(RESULT_BITS/2){check_ones}};
+  assign mismatch[5] = check && check_small && accumulate_rdata[RESULT_BITS-1:RESULT_BITS/2] != {(RESULT_BITS/2){check_ones}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done <= 1'b0;
-      failed <= 1'b0;
+      sram_failed <= '0;
     end
     else if (start) begin
       done <= 1'b0;
-      failed <= 1'b0;
+      sram_failed <= '0;
     end
     else begin
-      if (mismatch)
-        failed <= 1'b1;
+      sram_failed <= sram_failed | mismatch;
       if (ending)
         done <= 1'b1;
     end
   end
 
+  // the tile's failure bit is the OR of the SRAMs' bits
+  assign failed = |sram_failed;
+
   assign running = marching || ending;
 
 endmodule
diff -ruN a/rtl/mma_cluster.sv b/rtl/mma_cluster.sv
--- a/rtl/mma_cluster.sv
+++ b/rtl/mma_cluster.sv
@@ -116,8 +116,8 @@
   logic [PORTS-1:0]                  write_last;
   logic [PORTS-1:0]                  slot_free;
   logic                              slots_free;
-  logic [PORTS-1:0]                  read_all_ones;
-  logic [PORTS-1:0]                  read_all_zeros;
+  logic [2*PORTS-1:0]                read_all_ones;
+  logic [2*PORTS-1:0]                read_all_zeros;
 
   // tile ports
   logic [TILES-1:0]                  tile_reset_n;
@@ -172,7 +172,7 @@
   logic                              rbist_start;
   logic                              rbist_running;
   logic                              rbist_finish;
-  logic                              rbist_failed;
+  logic [2*PORTS-1:0]                rbist_failed;
   logic                              bist_active;
   logic                              bist_read;
   logic [SLOT_BITS-1:0]              bist_read_slot;
@@ -265,8 +265,8 @@
       .bist_write     (bist_write),
       .bist_write_slot(bist_write_slot),
       .bist_value     (bist_value),
-      .read_all_ones  (read_all_ones[port]),
-      .read_all_zeros (read_all_zeros[port])
+      .read_all_ones  (read_all_ones[2*port +: 2]),
+      .read_all_zeros (read_all_zeros[2*port +: 2])
     );
   end
 
diff -ruN a/rtl/mma_tile.sv b/rtl/mma_tile.sv
--- a/rtl/mma_tile.sv
+++ b/rtl/mma_tile.sv
@@ -90,6 +90,7 @@
   logic                        bist_running;
   logic                        bist_done;
   logic                        bist_failed;
+  logic [5:0]                  bist_sram_failed;
   logic                        bist_active;
   logic [7:0]                  bist_address;
   logic                        bist_large_read;
@@ -275,6 +276,7 @@
     .bist_running (bist_running),
     .bist_done    (bist_done),
     .bist_failed  (bist_failed),
+    .bist_sram_failed(bist_sram_failed),
     .weight_read  (weight_read),
     .weight_write (weight_write),
     .weight_line  (weight_line),
@@ -291,6 +293,7 @@
     .running         (bist_running),
     .done            (bist_done),
     .failed          (bist_failed),
+    .sram_failed     (bist_sram_failed),
     .active          (bist_active),
     .address         (bist_address),
     .large_read      (bist_large_read),
diff -ruN a/rtl/reorder.sv b/rtl/reorder.sv
--- a/rtl/reorder.sv
+++ b/rtl/reorder.sv
@@ -30,8 +30,9 @@
   input  logic                   bist_write,
   input  logic [SLOT_BITS-1:0]   bist_write_slot,
   input  logic                   bist_value,
-  output logic                   read_all_ones,
-  output logic                   read_all_zeros
+  // each half's read word: 0 the low half (u_low), 1 the high (u_high)
+  output logic [1:0]             read_all_ones,
+  output logic [1:0]             read_all_zeros
 );
 
   localparam int HALF_BITS = RESULT_BITS / 2;
@@ -164,8 +165,8 @@
     .wmask({HALF_BITS{1'b1}})
   );
 
-  assign read_all_ones = &read_data;
-  assign read_all_zeros = ~|read_data;
+  assign read_all_ones = {&read_data[RESULT_BITS-1:HALF_BITS], &read_data[HALF_BITS-1:0]};
+  assign read_all_zeros = {~|read_data[RESULT_BITS-1:HALF_BITS], ~|read_data[HALF_BITS-1:0]};
 
   // output registers
   always_ff @(posedge clk) begin
diff -ruN a/rtl/reorder_bist.sv b/rtl/reorder_bist.sv
--- a/rtl/reorder_bist.sv
+++ b/rtl/reorder_bist.sv
@@ -12,11 +12,13 @@
   output logic                 write,
   output logic [SLOT_BITS-1:0] write_slot,
   output logic                 value,
-  input  logic [PORTS-1:0]     read_all_ones,
-  input  logic [PORTS-1:0]     read_all_zeros,
+  // bit 2p+h: the reorder SRAM of port p that holds half h
+  input  logic [2*PORTS-1:0]   read_all_ones,
+  input  logic [2*PORTS-1:0]   read_all_zeros,
 
   output logic                 finish,
-  output logic                 failed
+  // one sticky failure bit for each reorder SRAM, numbered as above
+  output logic [2*PORTS-1:0]   failed
 );
 
   // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
@@ -32,7 +34,7 @@
   logic                 expect_ones;
   logic                 check;
   logic                 checked_ones;
-  logic                 mismatch;
+  logic [2*PORTS-1:0]   mismatch;
 
   assign reads = element != 3'd0;
   assign writes = element != LAST_ELEMENT;
@@ -80,21 +82,21 @@
   end
 
   // compare the words read on the edge before
-  assign mismatch = checked_ones ? (read_all_ones != '1) : (read_all_zeros != '1);
+  assign mismatch = checked_ones ? ~read_all_ones : ~read_all_zeros;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       check <= 1'b0;
       checked_ones <= 1'b0;
-      failed <= 1'b0;
+      failed <= '0;
     end
     else begin
       check <= read;
       checked_ones <= expect_ones;
       if (start)
-        failed <= 1'b0;
-      else if (check && mismatch)
-        failed <= 1'b1;
+        failed <= '0;
+      else if (check)
+        failed <= failed | mismatch;
     end
   end
 
diff -ruN a/rtl/tile_regs.sv b/rtl/tile_regs.sv
--- a/rtl/tile_regs.sv
+++ b/rtl/tile_regs.sv
@@ -25,6 +25,7 @@
   input  logic         bist_running,
   input  logic         bist_done,
   input  logic         bist_failed,
+  input  logic [5:0]   bist_sram_failed,
 
   // weight store
   output logic         weight_read,
@@ -220,7 +221,7 @@
   always_comb begin
     case (checked_target)
       TARGET_CTRL:   register_value = {31'd0, enable};
-      TARGET_STATUS: register_value = {28'd0, bist_failed, bist_done, bist_running, idle};
+      TARGET_STATUS: register_value = {22'd0, bist_sram_failed, bist_failed, bist_done, bist_running, idle};
       TARGET_SLICES: register_value = {25'd0, slices};
       TARGET_GROUPS: register_value = {25'd0, groups};
       TARGET_BATCH:  register_value = {24'd0, batch};
