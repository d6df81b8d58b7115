diff -ruN a/rtl/wqe_back.sv b/rtl/wqe_back.sv
--- a/rtl/wqe_back.sv	2026-12-26 20:18:03.864159037 +0000
+++ b/rtl/wqe_back.sv	2026-12-26 20:18:03.869094421 +0000
@@ -38,6 +38,8 @@
   // status
   input  logic [QUEUE_BITS-1:0] queue_select,
   output logic queue_busy,
+  input  logic queue_fetching,
+  input  logic core_ready,
   output logic [15:0] wqe_bad,
   output logic [15:0] cpl_stale,
   output logic [15:0] cpl_unexpected,
@@ -184,6 +186,7 @@
     .slot_release(slot_release),
     .queue_select(queue_select),
     .queue_busy(queue_busy),
+    .queue_fetching(queue_fetching),
     .check_slot(check_slot),
     .check_busy(check_busy),
     .meta_read_valid(meta_read_valid),
@@ -217,6 +220,7 @@
     .rst(rst),
     .scan_en(scan_en),
     .func_mode(func_mode),
+    .core_ready(core_ready),
     .row_valid(row_valid),
     .row_layout(row_layout),
     .row_queue(row_queue),
diff -ruN a/rtl/wqe_doorbell_intake.sv b/rtl/wqe_doorbell_intake.sv
--- a/rtl/wqe_doorbell_intake.sv	2026-12-26 20:18:03.860439702 +0000
+++ b/rtl/wqe_doorbell_intake.sv	2026-12-26 20:18:03.869150146 +0000
@@ -68,7 +68,9 @@
       .pop(take[b]),
       .valid(head_valid[b]),
       .head({head_row[b], head_pi[b]}),
-      .count(count[b])
+      .count(count[b]),
+      .occupied(),
+      .contents()
     );
 
     // Keep room for the doorbell in the port register and one more accepted at the next edge,
diff -ruN a/rtl/wqe_engine.sv b/rtl/wqe_engine.sv
--- a/rtl/wqe_engine.sv	2026-12-26 20:18:03.860514353 +0000
+++ b/rtl/wqe_engine.sv	2026-12-26 20:18:03.867944014 +0000
@@ -89,6 +89,8 @@
 
   // status toward the control unit
   logic core_ready;
+  logic sweep_done;
+  logic queue_fetching;
   logic [15:0] db_dropped;
   logic [15:0] wqe_bad;
   logic [15:0] cpl_stale;
@@ -124,6 +126,9 @@
     .ctx_ack(ctx_ack),
     .ctx_rdata(ctx_rdata),
     .core_ready(core_ready),
+    .sweep_done(sweep_done),
+    .queue_select(queue_select),
+    .queue_fetching(queue_fetching),
     .db_dropped(db_dropped),
     .dropped_clear(counter_clear[0]),
     .outstanding(outstanding),
@@ -159,6 +164,8 @@
     .slot_release(slot_release),
     .queue_select(queue_select),
     .queue_busy(queue_busy),
+    .queue_fetching(queue_fetching),
+    .core_ready(core_ready),
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
     .cpl_unexpected(cpl_unexpected),
@@ -191,7 +198,7 @@
     .ctx_rdata(ctx_rdata),
     .queue_select(queue_select),
     .queue_busy(queue_busy),
-    .core_ready(core_ready),
+    .core_ready(sweep_done),
     .db_dropped(db_dropped),
     .wqe_bad(wqe_bad),
     .cpl_stale(cpl_stale),
diff -ruN a/rtl/wqe_fetch_issuer.sv b/rtl/wqe_fetch_issuer.sv
--- a/rtl/wqe_fetch_issuer.sv	2026-12-26 20:18:03.860858047 +0000
+++ b/rtl/wqe_fetch_issuer.sv	2026-12-26 20:18:03.867997354 +0000
@@ -40,7 +40,11 @@
   input  logic tag_release_valid,
   input  logic [TAG_BITS-1:0] tag_release,
   input  logic slot_release,
-  output logic [TAG_BITS:0] outstanding
+  output logic [TAG_BITS:0] outstanding,
+
+  // queue status
+  input  logic [QUEUE_BITS-1:0] queue_select,
+  output logic queue_fetching
 );
 
   // fetches in flight
@@ -176,7 +180,9 @@
     .pop(offer_take),
     .valid(offer_valid),
     .head(offer_queue),
-    .count(popped_count)
+    .count(popped_count),
+    .occupied(),
+    .contents()
   );
 
   // host address
