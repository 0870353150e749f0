diff --git a/model/mou_reference.sv b/model/mou_reference.sv
index 777be16..61aee89 100644
--- a/model/mou_reference.sv
+++ b/model/mou_reference.sv
@@ -13,6 +13,7 @@ package mou_reference_pkg;
   localparam int BUFFER_ENTRIES = 32;
   localparam bit [31:0] ID_VALUE = 32'h4D4F_5501;
   localparam bit [1:0] MODE_RESET = 2'b11;
+  localparam bit [4:0] THRESHOLD_RESET = 5'd24;
 
   // The interface only says "a few cycles of each clock" for the MODE reload.
   localparam realtime MODE_SETTLE_NS = 100.0;
@@ -245,6 +246,12 @@ package mou_reference_pkg;
     bit       core_in_reset;
     bit       apb_in_reset;
 
+    // DRAIN_THRESHOLD, which travels to the core with MODE
+    bit [4:0]  apb_threshold;
+    bit [31:0] core_threshold_possible;
+    bit        threshold_write_active;
+    bit [4:0]  threshold_write_value;
+
     // Fill beat held by the block
     bit         held_valid;
     index_t     held_index;
@@ -288,6 +295,8 @@ package mou_reference_pkg;
       end
       apb_mode = MODE_RESET;
       core_mode_possible = 4'b1111;
+      apb_threshold = THRESHOLD_RESET;
+      core_threshold_possible = '1;
       mode_settling = 1'b1;
       mode_settle_time = 0.0;
       core_in_reset = 1'b1;
@@ -394,6 +403,9 @@ package mou_reference_pkg;
         core_mode_possible = 4'b0001 << apb_mode;
         if (mode_write_active)
           core_mode_possible |= 4'b0001 << mode_write_value;
+        core_threshold_possible = 32'd1 << apb_threshold;
+        if (threshold_write_active)
+          core_threshold_possible |= 32'd1 << threshold_write_value;
         mode_settling = 1'b0;
       end
     endfunction
@@ -412,10 +424,25 @@ package mou_reference_pkg;
         core_mode_possible = 4'b0001 << apb_mode;
     endfunction
 
+    function void threshold_write_begin(bit [4:0] value);
+      threshold_write_active = 1'b1;
+      threshold_write_value = value;
+      core_threshold_possible |= 32'd1 << value;
+    endfunction
+
+    function void threshold_write_end(bit [4:0] value, bit completed);
+      threshold_write_active = 1'b0;
+      if (completed)
+        apb_threshold = value;
+      if (!mode_settling && !core_in_reset && !apb_in_reset)
+        core_threshold_possible = 32'd1 << apb_threshold;
+    endfunction
+
     function void core_reset_begin();
       core_in_reset = 1'b1;
       mode_settling = 1'b1;
       core_mode_possible = 4'b1111;
+      core_threshold_possible = '1;
     endfunction
 
     function void core_reset_end(realtime now);
@@ -431,6 +458,9 @@ package mou_reference_pkg;
       mode_write_active = 1'b0;
       apb_mode = MODE_RESET;
       core_mode_possible |= 4'b0001 << MODE_RESET;
+      threshold_write_active = 1'b0;
+      apb_threshold = THRESHOLD_RESET;
+      core_threshold_possible |= 32'd1 << THRESHOLD_RESET;
     endfunction
 
     function void apb_reset_end(realtime now);
@@ -454,6 +484,21 @@ package mou_reference_pkg;
       return 1'b1;
     endfunction
 
+    // Whether the core copy of DRAIN_THRESHOLD lies below an occupancy
+    function bit threshold_below_may(int occupancy);
+      for (int value = 0; value < 32; value++)
+        if (core_threshold_possible[value] && value < occupancy)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function bit threshold_below_must(int occupancy);
+      for (int value = 0; value < 32; value++)
+        if (core_threshold_possible[value] && value >= occupancy)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
     // Counters as read over APB
     function void counts_at(longint time_ps, output bit [31:0] counts [3]);
       counts[0] = '0;
diff --git a/tb/mou_tb.sv b/tb/mou_tb.sv
index 2098df7..60db64d 100644
--- a/tb/mou_tb.sv
+++ b/tb/mou_tb.sv
@@ -17,6 +17,7 @@ module mou_tb;
 
   localparam bit [11:0] ADDRESS_ID = 12'h000;
   localparam bit [11:0] ADDRESS_MODE = 12'h004;
