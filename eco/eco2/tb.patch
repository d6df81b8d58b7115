diff -ruN a/tb/wqe_tb.sv b/tb/wqe_tb.sv
--- a/tb/wqe_tb.sv	2026-12-26 17:43:38.721080551 +0000
+++ b/tb/wqe_tb.sv	2026-12-26 17:43:38.724174252 +0000
@@ -31,6 +31,15 @@
   localparam int COUNTER_OFFSETS = 32;
   localparam int CLEAR_RESET_STEPS = 24;
   localparam int CLEAR_REG_RESET_STEPS = 48;
+  localparam int STATUS_SWEEP_STEPS = 64;
+  localparam int STATUS_SWEEP_PHASES = 4;
+  localparam int STATUS_READ_DELAY = 9;
+  localparam int STATUS_HOST_LATENCY = 20;
+  localparam int ISSUE_SWEEP_STEPS = 40;
+  localparam int ISSUE_RELEASE_FIRST = 50;
+  localparam int ABANDON_WATCH_CYCLES = 3000;
+  localparam int BIST_END_BEFORE = 24;
+  localparam int BIST_END_STEPS = 36;
 
   localparam int POLICY_RANDOM = 0;
   localparam int POLICY_ROUND_ROBIN = 1;
@@ -213,6 +222,15 @@
   int sweep_edges = -1;
   logic reset_edge_pending = 1'b0;
   longint mbist_done_cycle = -1;
+  longint doorbell_taken_cycle = -1;
+
+  // ring watch and BIST closure
+  logic ring_watched[QUEUES] = '{default: 1'b0};
+  int touch_queue[$];
+  longint touch_cycle[$];
+  string touch_what[$];
+  logic bist_closed = 1'b0;
+  logic bist_leaked = 1'b0;
 
   // register port
   logic reg_powered = 1'b0;
@@ -570,6 +588,36 @@
 
   // core-side monitors
 
+  function automatic void log_touch(int queue, string what);
+    touch_queue.push_back(queue);
+    touch_cycle.push_back(cycle);
+    touch_what.push_back(what);
+  endfunction
+
+  // watch one ring from an empty log
+  function automatic void watch_ring(int queue);
+    ring_watched[queue] = 1'b1;
+    touch_queue.delete();
+    touch_cycle.delete();
+    touch_what.delete();
+  endfunction
+
+  function automatic void unwatch_ring(int queue);
+    ring_watched[queue] = 1'b0;
+  endfunction
+
+  // first touch after a cycle, or -1
+  function automatic longint touch_after(int queue, longint from, output string what);
+    what = "";
+    foreach (touch_cycle[index]) begin
+      if (touch_queue[index] == queue && touch_cycle[index] > from) begin
+        what = touch_what[index];
+        return touch_cycle[index];
+      end
+    end
+    return -1;
+  endfunction
+
   function automatic void handle_read(logic [95:0] request);
     logic [63:0] address;
     int blocks;
@@ -663,6 +711,27 @@
       return;
     end
 
