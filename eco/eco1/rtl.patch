diff -ruN a/rtl/wqe_back.sv b/rtl/wqe_back.sv
--- a/rtl/wqe_back.sv
+++ b/rtl/wqe_back.sv
@@ -41,6 +41,7 @@
   output logic [15:0] wqe_bad,
   output logic [15:0] cpl_stale,
   output logic [15:0] cpl_unexpected,
+  input  logic [2:0] counter_clear,
 
   // BIST
   input  bist_cmd_t bist,
@@ -104,7 +105,10 @@
     .meta_write_data(meta_write_data),
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
-    .cpl_unexpected(cpl_unexpected)
+    .cpl_unexpected(cpl_unexpected),
+    .bad_clear(counter_clear[0]),
+    .stale_clear(counter_clear[1]),
+    .unexpected_clear(counter_clear[2])
   );
 
   // staging pool
diff -ruN a/rtl/wqe_control.sv b/rtl/wqe_control.sv
--- a/rtl/wqe_control.sv
+++ b/rtl/wqe_control.sv
@@ -42,6 +42,7 @@
   input  logic [15:0] wqe_bad,
   input  logic [15:0] cpl_stale,
   input  logic [15:0] cpl_unexpected,
+  output logic [3:0] counter_clear,
   input  logic [TAG_BITS:0] outstanding,
 
   // BIST broadcast and results
@@ -133,6 +134,7 @@
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
     .cpl_unexpected(cpl_unexpected),
+    .counter_clear(counter_clear),
     .ctx_req(ctx_req),
     .ctx_ack(ctx_ack),
     .ctx_rdata(ctx_rdata),
diff -ruN a/rtl/wqe_core_regs.sv b/rtl/wqe_core_regs.sv
--- a/rtl/wqe_core_regs.sv
+++ b/rtl/wqe_core_regs.sv
@@ -22,6 +22,7 @@
   input  logic [15:0] wqe_bad,
   input  logic [15:0] cpl_stale,
   input  logic [15:0] cpl_unexpected,
+  output logic [3:0] counter_clear,
 
   // context access
   output ctx_access_t ctx_req,
@@ -119,6 +120,16 @@
 
   assign mbist_start = perform && start_request && start_allowed;
 
+  // Clear a counter in the cycle that sets the acknowledge, so that a read
+  // issued after reg_ack never sees the old count.
+  logic counter_write;
+
+  assign counter_write = (state == ACCESS) && request_sync && write;
+  assign counter_clear[0] = counter_write && (addr == DB_DROPPED[11:2]);
+  assign counter_clear[1] = counter_write && (addr == WQE_BAD[11:2]);
+  assign counter_clear[2] = counter_write && (addr == CPL_STALE[11:2]);
+  assign counter_clear[3] = counter_write && (addr == CPL_UNEXPECTED[11:2]);
+
   // registers
   logic [QUEUE_BITS-1:0] ctx_queue;
   logic [127:0] ctx_data;
diff -ruN a/rtl/wqe_cpl_intake.sv b/rtl/wqe_cpl_intake.sv
--- a/rtl/wqe_cpl_intake.sv
+++ b/rtl/wqe_cpl_intake.sv
@@ -47,7 +47,10 @@
   // status
   output logic [15:0] wqe_bad,
   output logic [15:0] cpl_stale,
