diff -ruN a/tb/wqe_ref_pkg.sv b/tb/wqe_ref_pkg.sv
--- a/tb/wqe_ref_pkg.sv
+++ b/tb/wqe_ref_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_MBIST_FAILED = 12'h084;
   localparam logic [11:0] REG_MBIST_RESULT0 = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5751_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5751_0002;
   localparam int MACROS = 17;
   localparam int QUEUES = 1024;
   localparam int COUNTER_MAX = 65535;
@@ -265,6 +265,31 @@
       return (value > COUNTER_MAX) ? COUNTER_MAX : value;
     endfunction
 
+    // counter at a register address, as the port reads it
+    function int unsigned counter(logic [11:0] address);
+      case (address)
+        REG_DB_DROPPED: return saturate(db_dropped);
+        REG_WQE_BAD: return saturate(wqe_bad);
+        REG_CPL_STALE: return saturate(cpl_stale);
+        REG_CPL_UNEXPECTED: return saturate(cpl_unexpected);
+        default: return 0;
+      endcase
+    endfunction
+
+    // apply a register write to a counter, which clears it
+    function void clear_counter(logic [11:0] address);
+      case (address)
+        REG_DB_DROPPED: begin
+          db_dropped = 0;
+          db_dropped_ambiguous = 0;
+        end
+        REG_WQE_BAD: wqe_bad = 0;
+        REG_CPL_STALE: cpl_stale = 0;
+        REG_CPL_UNEXPECTED: cpl_unexpected = 0;
+        default: ;
+      endcase
+    endfunction
+
     // apply a register-port context write, which keeps the scheduled bit
     function void context_write(logic [9:0] queue, context_t value);
       logic scheduled;
diff -ruN a/tb/wqe_tb.sv b/tb/wqe_tb.sv
--- a/tb/wqe_tb.sv
+++ b/tb/wqe_tb.sv
@@ -27,6 +27,10 @@
   localparam int STREAM_SLOTS = 12;
   localparam int STREAM_WRITES = 10;
   localparam int DOORBELL_BURST_SLACK = 4;
+  localparam int COUNTER_BASE = 2;
+  localparam int COUNTER_OFFSETS = 32;
+  localparam int CLEAR_RESET_STEPS = 24;
+  localparam int CLEAR_REG_RESET_STEPS = 48;
 
   localparam int POLICY_RANDOM = 0;
   localparam int POLICY_ROUND_ROBIN = 1;
@@ -1028,6 +1032,88 @@
     end
   endtask
 
