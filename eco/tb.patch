--- a/tb/fanworm_tb.sv
+++ b/tb/fanworm_tb.sv
@@ -230,6 +230,7 @@
     strides  = (int'(length) + (1 << shift) - 1) >> shift;
     if (strides == 0)
       strides = 1;
+    strides  = strides + int'(ctx[59]);
     size     = 1 << ctx[7:4];
     next_wqe = wqe + 16'd1;
 
@@ -321,6 +322,16 @@
   post_t         pending_posts [$];
 
   int      minis_outstanding = 0;
+
+  // context write that lands in the middle of a queue's traffic
+  logic [12:0] switch_queue = '0;
+  logic [63:0] switch_context = '0;
+  bit          switch_pending = 1'b0;
+  bit          switch_done = 1'b0;
+  longint      switch_written = -1;
+  int          switch_before = 0;
+  int          switch_after = 0;
+
   bit      tracking = 1'b0;
   bit      judging = 1'b0;
   bit      mgmt_judging = 1'b0;
@@ -448,6 +459,24 @@
 
     queue = sent.desc[12:0];
     commit_posts(queue, cycle - POST_VISIBLE);
+
+    if (switch_pending && queue == switch_queue) begin
+      outcome = apply_rule(switch_context, sent.desc);
+      reference = apply_rule(mirror[queue], sent.desc);
+      if (outcome.placement == got && reference.placement != got) begin
+        mirror[queue] = switch_context;
+        switch_pending = 1'b0;
+        switch_done = 1'b1;
+      end else if (switch_written >= 0 && sent.cycle > switch_written)
+        fail($sformatf("queue %0d descriptor accepted in cycle %0d, after the context write, saw the old context",
+                       queue, sent.cycle));
+    end
+    if ((switch_pending || switch_done) && queue == switch_queue) begin
+      if (switch_done)
+        switch_after++;
+      else
+        switch_before++;
+    end
     candidates.push_back(-1);
     foreach (pending_posts[index])
       if (pending_posts[index].queue == queue)
@@ -1087,6 +1116,7 @@
   // --------------------------------------------------------------------------
 
   localparam int CASE_LINES = 16384;
+  string case_dir = "tests/cases";
   logic [135:0] case_steps [CASE_LINES];
 
   task automatic run_case(input string path);
@@ -1146,6 +1176,8 @@
   // Traffic patterns
   // --------------------------------------------------------------------------
 
+  int headroom_all = 0;
+
   // Port N sends to eight queues of banks N and N + 4, two queues to each of
   // four completion queues of its own.
   function automatic int workload_queue(input int port, input int index);
@@ -1153,10 +1185,13 @@
   endfunction
 
   task automatic workload_setup(input int wqe_base, input int ahead);
+    logic [63:0] ctx;
     for (int port = 0; port < 4; port++)
-      for (int index = 0; index < 8; index++)
-        context_write(workload_queue(port, index),
-                      context_word(1'b1, 0, 9, 4 * port + index / 2, wqe_base + index, 0, wqe_base + index + ahead), 1'b0);
+      for (int index = 0; index < 8; index++) begin
+        ctx = context_word(1'b1, 0, 9, 4 * port + index / 2, wqe_base + index, 0, wqe_base + index + ahead);
+        ctx[59] = 1'(headroom_all);
+        context_write(workload_queue(port, index), ctx, 1'b0);
+      end
     repeat_posts(ahead);
   endtask
 
@@ -1203,11 +1238,11 @@
     while (port_sent[0].size() == 0)
       @(posedge clk);
     measure_window(500 - 1, 4000);
-    $display("FIGURE desc_per_cycle %0.3f", window_rate(4000));
+    $display("FIGURE %sdesc_per_cycle %0.3f", headroom_all ? "headroom_" : "", window_rate(4000));
     for (int n = 0; n < 4; n++)
       port_stream[n].delete();
     wait_completions();
-    $display("FIGURE placement_latency_max %0d", latency_max);
+    $display("FIGURE %splacement_latency_max %0d", headroom_all ? "headroom_" : "", latency_max);
   endtask
 
   task automatic test_single_queue();
@@ -1231,13 +1266,13 @@
   endtask
 
   task automatic test_fillers();
-    run_case("tests/cases/fillers.hex");
+    run_case({case_dir, "/fillers.hex"});
     wait_completions();
   endtask
 
   task automatic test_cache();
     int queue;
-    run_case("tests/cases/cache.hex");
+    run_case({case_dir, "/cache.hex"});
     wait_completions();
 
     // post while the context is fetched, at every offset around the miss
@@ -3374,6 +3409,49 @@
     end
   endtask
 
+  // The model's headroom cases, then a context write that sets headroom
+  // while one port sends to the queue every cycle. The written context
+  // starts another buffer, so each placement shows which context it saw.
+  task automatic test_headroom();
+    int          queue;
+    logic [63:0] written;
+
+    run_case({case_dir, "/headroom.hex"});
+    wait_completions();
+
+    // write in mid-traffic
+    set_period(300);
+    queue = bank_queue(3, 6, 60);
+    context_write(queue, context_word(1'b1, 0, 4, 60, 16'h0100, 0, 16'h0180), 1'b0);
+    written = context_word(1'b1, 0, 4, 60, 16'h0200, 0, 16'h0280);
+    written[59] = 1'b1;
+    reg_write_check(REG_CTX_LO, written[31:0], 1'b0);
+    reg_write_check(REG_CTX_HI, written[63:32], 1'b0);
+    shadow_valid = 1'b0;
+    switch_queue = 13'(queue);
+    switch_context = written;
+    switch_written = -1;
+    switch_before = 0;
+    switch_after = 0;
+    switch_done = 1'b0;
+    switch_pending = 1'b1;
+    for (int step = 0; step < 400; step++)
+      send(3, queue, 64 * (1 + step % 5), step % 32);
+    repeat (60) @(posedge clk);
+    reg_write_check(REG_CTX_CMD, 32'd2, 1'b0);
+    switch_written = cycle;
+    wait_completions();
+    if (switch_pending)
+      fail($sformatf("no placement of queue %0d saw the context write that sets headroom", queue));
+    else if (switch_before == 0 || switch_after == 0)
+      fail($sformatf("context write of queue %0d landed outside its traffic (%0d placements before, %0d after)",
+                     queue, switch_before, switch_after));
+    $display("headroom write in traffic: %0d placements before, %0d after", switch_before, switch_after);
+    switch_pending = 1'b0;
+    switch_done = 1'b0;
+    context_check(queue, mirror[queue]);
+  endtask
+
   // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
@@ -3385,6 +3463,10 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
+    if (!$value$plusargs("headroom=%d", headroom_all))
+      headroom_all = 0;
     if (!$value$plusargs("thrash_start=%d", thrash_start))
       thrash_start = 32'd41;
     if (!$value$plusargs("thrash_cycles=%d", thrash_cycles))
@@ -3451,6 +3533,7 @@
       "posts_hot":    test_posts_hot();
       "posts_in_turn": test_posts_in_turn();
       "posts_slow_store": test_posts_slow_store();
+      "headroom":     test_headroom();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge clk);
