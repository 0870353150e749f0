diff --git a/model/mou_reference.sv b/model/mou_reference.sv
index 80d44b4..87d98d3 100644
--- a/model/mou_reference.sv
+++ b/model/mou_reference.sv
@@ -868,11 +868,17 @@ package mou_reference_pkg;
       if (taken && live) begin
         for (int slot = 0; slot < 2; slot++) begin
           bit [2:0] classes;
+          bit       traps;
           classes = overlap_classes(s.bundle, slot, clear);
+
+          // Load-load overlaps are counted but do not trap
+          traps = classes[CLASS_STORE] || classes[CLASS_LOAD_STORE];
+          if (classes == (3'b001 << CLASS_LOAD_LOAD))
+            note("load_load_counted_only");
           if (classes != 0) begin
-            if (mode_bit_may(0))
+            if (traps && mode_bit_may(0))
               trap_may_next[slot] = 1'b1;
-            if (mode_bit_must(0))
+            if (traps && mode_bit_must(0))
               trap_must_next[slot] = 1'b1;
             if (!mode_bit_may(0))
               note("overlap_with_trap_disabled");
diff --git a/tb/mou_tb.sv b/tb/mou_tb.sv
index 64ecdad..ddc1a02 100644
--- a/tb/mou_tb.sv
+++ b/tb/mou_tb.sv
@@ -1079,17 +1079,36 @@ module mou_tb;
              cache.victim_after_store, traps_observed, conflicts_observed);
   endtask
 
-  // A bundle pair whose second access overlaps a load-set entry, which traps if TRAP_ENABLE is set
+  // Run a probe on a resident line with no forced misses, and with no victim taken
+  // right after its stores, so that every access of the probe hits
+  task automatic run_probe(bit [33:0] line, script_entry_t steps [$]);
+    bit [33:0] lines [$];
+    int        force_miss;
+    int        victim_after_store;
+    if (cache.resident(line) < 0) begin
+      lines.push_back(line);
+      warm_up(lines);
+    end
+    force_miss = cache.force_miss_percent;
+    victim_after_store = cache.victim_after_store_percent;
+    cache.force_miss_percent = 0;
+    cache.victim_after_store_percent = 0;
+    run_script(steps);
+    cache.force_miss_percent = force_miss;
+    cache.victim_after_store_percent = victim_after_store;
+  endtask
+
+  // A bundle pair whose second access overlaps a store-set entry, which traps if TRAP_ENABLE is set
   task automatic trap_probe(bit [33:0] line);
     script_entry_t steps [$];
     bit [39:0] address;
     address = {line, 3'd2, 3'd0};
-    steps.push_back(step_of(with_set(load_of(address, 2'd3), 1), '0));
+    steps.push_back(step_of(with_set(store_of(address, 2'd3), 1), '0, 64'h7A9B_0000_0000_0001));
     steps.push_back(step_of(with_check(load_of(address, 2'd2), 1, 2), '0));
     steps.push_back(idle_step());
     steps.push_back(idle_step());
     steps.push_back(idle_step(1'b0, 1'b1));
-    run_script(steps);
+    run_probe(line, steps);
   endtask
 
   // One access checked against one entry, set by the bundle before or by the other slot of its
@@ -1754,7 +1773,7 @@ module mou_tb;
     steps.delete();
 
     // A commit in the cycle of a trap is cancelled, so stores stay gated and entries stay
-    steps.push_back(step_of(with_set(load_of(x, 2'd3), 3), '0));
+    steps.push_back(step_of(with_set(store_of(x, 2'd3), 3), '0, 64'h6666_0000_0000_0003));
     steps.push_back(step_of(store_of(y, 2'd3), with_check(load_of(x, 2'd2), 3, 4), 64'h6666_0000_0000_0006));
     steps.push_back(idle_step(1'b1));
     steps.push_back(step_of(with_check(load_of(x, 2'd1), 2, 9), '0));
@@ -1853,10 +1872,11 @@ module mou_tb;
     require_case("class_load_store");
     require_case("class_load_load");
     require_case("class_load_both");
+    require_case("load_load_counted_only");
 
     // Each class alone, from the bundle before and from the other slot
     for (int cross_slot = 0; cross_slot < 2; cross_slot++) begin
-      class_case(x, 1'b0, 1'b0, cross_slot, 1);
+      class_case(x, 1'b0, 1'b0, cross_slot, 0);
       class_case(x, 1'b1, 1'b0, cross_slot, 1);
       class_case(x, 1'b0, 1'b1, cross_slot, 1);
     end