+    // check ports closed by BIST
+    // The run leaves the pool meaningless, so after the first leak beats go unchecked until the reset.
+    if (bist_closed && !bist_leaked && rst_core_n && (seg_valid || rdreq_valid || db_ready)) begin
+      fail($sformatf("a BIST run closes the ports until the next core reset, but seg_valid %0d rdreq_valid %0d db_ready %0d (mbist_en %0d)",
+                     seg_valid, rdreq_valid, db_ready, mbist_en));
+      bist_leaked = 1'b1;
+      model.discard_expected();
+    end
+
+    // log touches of watched rings
+    if (rst_core_n && rdreq_valid) begin
+      longint unsigned region;
+      region = longint'(rdreq_data[63:0] >> 21);
+      if (ring_owner.exists(region) && ring_watched[ring_owner[region]]) begin
+        log_touch(ring_owner[region], $sformatf("read request at %h", rdreq_data[63:0]));
+      end
+    end
+    if (rst_core_n && seg_valid && ring_watched[seg_queue]) begin
+      log_touch(int'(seg_queue), {"segment beat, ", describe_beat(beat)});
+    end
+
     // check held requests and beats
     if (rdreq_waiting && rst_core_n && !reset_edge_pending) begin
       if (!rdreq_valid || rdreq_data !== rdreq_held) begin
@@ -692,6 +761,7 @@
         fail(message);
       end
       db_accepted = 1'b1;
+      doorbell_taken_cycle = cycle;
       db_accepted_bank[db_data[1:0]]++;
       db_accepted_total++;
     end
@@ -711,7 +781,7 @@
     // compare segments, where a beat taken at the reset edge belongs to the cleared state
     if (seg_valid && seg_ready && reset_edge_pending) begin
       note({"beat taken at the reset edge: ", describe_beat(beat)});
-    end else if (seg_valid && seg_ready) begin
+    end else if (seg_valid && seg_ready && !bist_leaked) begin
       message = model.segment_beat(beat);
       if (message != "") begin
         fail(message);
@@ -1125,6 +1195,8 @@
   // assert rst_core_n at a control point and leave reads in flight at the host
   task automatic core_reset(int length);
     rst_core_n = 1'b0;
+    bist_closed = 1'b0;
+    bist_leaked = 1'b0;
     reset_edge_pending = 1'b1;
     model.core_reset();
     forget_rings();
@@ -1155,6 +1227,8 @@
     #(0.6);
     rst_core_n = 1'b0;
     rst_reg_n = 1'b0;
+    bist_closed = 1'b0;
+    bist_leaked = 1'b0;
     reset_edge_pending = 1'b1;
     model.full_reset();
     forget_rings();
@@ -2547,10 +2621,315 @@
     end
     note($sformatf("race outcomes: write first %0d, doorbell then write %0d, doorbell, pop, write %0d",
                    outcome[0], outcome[1], outcome[2]));
+    disable_while_fetching();
+    queue_status_sweep();
+    issue_status_sweep();
     counter_tests();
     finish_checks("registers");
   endtask
 
+  // disable a queue whose fetches wait behind another queue's read, and poll QUEUE_STATUS
+  // Both bits at 0 tell software that it may free the ring, so from that read on no read of the
+  // ring and no beat of the queue may follow. The model learns of the disable only after the
+  // drain, because the fetches made before it still issue their reads.
+  task automatic disable_while_fetching();
+    int held;
+    int queue;
+    context_t ctx;
+    logic [31:0] status;
+    logic [31:0] value;
+    longint freed_at;
+    longint touched_at;
+    string touch;
+    int polls;
+
+    // pick neighbouring queues
+    do begin
+      held = pick_queue(0);
+      queue = held + 1;
+    end while (queue_listed(queue));
+    setup_queue(held, 4'd6, 16'($urandom()) & 16'hFFFC);
+    setup_queue(queue, 4'd6, 16'($urandom()) & 16'hFFFC);
+    post_until(held, sw_pi[held] + 16'd4, 0);
+    post_until(queue, sw_pi[queue] + 16'd12, 0);
+    watch_ring(queue);
+
+    // stage the disabling write
+    ctx = model.view(10'(queue));
+    ctx.pi = sw_pi[queue];
+    ctx.enable = 1'b0;
+    for (int word = 0; word < 4; word++) begin
+      reg_write_word(REG_CTX_DATA0 + 12'(4 * word), ctx[32 * word +: 32]);
+    end
+    reg_write_word(REG_CTX_QUEUE, 32'(queue));
+
+    // ring both, then disable
+    rdreq_ready_pct = 0;
+    ring_doorbell(held);
+    core_cycles(30);
+    ring_doorbell(queue);
+    core_cycles(60);
+    reg_write_word(REG_CTX_COMMAND, CTX_WRITE);
+
+    // poll with reads held
+    freed_at = -1;
+    reg_write_word(REG_QUEUE_SELECT, 32'(queue));
+    for (int poll = 0; poll < 3; poll++) begin
+      reg_read(REG_QUEUE_STATUS, status);
+      if (status[1:0] == 2'b00 && freed_at < 0) freed_at = reg_ack_core_cycle;
+    end
+    reg_read(REG_STATUS, value);
+    note($sformatf("queue %0d disabled with its fetches behind queue %0d's read: QUEUE_STATUS %h, %0d reads outstanding",
+                   queue, held, status, value[13:8]));
+    if (!rdreq_valid || !ring_owner.exists(longint'(rdreq_data[63:0] >> 21)) ||
+        ring_owner[longint'(rdreq_data[63:0] >> 21)] != held) begin
+      fail($sformatf("queue %0d's read is not waiting on the pins", held));
+    end
+
+    // drain and poll until free
+    rdreq_ready_pct = 100;
+    polls = 0;
+    while (freed_at < 0 && polls < 100) begin
+      core_cycles(20);
+      reg_read(REG_QUEUE_STATUS, status);
+      if (status[1:0] == 2'b00) freed_at = reg_ack_core_cycle;
+      polls++;
+    end
+    if (freed_at < 0) fail($sformatf("QUEUE_STATUS of disabled queue %0d still %h after the drain", queue, status));
+    wait_idle(3000, "disabled queue drain");
+    core_cycles(200);
+
+    // check nothing followed
+    touched_at = touch_after(queue, freed_at, touch);
+    if (touched_at >= 0) begin
+      fail($sformatf("QUEUE_STATUS busy must cover a fetch until its data has left the pool: disabled queue %0d read both bits 0 at cycle %0d, then a %s at cycle %0d",
+                     queue, freed_at, touch, touched_at));
+    end else begin
+      note($sformatf("queue %0d read free at cycle %0d, nothing of it since", queue, freed_at));
+    end
+    unwatch_ring(queue);
+    model.context_write(10'(queue), ctx);
+  endtask
+
+  function automatic logic queue_listed(int queue);
+    foreach (active_queues[index]) begin
+      if (active_queues[index] == queue) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // sweep a doorbell across a QUEUE_STATUS read, one core cycle later in each step
+  // Each phase starts the read one cycle later in the bank frame, so that its context access meets
+  // the fetch at every offset. A doorbell that reaches the bank after the access leaves both bits
+  // at 0 with a read to come, which is no fault, so a zero read counts only before the last step
+  // that saw the queue scheduled or busy.
+  task automatic queue_status_sweep();
+    int queue;
+    int latency_min;
+    int latency_max;
+    queue = pick_queue($urandom_range(3, 0));
+    setup_queue(queue, 4'd6, 16'($urandom()) & 16'hFFFC);
+    reg_write_word(REG_QUEUE_SELECT, 32'(queue));
+
+    // Fix the host latency, so that the data's exit from the pool moves with the doorbell too.
+    latency_min = fabric_latency_min;
+    latency_max = fabric_latency_max;
+    fabric_latency_min = STATUS_HOST_LATENCY;
+    fabric_latency_max = STATUS_HOST_LATENCY;
+    for (int phase = 0; phase < STATUS_SWEEP_PHASES; phase++) begin
+      logic [1:0] seen[STATUS_SWEEP_STEPS];
+      longint acknowledged[STATUS_SWEEP_STEPS];
+      longint late[STATUS_SWEEP_STEPS];
+      string late_touch[STATUS_SWEEP_STEPS];
+      int last_seen;
+      string wrong;
+
+      for (int step = 0; step < STATUS_SWEEP_STEPS; step++) begin
+        logic [31:0] status;
+        longint request_cycle;
+        longint first_read;
+        string touch;
+
+        post_until(queue, sw_pi[queue] + 16'd4, 0);
+        watch_ring(queue);
+
+        // align to the frame phase
+        reg_cycles(1);
+        while (cycle % 4 != phase) begin
+          reg_cycles(1);
+        end
+
+        // read the status, ring later each step
+        fork
+          begin
+            reg_cycles(STATUS_READ_DELAY);
+            reg_read(REG_QUEUE_STATUS, status);
+            acknowledged[step] = reg_ack_core_cycle;
+          end
+          begin
+            @(posedge reg_req);
+            request_cycle = cycle;
+          end
+          begin
+            core_cycles(step);
+            ring_doorbell(queue);
+          end
+        join
+        wait_idle(2000, "queue status sweep");
+
+        // record status and late touches
+        seen[step] = status[1:0];
+        late[step] = touch_after(queue, acknowledged[step], late_touch[step]);
+        first_read = touch_after(queue, 0, touch);
+        note($sformatf("queue status sweep: phase %0d, step %0d of %0d: doorbell at %0d, read request at %0d, reg_ack at %0d cycles from reg_req, QUEUE_STATUS %0d",
+                       phase, step + 1, STATUS_SWEEP_STEPS, doorbell_taken_cycle - request_cycle,
+                       first_read - request_cycle, acknowledged[step] - request_cycle, status));
+      end
+
+      // judge the zero reads
+      last_seen = -1;
+      foreach (seen[step]) begin
+        if (seen[step] != 2'b00) last_seen = step;
+      end
+      if (last_seen < 0) begin
+        fail($sformatf("queue status sweep, phase %0d: QUEUE_STATUS never showed queue %0d scheduled or busy", phase,
+                       queue));
+      end
+      wrong = "";
+      for (int step = 0; step < last_seen; step++) begin
+        if (seen[step] == 2'b00 && late[step] >= 0) begin
+          wrong = {wrong, $sformatf("\n    step %0d: %s %0d cycles after reg_ack", step + 1, late_touch[step],
+                                    late[step] - acknowledged[step])};
+        end
+      end
+      if (wrong != "") begin
+        fail($sformatf("QUEUE_STATUS busy must cover a fetch until its data has left the pool: in phase %0d, queue %0d read both bits 0 and then its ring was read or its beats sent:%s",
+                       phase, queue, wrong));
+      end
+    end
+    fabric_latency_min = latency_min;
+    fabric_latency_max = latency_max;
+    unwatch_ring(queue);
+  endtask
+
+  // sweep the release of held reads across a QUEUE_STATUS read, one core cycle later in each step
+  // The queue's read waits behind two reads of another queue, so that its commit at the request
+  // port and the cycles after it meet the status read's context access at every offset. Its fetch
+  // moved FI long before the status read, so every zero read counts.
+  task automatic issue_status_sweep();
+    int held;
+    int queue;
+    int latency_min;
+    int latency_max;
+    logic [1:0] seen[ISSUE_SWEEP_STEPS];
+    longint acknowledged[ISSUE_SWEEP_STEPS];
+    longint late[ISSUE_SWEEP_STEPS];
+    string late_touch[ISSUE_SWEEP_STEPS];
+    longint release_offset[ISSUE_SWEEP_STEPS];
+    logic busy_seen;
+    string wrong;
+
+    // pick queues in neighbouring banks
+    held = pick_queue($urandom_range(3, 0));
+    setup_queue(held, 4'd6, 16'($urandom()) & 16'hFFFC);
+    queue = pick_queue((held + 1) % 4);
+    setup_queue(queue, 4'd6, 16'($urandom()) & 16'hFFFC);
+    reg_write_word(REG_QUEUE_SELECT, 32'(queue));
+
+    // fix the host latency
+    latency_min = fabric_latency_min;
+    latency_max = fabric_latency_max;
+    fabric_latency_min = STATUS_HOST_LATENCY;
+    fabric_latency_max = STATUS_HOST_LATENCY;
+    for (int step = 0; step < ISSUE_SWEEP_STEPS; step++) begin
+      logic [31:0] status;
+      longint request_cycle;
+      longint released;
+      longint first_read;
+      int reads_before;
+      int ahead;
+      string touch;
+
+      // post two held reads and one read
+      post_until(held, sw_pi[held] + 16'd8, 0);
+      post_until(queue, sw_pi[queue] + 16'd4, 0);
+      watch_ring(queue);
+
+      // hold reads and ring both
+      rdreq_ready_pct = 0;
+      ring_doorbell(held);
+      core_cycles(30);
+      ring_doorbell(queue);
+      core_cycles(60);
+
+      // align to the bank frame
+      reg_cycles(1);
+      while (cycle % 4 != 0) begin
+        reg_cycles(1);
+      end
+      reads_before = read_order.size();
+
+      // read the status, release reads later each step
+      fork
+        begin
+          reg_cycles(STATUS_READ_DELAY);
+          reg_read(REG_QUEUE_STATUS, status);
+          acknowledged[step] = reg_ack_core_cycle;
+        end
+        begin
+          @(posedge reg_req);
+          request_cycle = cycle;
+        end
+        begin
+          core_cycles(ISSUE_RELEASE_FIRST + step);
+          rdreq_ready_pct = 100;
+
+          // The pin follows at the next drive point.
+          released = cycle + 1;
+        end
+      join
+      wait_idle(2000, "issue sweep");
+
+      // check the reads released ahead of the queue's
+      ahead = 0;
+      while (reads_before + ahead < read_order.size() && read_order[reads_before + ahead] != queue) begin
+        ahead++;
+      end
+      if (ahead < 2) begin
+        fail($sformatf("issue sweep, step %0d: queue %0d's read left with %0d reads ahead of it, expected at least 2",
+                       step + 1, queue, ahead));
+      end
+
+      // record status and late touches
+      seen[step] = status[1:0];
+      late[step] = touch_after(queue, acknowledged[step], late_touch[step]);
+      release_offset[step] = released - request_cycle;
+      first_read = touch_after(queue, 0, touch);
+      note($sformatf("issue sweep: step %0d of %0d: release at %0d, read request at %0d, reg_ack at %0d cycles from reg_req, QUEUE_STATUS %0d",
+                     step + 1, ISSUE_SWEEP_STEPS, release_offset[step], first_read - request_cycle,
+                     acknowledged[step] - request_cycle, status));
+    end
+    fabric_latency_min = latency_min;
+    fabric_latency_max = latency_max;
+    unwatch_ring(queue);
+
+    // judge the zero reads
+    busy_seen = 1'b0;
+    wrong = "";
+    foreach (seen[step]) begin
+      if (seen[step] != 2'b00) busy_seen = 1'b1;
+      if (seen[step] == 2'b00 && late[step] >= 0) begin
+        wrong = {wrong, $sformatf("\n    step %0d, release at %0d cycles from reg_req: %s %0d cycles after reg_ack",
+                                  step + 1, release_offset[step], late_touch[step], late[step] - acknowledged[step])};
+      end
+    end
+    if (!busy_seen) fail($sformatf("issue sweep: QUEUE_STATUS never showed queue %0d busy", queue));
+    if (wrong != "") begin
+      fail($sformatf("QUEUE_STATUS busy must cover a fetch until its data has left the pool: queue %0d read both bits 0 with its read released around the status read, and then its ring was read or its beats sent:%s",
+                     queue, wrong));
+    end
+  endtask
+
   // clear each counter with several data values and read it right after the acknowledge
   // Each round starts the clears at another counter, so that a clear that reaches further shows on
   // a counter that still holds its count.
@@ -2788,6 +3167,7 @@
     mbist_done_cycle = -1;
     reg_write_word(REG_MBIST_CONTROL, 32'd1);
     start = reg_ack_core_cycle;
+    bist_closed = 1'b1;
     reg_read(REG_MBIST_CONTROL, value);
     if (value[3] || !(value[0] || value[1])) fail($sformatf("MBIST start refused (MBIST_CONTROL %h)", value));
 
@@ -2893,6 +3273,71 @@
     reg_reset(REG_RESET_MIN);
     reg_check(REG_MBIST_CONTROL, 32'd0, 32'h0000_0007, "MBIST_CONTROL after the register reset");
     if (mbist_done !== 1'b0) fail("mbist_done still high after the register reset");
+    abandoned_runs();
+    finish_checks("abandoned BIST runs");
+  endtask
+
+  // abandon BIST runs by dropping mbist_en, then hold the output ports open with a doorbell offered
+  // The run leaves the memories and the queue state meaningless, so the ports stay closed until
+  // the core reset that must follow, after which traffic runs again.
+  task automatic abandoned_runs();
+    int offsets[2];
+    offsets = '{50, 2400};
+    foreach (offsets[trial]) begin
+      logic [31:0] value;
+      longint start;
+      int waited;
+
+      // raise mbist_en mid-traffic
+      setup_traffic_queues(1, 6, 9);
+      traffic_on = 1'b1;
+      core_cycles(600);
+      traffic_on = 1'b0;
+      note($sformatf("abandoned run %0d of %0d: mbist_en rises with %0d reads outstanding and %0d beats expected",
+                     trial + 1, $size(offsets), model.outstanding, model.expected.size()));
+      mbist_en = 1'b1;
+
+      // drain the reads
+      wait_reads_quiet(100, 3000);
+      waited = 0;
+      while ((model.outstanding > 0 || fabric_reads.size() > 0) && waited < 5000) begin
+        core_cycles(1);
+        waited++;
+      end
+      core_cycles(20);
+      note($sformatf("abandoned run %0d: reads drained, %0d beats held back", trial + 1, model.expected.size()));
+      model.discard_expected();
+
+      // start, confirm and abandon
+      reg_write_word(REG_MBIST_CONTROL, 32'd1);
+      start = reg_ack_core_cycle;
+      bist_closed = 1'b1;
+      fork
+        reg_read(REG_MBIST_CONTROL, value);
+
+        // offer a doorbell, drop mbist_en
+        begin
+          while (cycle < start + offsets[trial]) begin
+            core_cycles(1);
+          end
+          if (post_wqes(traffic_queues[0], 1, 0) > 0) ring_doorbell(traffic_queues[0]);
+          mbist_en = 1'b0;
+        end
+      join
+      if (value[3]) fail($sformatf("abandoned run %0d: MBIST start refused (MBIST_CONTROL %h)", trial + 1, value));
+      note($sformatf("abandoned run %0d: mbist_en fell %0d cycles after the start, ports watched for %0d cycles",
+                     trial + 1, offsets[trial], ABANDON_WATCH_CYCLES));
+
+      // watch, reset and prove traffic
+      core_cycles(ABANDON_WATCH_CYCLES);
+      if (!bist_leaked) begin
+        note($sformatf("abandoned run %0d: no beat, read request or doorbell in %0d cycles", trial + 1,
+                       ABANDON_WATCH_CYCLES));
+      end
+      core_reset(CORE_RESET_MIN);
+      wait_core_ready(1000);
+      prove_ports($sformatf("after abandoned run %0d and the core reset", trial + 1));
+    end
   endtask
 
   // find the macro number from an instance name
@@ -3058,9 +3503,95 @@
     core_cycles(8);
     run_mbist(cycles_taken);
     check_mbist_results(fail_mask, fail_address, fail_bit, 1'b1, "after the second run");
+    reset_across_bist_end(fail_mask, fail_address, fail_bit, cycles_taken);
     mbist_en = 1'b0;
   endtask
 
+  // assert a core reset at each core cycle across the end of a run, each step from a full reset
+  // The reset either loses the run, leaving mbist_done low, or keeps its results, so mbist_done
+  // high must come with the full report of the listed faults. The run's length comes from the
+  // first run, measured from the same sample of reg_ack.
+  task automatic reset_across_bist_end(logic [16:0] fail_mask, logic [7:0] fail_address[MACROS],
+                                       logic [6:0] fail_bit[MACROS], int run_cycles);
+    int outcome[2];
+    outcome = '{0, 0};
+    check_sweep = 1'b0;
+    for (int step = 0; step < BIST_END_STEPS; step++) begin
+      logic [31:0] value;
+      logic [31:0] failed;
+      longint start;
+      int offset;
+      int wrong_results;
+      string first_wrong;
+      offset = run_cycles - BIST_END_BEFORE + step;
+
+      // start from a full reset
+      mbist_en = 1'b0;
+      full_reset(REG_RESET_MIN);
+      wait_core_ready(1000);
+      mbist_en = 1'b1;
+      core_cycles(8);
+      reg_write_word(REG_MBIST_CONTROL, 32'd1);
+      start = reg_ack_core_cycle;
+      bist_closed = 1'b1;
+
+      // reset 0.3 cycles past the edge, clear of both clock edges
+      while (cycle < start + offset - 1) begin
+        core_cycles(1);
+      end
+      @(posedge clk_core);
+      #(period_ns * 0.3);
+      core_reset(CORE_RESET_MIN);
+
+      // wait out the run
+      while (cycle < start + MBIST_MAX_CYCLES + 64) begin
+        core_cycles(1);
+      end
+      if (mbist_done !== 1'b1) begin
+        outcome[0]++;
+        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+          fail($sformatf("mbist_done must rise with its run's own results, but after a core reset %0d cycles after the start: mbist_done %0d, mbist_fail %0d",
+                         offset, mbist_done, mbist_fail));
+        end
+        note($sformatf("BIST end sweep: step %0d of %0d, core reset %0d cycles after the start: run lost", step + 1,
+                       BIST_END_STEPS, offset));
+        continue;
+      end
+
+      // compare the whole report
+      outcome[1]++;
+      wrong_results = 0;
+      first_wrong = "";
+      reg_read(REG_MBIST_FAILED, failed);
+      for (int macro = 0; macro < MACROS; macro++) begin
+        logic [31:0] want;
+        want = '0;
+        if (fail_mask[macro]) begin
+          want[31] = 1'b1;
+          want[23:16] = fail_address[macro];
+          want[6:0] = fail_bit[macro];
+        end
+        reg_read(REG_MBIST_RESULT0 + 12'(4 * macro), value);
+        if (value !== want) begin
+          if (wrong_results == 0) first_wrong = $sformatf("MBIST_RESULT %0d %h, expected %h", macro, value, want);
+          wrong_results++;
+        end
+      end
+      if (mbist_fail !== |fail_mask || failed !== 32'(fail_mask) || wrong_results > 0) begin
+        fail($sformatf("mbist_done must rise with its run's own results, but after a core reset %0d cycles after the start: mbist_fail %0d, MBIST_FAILED %h, expected %0d and %h; %0d of %0d results wrong (first %s)",
+                       offset, mbist_fail, failed, |fail_mask, fail_mask, wrong_results, MACROS, first_wrong));
+      end else begin
+        note($sformatf("BIST end sweep: step %0d of %0d, core reset %0d cycles after the start: run reported", step + 1,
+                       BIST_END_STEPS, offset));
+      end
+    end
+    note($sformatf("BIST end sweep: %0d runs lost, %0d reported", outcome[0], outcome[1]));
+    if (outcome[0] == 0 || outcome[1] == 0) fail("the core resets did not straddle the end of the run");
+    mbist_en = 1'b0;
+    wait_core_ready(1000);
+    check_sweep = 1'b1;
+  endtask
+
   // send a one-block WQE through each of pool slots 0 to 31 after a core reset
   // A one-block batch uses only row 0 of its slot in each bank. Beat 0 carries ones and beat 1
   // zeros, so that a pool access at a wrong row meets a listed fault in the rows above. Odd slots