+  localparam bit [11:0] ADDRESS_DRAIN_THRESHOLD = 12'h008;
   localparam bit [11:0] ADDRESS_TRAP_STORE = 12'h010;
   localparam bit [11:0] ADDRESS_TRAP_LOAD_STORE = 12'h014;
   localparam bit [11:0] ADDRESS_TRAP_LOAD_LOAD = 12'h018;
@@ -802,6 +803,10 @@ module mou_tb;
         if (failed || value != {30'b0, model.apb_mode})
           error($sformatf("MODE read %h pslverr %b, expected %h", value, failed, model.apb_mode));
       end
+      ADDRESS_DRAIN_THRESHOLD: begin
+        if (failed || value != {27'b0, model.apb_threshold})
+          error($sformatf("DRAIN_THRESHOLD read %h pslverr %b, expected %h", value, failed, model.apb_threshold));
+      end
       ADDRESS_TRAP_STORE:
         check_counter_read(CLASS_STORE, value, failed, waits, setup_time, access_time, end_time);
       ADDRESS_TRAP_LOAD_STORE:
@@ -834,13 +839,18 @@ module mou_tb;
     realtime   end_time;
     if (address == ADDRESS_MODE)
       model.mode_write_begin(value[1:0]);
+    if (address == ADDRESS_DRAIN_THRESHOLD)
+      model.threshold_write_begin(value[4:0]);
     apb_transfer(1'b1, address, value, unused, failed, ended, waits, setup_time, access_time, end_time);
-    if (address == ADDRESS_MODE) begin
-      model.mode_write_end(value[1:0], ended);
+    if (address == ADDRESS_MODE || address == ADDRESS_DRAIN_THRESHOLD) begin
+      if (address == ADDRESS_MODE)
+        model.mode_write_end(value[1:0], ended);
+      else
+        model.threshold_write_end(value[4:0], ended);
       if (ended && failed)
-        error("MODE write ended with pslverr");
+        error($sformatf("write to %h ended with pslverr", address));
       if (ended && core_surely_in_reset(setup_time) && waits != 0)
-        error($sformatf("MODE write during core reset took %0d waits", waits));
+        error($sformatf("write to %h during core reset took %0d waits", address, waits));
     end else if (ended && (!failed || waits != 0)) begin
       error($sformatf("write to %h: pslverr %b after %0d waits", address, failed, waits));
     end
@@ -1111,6 +1121,33 @@ module mou_tb;
     run_probe(line, steps);
   endtask
 
+  // Committed stores to bank 2 under a load of bank 2 in every bundle. Above DRAIN_THRESHOLD the
+  // drain must stall the issue within a few cycles. At or below it nothing may stall in the
+  // window, which ends before the drain has waited the 16 cycles that make it urgent.
+  task automatic drain_probe(bit [33:0] line);
+    script_entry_t steps [$];
+    int            stores;
+    int            stalls_before;
+    int            stalls;
+    stores = 4;
+    for (int count = 0; count < stores; count++)
+      steps.push_back(step_of(store_of({line, 3'(2 + 4 * (count % 2)), 3'd0}, 2'd3), '0, random.next()));
+    steps.push_back(step_of(load_of({line, 3'd2, 3'd0}, 2'd3), '0, '0, 2'b00, 1'b1));
+    for (int count = 0; count < 12; count++)
+      steps.push_back(step_of(load_of({line, 3'(2 + 4 * (count % 2)), 3'd0}, 2'd3), '0));
+    stalls_before = stalls_observed;
+    run_probe(line, steps);
+    stalls = stalls_observed - stalls_before;
+    $display("drain probe: %0d stalled cycles, core DRAIN_THRESHOLD %s %0d", stalls,
+             model.threshold_below_must(stores) ? "below" :
+             model.threshold_below_may(stores) ? "perhaps below" : "not below", stores);
+    if (model.threshold_below_must(stores) && stalls == 0)
+      error("no stall while the drain of a buffer above DRAIN_THRESHOLD waited on loads");
+    if (!model.threshold_below_may(stores) && stalls != 0)
+      error($sformatf("%0d stalled cycles while the buffer was not above DRAIN_THRESHOLD", stalls));
+    cycles(40);
+  endtask
+
   // One access checked against one entry, set by the bundle before or by the other slot of its
   // own bundle, and the number of cycles with tr_trap that it must give
   task automatic class_case(bit [39:0] address, bit set_by_store, bit check_by_store, bit cross_slot,
@@ -1272,9 +1309,15 @@ module mou_tb;
     bit [33:0] lines [$];
     real       figure;
     realtime   start_time;
+    int        threshold;
     spread_lines(16, lines);
     issue.lines = lines;
     warm_up(lines);
+    if ($value$plusargs("drain_threshold=%d", threshold)) begin
+      apb_wait_edge();
+      apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'(threshold));
+      $display("%s: DRAIN_THRESHOLD %0d", test_name, threshold);
+    end
     issue.bank_spread = 1'b1;
     issue.store_every = every_bundle ? 1 : 2;
     issue.offer_percent = 100;
@@ -1654,7 +1697,8 @@ module mou_tb;
     apb_write_check(ADDRESS_MODE, 32'h0000_0003);
     $display("fill and eviction: deadlock cases without conflict done");
 
-    // Loads hold bank 2 in every bundle while committed stores drain into it
+    // Loads hold bank 2 in every bundle while committed stores drain into it, and the drain goes first
+    apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'd0);
     spread_lines(4, spread);
     warm_up(spread);
     issue.lines = spread;
@@ -1679,6 +1723,7 @@ module mou_tb;
 
     // Loads that hit hold bank 1 in every bundle while stores drain into bank 0,
     // and fills of new lines into the same way wait on bank 1 until urgent
+    apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'd31);
     spread_lines(4, spread);
     warm_up(spread);
     issue.lines = spread;
@@ -1704,6 +1749,7 @@ module mou_tb;
     end
     wait_quiet();
     $display("fill and eviction: bank pressure done");
+    apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'd24);
 
     // Random traffic that keeps requests waiting on gated stores
     issue.store_lines.delete();
@@ -1956,6 +2002,7 @@ module mou_tb;
     bit [33:0] lines [$];
     bit [31:0] value;
     bit [11:0] unmapped [$];
+    bit [31:0] thresholds [$];
     spread_lines(2, lines);
     warm_up(lines);
 
@@ -1969,6 +2016,31 @@ module mou_tb;
       apb_read_check(ADDRESS_MODE, value);
     end
 
+    // DRAIN_THRESHOLD keeps bits 4:0, and the drain follows the core copy
+    apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
+    drain_probe(lines[0]);
+    thresholds = '{31, 3, 4, 0, 24};
+    foreach (thresholds[position]) begin
+      apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'(apb_random.next()) & ~32'h1F | thresholds[position]);
+      apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
+      drain_probe(lines[position % 2]);
+    end
+
+    // A write under traffic takes effect once it ends
+    issue.lines = lines;
+    issue.active = 1'b1;
+    commit.active = 1'b1;
+    fork
+      cycles(400);
+      begin
+        cycles(150);
+        apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'd2);
+        $display("apb_map: DRAIN_THRESHOLD written under traffic at cycle %0d", cycle);
+      end
+    join
+    wait_quiet();
+    drain_probe(lines[1]);
+
     // Read-only registers refuse writes and keep their values
     apb_write_check(ADDRESS_ID, 32'h1234_5678);
     apb_write_check(ADDRESS_STATUS, 32'h0);
@@ -1980,7 +2052,7 @@ module mou_tb;
     read_all_counters();
 
     // Other addresses end at once with pslverr and read zero
-    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h005, 12'h012};
+    unmapped = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h005, 12'h012};
     foreach (unmapped[position]) begin
       apb_read_check(unmapped[position], value);
       apb_write_check(unmapped[position], apb_random.next());
@@ -2006,6 +2078,8 @@ module mou_tb;
         read_all_counters();
         apb_write_check(ADDRESS_MODE, 32'h0000_0000);
         apb_read_check(ADDRESS_MODE, value);
+        apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'h0000_0000);
+        apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
         apb_read_check(ADDRESS_ID, value);
       end
     join
@@ -2014,6 +2088,7 @@ module mou_tb;
     apb_wait_edge();
     apb_read_check(ADDRESS_STATUS, value);
     expect_counters("after core reset");
+    drain_probe(lines[1]);
     trap_probe(lines[0]);
     apb_wait_edge();
     apb_write_check(ADDRESS_MODE, 32'h0000_0003);
@@ -2035,8 +2110,10 @@ module mou_tb;
     pulse_apb_reset(APB_RESET_CYCLES);
     apb_wait_edge();
     apb_read_check(ADDRESS_MODE, value);
+    apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
     #(MODE_SETTLE_NS);
     trap_probe(lines[1]);
+    drain_probe(lines[0]);
     apb_wait_edge();
     apb_read_check(ADDRESS_ID, value);
   endtask
@@ -2097,16 +2174,18 @@ module mou_tb;
       error("no load was checked right after a core reset");
     require_case("bundle_in_first_cycle_after_core_reset");
 
-    // A core reset at each clk cycle of a MODE write, then of a counter read
+    // A core reset at each clk cycle of a MODE write, of a counter read, then of a DRAIN_THRESHOLD write
     spread_lines(2, lines);
     warm_up(lines);
     crossing_errors = 0;
-    for (int kind = 0; kind < 2; kind++)
+    for (int kind = 0; kind < 3; kind++)
       for (int offset = 0; offset < 34; offset++) begin
         apb_wait_edge();
         fork
           if (kind == 0)
             apb_write_check(ADDRESS_MODE, 32'(offset % 4));
+          else if (kind == 2)
+            apb_write_check(ADDRESS_DRAIN_THRESHOLD, offset % 2 == 0 ? 32'd0 : 32'd31);
           else begin
             apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
             if (apb_failed)
@@ -2125,6 +2204,10 @@ module mou_tb;
         if (kind == 1)
           expect_counters("after a core reset in a counter read");
         trap_probe(lines[offset % 2]);
+        if (kind == 2) begin
+          apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
+          drain_probe(lines[offset % 2]);
+        end
       end
     $display("%0d of 34 counter reads ended with pslverr", crossing_errors);
     if (crossing_errors == 0)
@@ -2172,17 +2255,21 @@ module mou_tb;
     trap_probe(lines[0]);
     require_case("apb_transfer_in_first_cycle_after_apb_reset");
 
-    // An APB reset at each pclk cycle of a MODE write, then of a counter read
+    // An APB reset at each pclk cycle of a MODE write, of a counter read, then of a DRAIN_THRESHOLD write
     spread_lines(2, lines);
     warm_up(lines);
-    for (int kind = 0; kind < 2; kind++)
+    for (int kind = 0; kind < 3; kind++)
       for (int offset = 0; offset < 6; offset++) begin
         apb_write_check(ADDRESS_MODE, 32'h0000_0000);
+        if (kind == 2)
+          apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'h0000_0000);
         trap_probe(lines[0]);
         apb_wait_edge();
         fork
           if (kind == 0)
             apb_write_check(ADDRESS_MODE, 32'h0000_0002);
+          else if (kind == 2)
+            apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'h0000_0001);
           else
             apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
           begin
@@ -2195,6 +2282,10 @@ module mou_tb;
         apb_read_check(ADDRESS_MODE, value);
         #(MODE_SETTLE_NS);
         trap_probe(lines[1]);
+        if (kind == 2) begin
+          apb_read_check(ADDRESS_DRAIN_THRESHOLD, value);
+          drain_probe(lines[1]);
+        end
         expect_counters("after an APB reset");
       end
   endtask
@@ -2228,6 +2319,8 @@ module mou_tb;
         for (int round = 0; round < 40; round++) begin
           repeat (15 + apb_random.below(20)) @(posedge pclk);
           apb_wait_edge();
+          if (round % 5 == 4)
+            apb_write_check(ADDRESS_DRAIN_THRESHOLD, round % 10 == 4 ? 32'd0 : 32'd31);
           case (apb_random.below(6))
             0: apb_write_check(ADDRESS_MODE, 32'(apb_random.below(4)));
             1: apb_read_check(ADDRESS_MODE, value);
@@ -2237,6 +2330,7 @@ module mou_tb;
         end
         apb_wait_edge();
         apb_write_check(ADDRESS_MODE, 32'h3);
+        apb_write_check(ADDRESS_DRAIN_THRESHOLD, 32'd24);
       end
     join
     wait_quiet();