-  output logic [15:0] cpl_unexpected
+  output logic [15:0] cpl_unexpected,
+  input  logic bad_clear,
+  input  logic stale_clear,
+  input  logic unexpected_clear
 );
 
   typedef struct packed {
@@ -357,20 +360,27 @@
     end
   end
 
-  // saturating counters
+  // Saturating counters. A clear keeps the event of its own cycle, so that
+  // none is lost.
   always_ff @(posedge clk) begin
     if (rst) begin
       cpl_stale <= '0;
       cpl_unexpected <= '0;
       wqe_bad <= '0;
     end else begin
-      if (stale_event && cpl_stale != 16'hFFFF) begin
+      if (stale_clear) begin
+        cpl_stale <= 16'(stale_event);
+      end else if (stale_event && cpl_stale != 16'hFFFF) begin
         cpl_stale <= cpl_stale + 16'd1;
       end
-      if (unexpected_event && cpl_unexpected != 16'hFFFF) begin
+      if (unexpected_clear) begin
+        cpl_unexpected <= 16'(unexpected_event);
+      end else if (unexpected_event && cpl_unexpected != 16'hFFFF) begin
         cpl_unexpected <= cpl_unexpected + 16'd1;
       end
-      if (bad_event && wqe_bad != 16'hFFFF) begin
+      if (bad_clear) begin
+        wqe_bad <= 16'(bad_event);
+      end else if (bad_event && wqe_bad != 16'hFFFF) begin
         wqe_bad <= wqe_bad + 16'd1;
       end
     end
diff -ruN a/rtl/wqe_doorbell_intake.sv b/rtl/wqe_doorbell_intake.sv
--- a/rtl/wqe_doorbell_intake.sv
+++ b/rtl/wqe_doorbell_intake.sv
@@ -21,6 +21,7 @@
 
   // drop count
   input  logic [3:0] dropped,
+  input  logic dropped_clear,
   output logic [15:0] db_dropped
 );
 
@@ -92,9 +93,12 @@
   assign drop_increment = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
   assign drop_sum = {1'b0, db_dropped} + 17'(drop_increment);
 
+  // A clear keeps the drops of its own cycle, so that none is lost.
   always_ff @(posedge clk) begin
     if (rst) begin
       db_dropped <= '0;
+    end else if (dropped_clear) begin
+      db_dropped <= 16'(drop_increment);
     end else if (drop_sum[16]) begin
       db_dropped <= 16'hffff;
     end else begin
diff -ruN a/rtl/wqe_engine.sv b/rtl/wqe_engine.sv
--- a/rtl/wqe_engine.sv
+++ b/rtl/wqe_engine.sv
@@ -93,6 +93,7 @@
   logic [15:0] wqe_bad;
   logic [15:0] cpl_stale;
   logic [15:0] cpl_unexpected;
+  logic [3:0] counter_clear;
   logic [TAG_BITS:0] outstanding;
 
   // front to back
@@ -124,6 +125,7 @@
     .ctx_rdata(ctx_rdata),
     .core_ready(core_ready),
     .db_dropped(db_dropped),
+    .dropped_clear(counter_clear[0]),
     .outstanding(outstanding),
     .bist(bist),
     .bist_results(front_results)
@@ -160,6 +162,7 @@
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
     .cpl_unexpected(cpl_unexpected),
+    .counter_clear(counter_clear[3:1]),
     .bist(bist),
     .bist_results(back_results)
   );
@@ -193,6 +196,7 @@
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
     .cpl_unexpected(cpl_unexpected),
+    .counter_clear(counter_clear),
     .outstanding(outstanding),
     .bist(bist),
     .front_results(front_results),
diff -ruN a/rtl/wqe_front.sv b/rtl/wqe_front.sv
--- a/rtl/wqe_front.sv
+++ b/rtl/wqe_front.sv
@@ -35,6 +35,7 @@
   // status
   output logic core_ready,
   output logic [15:0] db_dropped,
+  input  logic dropped_clear,
   output logic [TAG_BITS:0] outstanding,
 
   // memory test
@@ -105,6 +106,7 @@
     .head_pi(doorbell_pi),
     .take(doorbell_take),
     .dropped(dropped),
+    .dropped_clear(dropped_clear),
     .db_dropped(db_dropped)
   );
 
diff -ruN a/rtl/wqe_reg_port.sv b/rtl/wqe_reg_port.sv
--- a/rtl/wqe_reg_port.sv
+++ b/rtl/wqe_reg_port.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] MBIST_FAILED = 12'h084;
   localparam logic [11:0] MBIST_RESULT = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h5751_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5751_0002;
 
   // request pin register
   logic req_in;