@@ -198,6 +204,8 @@
   logic [2:0] request_blocks;
   logic [QUEUE_BITS-1:0] request_queue;
   logic [FETCH_BITS:0] request_count;
+  logic [FETCHES-1:0] request_occupied;
+  logic [FETCHES-1:0][58+3+QUEUE_BITS-1:0] request_contents;
 
   wqe_front_fifo #(
     .WIDTH(58 + 3 + QUEUE_BITS),
@@ -210,7 +218,9 @@
     .pop(commit),
     .valid(request_valid),
     .head({request_address, request_blocks, request_queue}),
-    .count(request_count)
+    .count(request_count),
+    .occupied(request_occupied),
+    .contents(request_contents)
   );
 
   // request port through output and skid registers
@@ -248,6 +258,20 @@
     issue.blocks <= request_blocks;
   end
 
+  // selected queue in a fetch from its context update to the slot table
+  // A fetch that will read the ring is shown from the update that moved FI, and the slot
+  // table shows it from the issue on, so that QUEUE_STATUS has no gap between the two.
+  logic [FETCHES-1:0] request_match;
+
+  for (genvar e = 0; e < FETCHES; e++) begin : g_request_match
+    assign request_match[e] = request_occupied[e] && request_contents[e][QUEUE_BITS-1:0] == queue_select;
+  end
+
+  assign queue_fetching = (result_valid && result_issue && result_queue == queue_select)
+    || (fetch_valid && fetch_issue && fetch_queue == queue_select)
+    || (issue.valid && issue.queue == queue_select)
+    || (|request_match);
+
   tags_within_limit: assert property (@(posedge clk) disable iff (rst)
     tags_used <= (TAG_BITS + 1)'(TAGS));
 
diff -ruN a/rtl/wqe_front.sv b/rtl/wqe_front.sv
--- a/rtl/wqe_front.sv	2026-12-26 20:18:03.860578333 +0000
+++ b/rtl/wqe_front.sv	2026-12-26 20:18:03.868158827 +0000
@@ -34,6 +34,9 @@
 
   // status
   output logic core_ready,
+  output logic sweep_done,
+  input  logic [QUEUE_BITS-1:0] queue_select,
+  output logic queue_fetching,
   output logic [15:0] db_dropped,
   input  logic dropped_clear,
   output logic [TAG_BITS:0] outstanding,
@@ -59,10 +62,14 @@
       if (sweep_row == 8'hff) begin
         sweep <= 1'b0;
       end
-      core_ready <= !sweep || sweep_row == 8'hff;
+      core_ready <= (core_ready || (sweep && sweep_row == 8'hff)) && !bist.run;
     end
   end
 
+  // Register accesses wait for the sweep alone. Traffic also waits for a core reset after a
+  // BIST run, because the run has overwritten every memory that the queue state points into.
+  assign sweep_done = !sweep;
+
   // register-port access
   // A request counts as taken until ctx_req falls, because the control unit holds it through
   // the acknowledge.
@@ -424,7 +431,9 @@
     .tag_release_valid(tag_release_valid),
     .tag_release(tag_release),
     .slot_release(slot_release),
-    .outstanding(outstanding)
+    .outstanding(outstanding),
+    .queue_select(queue_select),
+    .queue_fetching(queue_fetching)
   );
 
   one_fetch_result: assert property (@(posedge clk) disable iff (rst)
diff -ruN a/rtl/wqe_front_fifo.sv b/rtl/wqe_front_fifo.sv
--- a/rtl/wqe_front_fifo.sv	2026-12-26 20:18:03.861304143 +0000
+++ b/rtl/wqe_front_fifo.sv	2026-12-26 20:18:03.868058429 +0000
@@ -11,7 +11,9 @@
   input  logic pop,
   output logic valid,
   output logic [WIDTH-1:0] head,
-  output logic [POINTER_BITS:0] count
+  output logic [POINTER_BITS:0] count,
+  output logic [(1 << POINTER_BITS)-1:0] occupied,
+  output logic [(1 << POINTER_BITS)-1:0][WIDTH-1:0] contents
 );
 
   localparam int DEPTH = 1 << POINTER_BITS;
@@ -47,6 +49,18 @@
   assign valid = count != '0;
   assign head = entries[read_pointer];
 
+  // entries in use, from the read pointer on
+  // The distance is kept in a pointer-wide variable, so that it wraps as the pointers do.
+  logic [POINTER_BITS-1:0] distance [DEPTH];
+
+  always_comb begin
+    for (int e = 0; e < DEPTH; e++) begin
+      distance[e] = POINTER_BITS'(e) - read_pointer;
+      occupied[e] = {1'b0, distance[e]} < count;
+      contents[e] = entries[e];
+    end
+  end
+
   never_overflows: assert property (@(posedge clk) disable iff (rst)
     !push || pop || count != (POINTER_BITS + 1)'(DEPTH));
 
diff -ruN a/rtl/wqe_seg_decoder.sv b/rtl/wqe_seg_decoder.sv
--- a/rtl/wqe_seg_decoder.sv	2026-12-26 20:18:03.862108872 +0000
+++ b/rtl/wqe_seg_decoder.sv	2026-12-26 20:18:03.868365174 +0000
@@ -9,6 +9,7 @@
   input  logic rst,
   input  logic scan_en,
   input  logic func_mode,
+  input  logic core_ready,
 
   // prefetched metadata rows
   input  logic row_valid,
@@ -98,7 +99,7 @@
 
   assign in_flight = pending - CREDIT_BITS'(beat_taken);
   assign credit = in_flight <= CREDIT_BITS'(CREDITS - 2);
-  assign active = func_mode & row_valid & ~pace;
+  assign active = func_mode & core_ready & row_valid & ~pace;
   assign read = active & (current_beats != 2'd0) & credit;
   assign skip = active & (current_beats == 2'd0);
   assign row_pop = (read | skip) & ~upper_next;
diff -ruN a/rtl/wqe_slot_table.sv b/rtl/wqe_slot_table.sv
--- a/rtl/wqe_slot_table.sv	2026-12-26 20:18:03.862454000 +0000
+++ b/rtl/wqe_slot_table.sv	2026-12-26 20:18:03.868725550 +0000
@@ -22,6 +22,7 @@
   // queue status
   input  logic [QUEUE_BITS-1:0] queue_select,
   output logic queue_busy,
+  input  logic queue_fetching,
 
   // pool writes still queued for the next slot
   output logic [SLOT_BITS-1:0] check_slot,
@@ -119,7 +120,7 @@
     end
   end
 
-  assign busy_any = |slot_match;
+  assign busy_any = (|slot_match) || (issue_valid && issue_queue == queue_select) || queue_fetching;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/wqe_sram_256x128.sv b/rtl/wqe_sram_256x128.sv
--- a/rtl/wqe_sram_256x128.sv	2026-12-26 20:18:03.862589433 +0000
+++ b/rtl/wqe_sram_256x128.sv	2026-12-26 20:18:03.868832731 +0000
@@ -105,9 +105,10 @@
     end
   end
 
-  // keep the first failure
+  // Keep the first failure until the next run starts. A core reset leaves the result, so
+  // that the register side can still copy it after the run's done has been cleared.
   always_ff @(posedge clk) begin
-    if (rst || bist.clear) begin
+    if (bist.clear) begin
       result <= '0;
     end else if (check_group && (|group_any) && !result.fail) begin
       result.fail <= 1'b1;
diff -ruN a/rtl/wqe_sram_256x32.sv b/rtl/wqe_sram_256x32.sv
--- a/rtl/wqe_sram_256x32.sv	2026-12-26 20:18:03.862704399 +0000
+++ b/rtl/wqe_sram_256x32.sv	2026-12-26 20:18:03.868882424 +0000
@@ -105,9 +105,10 @@
     end
   end
 
-  // keep the first failure
+  // Keep the first failure until the next run starts. A core reset leaves the result, so
+  // that the register side can still copy it after the run's done has been cleared.
   always_ff @(posedge clk) begin
-    if (rst || bist.clear) begin
+    if (bist.clear) begin
       result <= '0;
     end else if (check_group && (|group_any) && !result.fail) begin
       result.fail <= 1'b1;
diff -ruN a/rtl/wqe_sram_256x64.sv b/rtl/wqe_sram_256x64.sv
--- a/rtl/wqe_sram_256x64.sv	2026-12-26 20:18:03.862838250 +0000
+++ b/rtl/wqe_sram_256x64.sv	2026-12-26 20:18:03.868951854 +0000
@@ -105,9 +105,10 @@
     end
   end
 
-  // keep the first failure
+  // Keep the first failure until the next run starts. A core reset leaves the result, so
+  // that the register side can still copy it after the run's done has been cleared.
   always_ff @(posedge clk) begin
-    if (rst || bist.clear) begin
+    if (bist.clear) begin
       result <= '0;
     end else if (check_group && (|group_any) && !result.fail) begin
       result.fail <= 1'b1;
