--- a/tb/btl_tile_tb.sv
+++ b/tb/btl_tile_tb.sv
@@ -268,6 +268,7 @@
   int unsigned leaf_ids [$];
   bit leaf_used [int unsigned];
   bit eco_revision = 1'b0;
+  int revisions_differ = 0;
 
   logic [63:0] config_words [0:7];
   logic [1567:0] tree_records [0:511];
@@ -792,6 +793,7 @@
     for (int i = 0; i < count; i++) begin
       query = query_records[i][143:0];
       from_file = eco_revision ? query_records[i][399:272] : query_records[i][271:144];
+      revisions_differ += query_records[i][399:272] !== query_records[i][271:144];
       from_reference = reference(query);
       check(from_reference === from_file,
             $sformatf("case %s query %0d: model %h, bench reference %h", name, i, from_file,
@@ -895,6 +897,115 @@
     $display("FIGURE step_cycles %0d", step);
     check(step > 0 && step <= STEP_GOAL,
           $sformatf("a node step takes %0d cycles, goal %0d", step, STEP_GOAL));
+
+    // The ECO revision's step run goes on with lower-bound descent, since the
+    // bench keeps to twelve runs.
+    if (eco_revision) begin
+      test_lower_bound();
+    end
+  endtask
+
+  // lower-bound descent on trees with repeated keys
+  task automatic test_lower_bound();
+    int tag;
+    int taken_before;
+    int one_level;
+    int two_level;
+    int latency;
+    int step;
+    int batch;
+    int differ_before;
+    int reads_before;
+    longint start;
+    logic [63:0] key;
+
+    // the worked example of the interface specification
+    differ_before = revisions_differ;
+    start_tree("repeated_example");
+    send_case("repeated_example");
+    drain(3000, "repeated_example");
+
+    // Point and range queries with bit 1 set and clear in one batch, all
+    // taken while result_ready is 0, so that the contexts hold every kind.
+    start_tree("repeated");
+    set_memory_rough();
+    ready_percent = 0;
+    taken_before = queries_taken;
+    send_case("repeated");
+    start = cycle;
+    while (queries_taken - taken_before < 256 && cycle - start < 3000) begin
+      @(posedge clk);
+    end
+    check(queries_taken - taken_before == 256,
+          $sformatf("only %0d of 256 repeated-key queries taken with result_ready low",
+                    queries_taken - taken_before));
+    wait_cycles(100);
+    ready_percent = 100;
+    drain(10000, "repeated");
+    $display("INFO lower bound: %0d case queries whose revisions differ",
+             revisions_differ - differ_before);
+    check(revisions_differ - differ_before >= 60,
+          $sformatf("only %0d case queries tell the revisions apart",
+                    revisions_differ - differ_before));
+
+    // Every separator of every inner node after a new preload, so the leaves
+    // are fetched again, then a random mix with misses and read errors after
+    // another preload.
+    preload();
+    set_memory_calm();
+    foreach (image[node]) begin
+      if (!node_is_leaf(node)) begin
+        for (int k = 0; k < node_count(node); k++) begin
+          key = node_key(node, k);
+          submit(make_query(key, random64(), 1'b0, 1'b1), tag);
+          submit(make_query(key, random64(), 1'b0, 1'b0), tag);
+          submit(make_query(key, key + 64'(random_below(2)), 1'b1, chance(50)), tag);
+        end
+      end
+    end
+    drain(10000, "separators with and without bit 1");
+    preload();
+    memory.error_permille = 100;
+    random_phase(400);
+    memory.error_permille = 0;
+    check(excused_errors > 0, "no lower-bound query met an injected read error");
+    $display("INFO lower bound: %0d fetch errors excused by injected read errors",
+             excused_errors);
+    set_memory_calm();
+
+    // A batch of 256 lower-bound queries on the resident two-level tree, half
+    // of them on separators, and the step with bit 1 set.
+    start_tree("dr1_leaf");
+    for (int i = 0; i < 3; i++) begin
+      single_latency(make_query(64'd40, '0, 1'b0, 1'b1), latency);
+      one_level = i == 0 ? latency : (latency < one_level ? latency : one_level);
+    end
+    start_tree("two_level");
+    for (int i = 0; i < 3; i++) begin
+      single_latency(make_query(node_key(leaf_ids[i * 5 + 1], 0), '0, 1'b0, 1'b1), latency);
+      two_level = i == 0 ? latency : (latency < two_level ? latency : two_level);
+    end
+    step = two_level - one_level;
+    $display("FIGURE lower_bound_step_cycles %0d", step);
+    check(step > 0 && step <= STEP_GOAL,
+          $sformatf("a lower-bound node step takes %0d cycles, goal %0d", step, STEP_GOAL));
+
+    wait_cycles(30);
+    clear_batch_marks();
+    reads_before = memory.ar_total;
+    for (int i = 0; i < 256; i++) begin
+      key = i % 2 == 0 ? node_key(leaf_ids[i % 16], 0) : random_key_of(leaf_ids[i % 16]);
+      submit(make_query(key, random64(), 1'b0, 1'b1), tag);
+    end
+    drain(5000, "lower-bound batch");
+    batch = int'(last_result_cycle - first_query_cycle);
+    $display("FIGURE lower_bound_batch_cycles %0d", batch);
+    check(batch <= BATCH_GOAL, $sformatf("lower_bound_batch_cycles took %0d cycles, goal %0d",
+                                         batch, BATCH_GOAL));
+    check(last_query_cycle - first_query_cycle == 255,
+          $sformatf("256 lower-bound queries were taken over %0d cycles",
+                    last_query_cycle - first_query_cycle + 1));
+    check(memory.ar_total == reads_before, "reads during a lower-bound batch on resident nodes");
   endtask
 
   // A tree of three levels whose inner nodes and leaves have ids with high
@@ -2053,6 +2164,7 @@
     case (test_name)
       "workload": test_workload();
       "step": test_step();
+      "lower_bound": test_lower_bound();
       "range": test_range();
       "miss": test_miss();
       "errors": test_errors();