+  // counters
+
+  function automatic logic [11:0] counter_address(int index);
+    case (index)
+      0: return REG_DB_DROPPED;
+      1: return REG_WQE_BAD;
+      2: return REG_CPL_STALE;
+      default: return REG_CPL_UNEXPECTED;
+    endcase
+  endfunction
+
+  function automatic string counter_name(logic [11:0] address);
+    case (address)
+      REG_DB_DROPPED: return "DB_DROPPED";
+      REG_WQE_BAD: return "WQE_BAD";
+      REG_CPL_STALE: return "CPL_STALE";
+      default: return "CPL_UNEXPECTED";
+    endcase
+  endfunction
+
+  // offer one event of a counter at the next drive point
+  // Stray beats carry any tag, so use this only while no read is outstanding.
+  function automatic void counter_event(logic [11:0] address, int off_queue);
+    case (address)
+      REG_DB_DROPPED: ring_doorbell_pi(off_queue, 16'($urandom()));
+      REG_CPL_STALE: cpl_inject.push_back('{tag: {~model.epoch, 6'($urandom())}, last: 1'($urandom()),
+                                            data: random_256()});
+      REG_CPL_UNEXPECTED: cpl_inject.push_back('{tag: {model.epoch, 6'($urandom())}, last: 1'($urandom()),
+                                                 data: random_256()});
+      default: fail($sformatf("no single event for %s", counter_name(address)));
+    endcase
+  endfunction
+
+  // offer count events at once, with dropped doorbells to disabled queues in falling bank order
+  function automatic void counter_events(logic [11:0] address, int off_queue, int count);
+    for (int index = 0; index < count; index++) begin
+      int queue;
+      queue = (off_queue + QUEUES - index) % QUEUES;
+      while (model.contexts[queue].enable) begin
+        queue = (queue + 4) % QUEUES;
+      end
+      counter_event(address, queue);
+    end
+  endfunction
+
+  task automatic wait_events_taken(int limit);
+    int waited;
+    waited = 0;
+    while (cpl_inject.size() > 0 || cpl_valid || doorbell_queue.size() > 0 || db_valid) begin
+      core_cycles(1);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("%0d stray beats and %0d doorbells not taken after %0d cycles", cpl_inject.size(),
+                       doorbell_queue.size(), limit));
+        return;
+      end
+    end
+  endtask
+
+  // set up a live queue for bad WQEs and a disabled one for dropped doorbells
+  task automatic setup_counter_queues(output int live_queue, output int off_queue);
+    context_t ctx;
+    live_queue = pick_queue($urandom_range(3, 0));
+    setup_queue(live_queue, 4'd6, 16'($urandom()));
+    off_queue = pick_queue($urandom_range(3, 0));
+    setup_queue(off_queue, 4'd6, 16'd0);
+    ctx = model.contexts[off_queue];
+    ctx.enable = 1'b0;
+    ctx_write(off_queue, ctx);
+  endtask
+
+  // move every counter by one: stray beats first, then a bad WQE once no stray beat can meet its read
+  task automatic raise_counters(int live_queue, int off_queue, string what);
+    counter_event(REG_DB_DROPPED, off_queue);
+    counter_event(REG_CPL_STALE, off_queue);
+    counter_event(REG_CPL_UNEXPECTED, off_queue);
+    wait_events_taken(1000);
+    post_bad_pair(live_queue, 2);
+    ring_doorbell(live_queue);
+    wait_idle(5000, what);
+  endtask
+
   // resets
 
   function automatic void forget_rings();
@@ -1923,8 +2009,15 @@
   task automatic test_reset_core();
     logic [31:0] status;
     logic done;
+    int live_queue;
+    int off_queue;
 
     power_on();
+
+    // move every counter, which the core reset must clear
+    setup_counter_queues(live_queue, off_queue);
+    raise_counters(live_queue, off_queue, "counters before the core reset");
+    check_counters("before the core reset");
     setup_traffic_queues(4, 6, 9);
     doorbell_gap_pct = 20;
     traffic_on = 1'b1;
@@ -1976,6 +2069,8 @@
     doorbell_gap_pct = 0;
     run_traffic(2000);
     finish_checks("reset_core");
+    clear_core_reset_sweep();
+    finish_checks("clears against core resets");
   endtask
 
   task automatic test_reset_reg();
@@ -2025,6 +2120,118 @@
     core_cycles(800);
     traffic_on = 1'b0;
     finish_checks("reset_reg");
+    clear_reg_reset_sweep();
+    finish_checks("clears against register resets");
+  endtask
+
+  // assert a core reset at each step of a clearing write of CPL_STALE, with stale beats in the sweep
+  // An access whose acknowledge had not reached the register side is made again after the sweep, and
+  // its reg_ack then follows the sweep. That clear also discards the stale beats of the sweep.
+  task automatic clear_core_reset_sweep();
+    int outcome[2];
+    outcome = '{0, 0};
+    for (int step = 0; step < CLEAR_RESET_STEPS; step++) begin
+      logic [31:0] value;
+      logic done;
+      longint ready_cycle;
+      int off_queue;
+      logic again;
+
+      // move three counters, with a disabled queue for the dropped doorbell
+      do begin
+        off_queue = $urandom_range(QUEUES - 1, 0);
+      end while (model.contexts[off_queue].enable);
+      counter_event(REG_DB_DROPPED, off_queue);
+      counter_event(REG_CPL_STALE, off_queue);
+      counter_event(REG_CPL_UNEXPECTED, off_queue);
+      wait_events_taken(1000);
+      core_cycles(32);
+      check_counters($sformatf("before a core reset %0d cycles into a clear", 2 * step));
+
+      fork
+        reg_transfer(1'b1, REG_CPL_STALE, (step % 2 == 0) ? 32'hFFFF_FFFF : 32'd0, value, done);
+        begin
+          @(posedge reg_req);
+          #(period_ns * 2 * step + 0.45);
+          core_reset(CORE_RESET_MIN);
+          core_cycles(40);
+          repeat (2) counter_event(REG_CPL_STALE, off_queue);
+          wait_core_ready(1000);
+          ready_cycle = cycle;
+        end
+      join
+      if (!done) fail($sformatf("a clear with a core reset %0d cycles into it did not complete", 2 * step));
+
+      // expect the stale beats of the sweep only if the clear was made before the reset
+      again = (reg_ack_core_cycle > ready_cycle);
+      if (again) begin
+        model.clear_counter(REG_CPL_STALE);
+      end
+      outcome[again]++;
+      wait_idle(2000, "clear against a core reset");
+      check_counters($sformatf("after a core reset %0d cycles into a clear, %s", 2 * step,
+                               again ? "made again after the sweep" : "made before the reset"));
+    end
+    note($sformatf("core reset during a clear: made before the reset %0d times, again after the sweep %0d times",
+                   outcome[0], outcome[1]));
+    if (outcome[0] == 0 || outcome[1] == 0) fail("the core resets did not meet both outcomes of a clear");
+  endtask
+
+  // assert a register reset at each core cycle of a clearing write, on each counter in turn
+  // The core may make the clear before the transfer is abandoned, so the counter reads 0 or its count
+  // before the write, and the others keep theirs.
+  task automatic clear_reg_reset_sweep();
+    int live_queue;
+    int off_queue;
+    int outcome[3];
+    fabric_latency_min = 20;
+    fabric_latency_max = 40;
+    outcome = '{0, 0, 0};
+    setup_counter_queues(live_queue, off_queue);
+    for (int offset = 0; offset < CLEAR_REG_RESET_STEPS; offset++) begin
+      logic [11:0] address;
+      logic [31:0] value;
+      logic done;
+      int unsigned count_before;
+      string what;
+      address = counter_address(offset % 4);
+      what = $sformatf("%s after a register reset %0d cycles into its clear", counter_name(address), offset);
+      raise_counters(live_queue, off_queue, what);
+      count_before = model.counter(address);
+
+      fork
+        reg_transfer(1'b1, address, (offset % 3 == 0) ? 32'd0 : $urandom(), value, done);
+        begin
+          @(posedge reg_req);
+          #(period_ns * offset + 0.45);
+          reg_reset(REG_RESET_MIN);
+        end
+      join
+      reg_cycles(2);
+
+      // a completed write has cleared, an abandoned one may have
+      reg_read(address, value);
+      if (done && value !== 32'd0) begin
+        fail($sformatf("%s: %h after the acknowledge, expected 0", what, value));
+      end else if (value !== 32'd0 && value !== 32'(count_before)) begin
+        fail($sformatf("%s: %h, expected 0 or %h", what, value, count_before));
+      end
+      if (value === 32'd0) begin
+        model.clear_counter(address);
+      end
+      outcome[done ? 2 : (value === 32'd0) ? 1 : 0]++;
+
+      // count events after the reset on top
+      counter_event(REG_DB_DROPPED, off_queue);
+      counter_event(REG_CPL_STALE, off_queue);
+      counter_event(REG_CPL_UNEXPECTED, off_queue);
+      wait_events_taken(1000);
+      core_cycles(32);
+      check_counters(what);
+    end
+    note($sformatf("register reset during a clear: kept %0d, cleared %0d, completed %0d", outcome[0], outcome[1],
+                   outcome[2]));
+    if (outcome[0] == 0 || outcome[1] == 0) fail("the register resets did not meet both outcomes of an abandoned clear");
   endtask
 
   // push a short traffic burst through a fresh queue
@@ -2180,10 +2387,11 @@
       reg_check(REG_MBIST_RESULT0 + 12'(4 * macro), 32'd0, 32'hFFFF_FFFF, $sformatf("MBIST_RESULT %0d", macro));
     end
 
-    // write read-only registers, which ignore it
+    // write read-only registers, which ignore it, and DB_DROPPED, which clears
     reg_write_word(REG_ID, 32'h0);
     reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
     reg_write_word(REG_DB_DROPPED, 32'h1234);
+    model.clear_counter(REG_DB_DROPPED);
     reg_write_word(REG_MBIST_FAILED, 32'hFFFF_FFFF);
     reg_write_word(REG_MBIST_RESULT0 + 12'h20, 32'hFFFF_FFFF);
     reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
@@ -2339,9 +2547,213 @@
     end
     note($sformatf("race outcomes: write first %0d, doorbell then write %0d, doorbell, pop, write %0d",
                    outcome[0], outcome[1], outcome[2]));
+    counter_tests();
     finish_checks("registers");
   endtask
 
+  // clear each counter with several data values and read it right after the acknowledge
+  // Each round starts the clears at another counter, so that a clear that reaches further shows on
+  // a counter that still holds its count.
+  task automatic counter_clears(int live_queue, int off_queue);
+    logic [31:0] patterns[5];
+    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_0000, $urandom()};
+    for (int round = 0; round < 5; round++) begin
+      raise_counters(live_queue, off_queue, "counters before the clears");
+      check_counters($sformatf("before clear round %0d", round));
+      for (int index = 0; index < 4; index++) begin
+        logic [11:0] address;
+        logic [31:0] data;
+        address = counter_address((round + index) % 4);
+        data = patterns[(round + index) % 5];
+        reg_write_word(address, data);
+        model.clear_counter(address);
+        reg_check(address, 32'd0, 32'hFFFF_FFFF, $sformatf("%s read right after a clear with %h",
+                                                           counter_name(address), data));
+        check_counters($sformatf("after a clear of %s with %h", counter_name(address), data));
+      end
+    end
+    note("each counter cleared with 5 data values");
+  endtask
+
+  // write the other read-only registers and unaligned counter addresses with the counters moved
+  task automatic read_only_writes(int live_queue, int off_queue);
+    logic [11:0] ignored[$];
+    logic [31:0] value;
+    ignored = '{REG_ID, REG_STATUS, REG_QUEUE_STATUS, REG_MBIST_FAILED, REG_MBIST_RESULT0,
+                REG_MBIST_RESULT0 + 12'(4 * (MACROS - 1)), 12'h009, 12'h00A, 12'h00B, 12'h00D, 12'h012, 12'h017};
+    raise_counters(live_queue, off_queue, "counters before writes to read-only registers");
+    reg_write_word(REG_QUEUE_SELECT, 32'(live_queue));
+    foreach (ignored[index]) begin
+      reg_write_word(ignored[index], 32'hFFFF_FFFF);
+      reg_write_word(ignored[index], 32'h0000_0000);
+    end
+    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
+    check_status("after writes to read-only registers");
+    check_counters("after writes to read-only registers");
+    reg_check(REG_QUEUE_SELECT, 32'(live_queue), 32'hFFFF_FFFF, "QUEUE_SELECT after a write of QUEUE_STATUS");
+    reg_read(REG_QUEUE_STATUS, value);
+    if (value !== 32'd0) fail($sformatf("QUEUE_STATUS %h of an idle queue after writes", value));
+    reg_check(REG_MBIST_FAILED, 32'd0, 32'hFFFF_FFFF, "MBIST_FAILED after writes");
+    reg_check(REG_MBIST_RESULT0, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT 0 after writes");
+    reg_check(REG_MBIST_RESULT0 + 12'(4 * (MACROS - 1)), 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT 16 after writes");
+    note($sformatf("%0d read-only and unaligned addresses written", ignored.size()));
+  endtask
+
+  // set a counter to the base count, then read or clear it with events offset cycles after reg_req rises
+  // Both kinds start in a quiet engine from a clk_reg edge in the same core cycle modulo 4, so the
+  // core performs them in the same cycle and meets the events at the same point.
+  task automatic counter_trial(input logic [11:0] address, input int off_queue, input int phase, input int offset,
+                               input int burst, input logic clear, input logic [31:0] data,
+                               output logic [31:0] value);
+
+    // set the base count
+    reg_write_word(address, data);
+    model.clear_counter(address);
+    repeat (COUNTER_BASE) counter_event(address, off_queue);
+    wait_events_taken(1000);
+    core_cycles(32);
+
+    // start from the chosen phase
+    while (cycle % 4 != phase) begin
+      reg_cycles(1);
+    end
+    fork
+      begin
+        if (clear) begin
+          reg_write_word(address, data);
+        end else begin
+          reg_read(address, value);
+        end
+      end
+      begin
+        @(posedge reg_req);
+        core_cycles(offset);
+        counter_events(address, off_queue, burst);
+      end
+    join
+
+    // read what the clear left once the events are in
+    if (clear) begin
+      wait_events_taken(1000);
+      core_cycles(32);
+      reg_read(address, value);
+    end
+  endtask
+
+  // sweep events over the core cycles around a counter access and compare a read with a clear
+  // The read returns what a clear started alike discards, so the clear must leave the events that the
+  // read misses. The first offset at which the read misses an event puts that event in the clear's own
+  // cycle. A burst of doorbells goes to each bank in falling order, back to back, so that drops of two
+  // banks can meet the clear in one cycle.
+  task automatic same_cycle_sweep(input logic [11:0] address, input int off_queue, input int phase,
+                                  input int burst, output int transition);
+    logic [31:0] patterns[4];
+    int seen_before;
+    string what;
+    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, $urandom()};
+    what = $sformatf("%s from cycle %0d of 4", counter_name(address), phase);
+    if (burst > 1) begin
+      what = $sformatf("%s, %0d doorbells from cycle %0d of 4", counter_name(address), burst, phase);
+    end
+    transition = -1;
+    seen_before = burst;
+    for (int offset = 0; offset < COUNTER_OFFSETS; offset++) begin
+      logic [31:0] read_value;
+      logic [31:0] cleared_value;
+      int seen;
+      counter_trial(address, off_queue, phase, offset, burst, 1'b0, patterns[offset % 4], read_value);
+      counter_trial(address, off_queue, phase, offset, burst, 1'b1, patterns[offset % 4], cleared_value);
+      seen = int'(read_value) - COUNTER_BASE;
+      if (read_value > 32'(COUNTER_BASE + burst) || seen < 0) begin
+        fail($sformatf("%s, offset %0d: read %h, expected %0d to %0d", what, offset, read_value, COUNTER_BASE,
+                       COUNTER_BASE + burst));
+        seen = 0;
+      end
+      if (cleared_value !== 32'(burst - seen)) begin
+        fail($sformatf("%s, offset %0d: the clear left %h where the read saw %0d, expected %0d", what, offset,
+                       cleared_value, seen, burst - seen));
+      end
+      if (seen < seen_before && transition < 0) begin
+        transition = offset;
+      end
+
+      // the window must open with every event seen and close with none
+      if (offset == 0 && seen != burst) begin
+        fail($sformatf("%s: the read saw %0d of the events at offset 0, so the sweep starts too late", what, seen));
+      end
+      if (offset == COUNTER_OFFSETS - 1 && seen != 0) begin
+        fail($sformatf("%s: the read saw %0d of the events at offset %0d, so the sweep ends too early", what, seen,
+                       offset));
+      end
+      seen_before = seen;
+    end
+    reg_write_word(address, 32'd0);
+    model.clear_counter(address);
+    note($sformatf("%s: the read first misses an event at offset %0d, where the clear keeps it", what, transition));
+  endtask
+
+  // saturate CPL_STALE, then clear it with a stale beat in the clear's own cycle and count on
+  task automatic saturated_clear(int off_queue, int phase, int offset);
+    reg_write_word(REG_CPL_STALE, 32'd0);
+    model.clear_counter(REG_CPL_STALE);
+    repeat (COUNTER_MAX + 2) counter_event(REG_CPL_STALE, off_queue);
+    wait_events_taken(COUNTER_MAX + 1000);
+    core_cycles(32);
+    check_counters("after 65,537 stale beats");
+
+    // clear at the offset where the read first misses the beat
+    while (cycle % 4 != phase) begin
+      reg_cycles(1);
+    end
+    fork
+      reg_write_word(REG_CPL_STALE, 32'hFFFF_FFFF);
+      begin
+        @(posedge reg_req);
+        core_cycles(offset);
+        counter_event(REG_CPL_STALE, off_queue);
+      end
+    join
+    wait_events_taken(1000);
+    core_cycles(32);
+    reg_check(REG_CPL_STALE, 32'd1, 32'hFFFF_FFFF, "CPL_STALE after a clear at 0xFFFF with a beat in its cycle");
+
+    // count on from the clear
+    repeat (2) counter_event(REG_CPL_STALE, off_queue);
+    wait_events_taken(1000);
+    core_cycles(32);
+    reg_check(REG_CPL_STALE, 32'd3, 32'hFFFF_FFFF, "CPL_STALE after two more stale beats");
+    reg_write_word(REG_CPL_STALE, 32'd0);
+    model.clear_counter(REG_CPL_STALE);
+    check_counters("after the clear of a saturated counter");
+    note("CPL_STALE held 0xFFFF, kept the beat of its clear's cycle and counted on");
+  endtask
+
+  // clear the counters, race a clear against each counter's event and clear a saturated counter
+  // WQE_BAD has no event that the bench can place in a given core cycle, so only the other three are swept.
+  task automatic counter_tests();
+    int live_queue;
+    int off_queue;
+    int transition;
+    int stale_transition;
+    fabric_latency_min = 20;
+    fabric_latency_max = 40;
+    setup_counter_queues(live_queue, off_queue);
+    counter_clears(live_queue, off_queue);
+    read_only_writes(live_queue, off_queue);
+    same_cycle_sweep(REG_CPL_STALE, off_queue, 0, 1, stale_transition);
+    same_cycle_sweep(REG_CPL_UNEXPECTED, off_queue, 0, 1, transition);
+
+    // Doorbells take effect only in some cycles of a bank's frame, so start the transfer from each
+    // cycle of the frame to bring a drop into the clear's own cycle.
+    for (int phase = 0; phase < 4; phase++) begin
+      same_cycle_sweep(REG_DB_DROPPED, off_queue, phase, 1, transition);
+      same_cycle_sweep(REG_DB_DROPPED, off_queue, phase, 4, transition);
+    end
+    if (stale_transition >= 0) begin
+      saturated_clear(off_queue, 0, stale_transition);
+    end
+  endtask
+
   // check MBIST results against the expected failures
   task automatic check_mbist_results(logic [16:0] fail_mask, logic [7:0] fail_address[MACROS],
                                      logic [6:0] fail_bit[MACROS], logic control_kept, string what);
@@ -2616,6 +3028,13 @@
     run_mbist(cycles_taken);
     check_mbist_results(fail_mask, fail_address, fail_bit, 1'b1, "after the run");
 
+    // write the result registers, which ignore it
+    reg_write_word(REG_MBIST_FAILED, 32'd0);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      reg_write_word(REG_MBIST_RESULT0 + 12'(4 * macro), (macro % 2 == 0) ? 32'd0 : 32'hFFFF_FFFF);
+    end
+    check_mbist_results(fail_mask, fail_address, fail_bit, 1'b1, "after writes to the result registers");
+
     // keep the results through a core reset and clear them with a register reset
     check_sweep = 1'b0;
     core_reset(CORE_RESET_MIN);
