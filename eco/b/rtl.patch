diff --git a/rtl/mou.sv b/rtl/mou.sv
index 97e9cdb..4f424d8 100644
--- a/rtl/mou.sv
+++ b/rtl/mou.sv
@@ -218,6 +218,8 @@ module mou #(
   // Registers and crossings
   logic        mode_request;
   logic [1:0]  mode_apb;
+  logic [4:0]  threshold_apb;
+  logic [4:0]  drain_threshold;
   logic        mode_acknowledge;
   logic        snapshot_request;
   logic        snapshot_acknowledge;
@@ -232,6 +234,7 @@ module mou #(
     .rst_n                (core_rst_n),
     .mode_request         (mode_request),
     .mode_apb             (mode_apb),
+    .threshold_apb        (threshold_apb),
     .mode_acknowledge     (mode_acknowledge),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
@@ -243,6 +246,7 @@ module mou #(
     .hit_load_load        (hit_load_load),
     .trap_enable          (trap_enable),
     .conflict_enable      (conflict_enable),
+    .drain_threshold      (drain_threshold),
     .apb_running          (apb_running),
     .core_running         (core_running)
   );
@@ -261,6 +265,7 @@ module mou #(
     .core_running         (core_running),
     .mode_request         (mode_request),
     .mode_apb             (mode_apb),
+    .threshold_apb        (threshold_apb),
     .mode_acknowledge     (mode_acknowledge),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
@@ -484,6 +489,7 @@ module mou #(
     .evict_claim         (evict_claim),
     .evict_row           (evict_row),
     .occupancy           (occupancy),
+    .drain_threshold     (drain_threshold),
     .drain_write_grant   (drain_write_grant),
     .drain_read_grant    (drain_read_grant),
     .fill_grant          (fill_grant),
diff --git a/rtl/mou_apb.sv b/rtl/mou_apb.sv
index 1496b36..83cdccd 100644
--- a/rtl/mou_apb.sv
+++ b/rtl/mou_apb.sv
@@ -14,6 +14,7 @@ module mou_apb (
   input  logic        core_running,
   output logic        mode_request,
   output logic [1:0]  mode_apb,
+  output logic [4:0]  threshold_apb,
   input  logic        mode_acknowledge,
   output logic        snapshot_request,
   input  logic        snapshot_acknowledge,
@@ -24,9 +25,11 @@ module mou_apb (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4D4F_5501;
+  localparam logic [4:0]  THRESHOLD_RESET = 5'd24;
 
   localparam logic [11:0] ADDRESS_ID              = 12'h000;
   localparam logic [11:0] ADDRESS_MODE            = 12'h004;
+  localparam logic [11:0] ADDRESS_DRAIN_THRESHOLD = 12'h008;
   localparam logic [11:0] ADDRESS_TRAP_STORE      = 12'h010;
   localparam logic [11:0] ADDRESS_TRAP_LOAD_STORE = 12'h014;
   localparam logic [11:0] ADDRESS_TRAP_LOAD_LOAD  = 12'h018;
@@ -68,12 +71,14 @@ module mou_apb (
   logic setup;
   logic select_id;
   logic select_mode;
+  logic select_threshold;
   logic select_counter;
   logic select_status;
 
   assign setup          = psel & ~penable;
   assign select_id      = paddr == ADDRESS_ID;
   assign select_mode    = paddr == ADDRESS_MODE;
+  assign select_threshold = paddr == ADDRESS_DRAIN_THRESHOLD;
   assign select_status  = paddr == ADDRESS_STATUS;
   assign select_counter = (paddr == ADDRESS_TRAP_STORE)
                         | (paddr == ADDRESS_TRAP_LOAD_STORE)
@@ -93,6 +98,7 @@ module mou_apb (
 
   // Compare toggles
   logic [1:0] mode_value;
+  logic [4:0] threshold_value;
   logic       mode_dirty;
   logic       mode_agree;
   logic       snapshot_agree;
@@ -122,6 +128,8 @@ module mou_apb (
       prdata           <= '0;
       mode_value       <= 2'b11;
       mode_apb         <= 2'b11;
+      threshold_value  <= THRESHOLD_RESET;
+      threshold_apb    <= THRESHOLD_RESET;
       mode_dirty       <= 1'b1;
       mode_request     <= 1'b0;
       snapshot_request <= 1'b0;
@@ -134,6 +142,7 @@ module mou_apb (
       // Send MODE when both toggles agree
       if (mode_start) begin
         mode_apb     <= mode_value;
+        threshold_apb <= threshold_value;
         mode_request <= ~mode_request;
         mode_dirty   <= 1'b0;
       end
@@ -147,8 +156,12 @@ module mou_apb (
         IDLE: begin
           if (setup) begin
             if (pwrite) begin
-              if (select_mode) begin
-                mode_value <= pwdata[1:0];
+              if (select_mode | select_threshold) begin
+                if (select_mode) begin
+                  mode_value <= pwdata[1:0];
+                end else begin
+                  threshold_value <= pwdata[4:0];
+                end
                 mode_dirty <= 1'b1;
                 if (core_running_sync) begin
                   state <= MODE_WAIT;
@@ -172,9 +185,10 @@ module mou_apb (
               end
             end else begin
               pready  <= 1'b1;
-              pslverr <= ~(select_id | select_mode | select_status);
+              pslverr <= ~(select_id | select_mode | select_threshold | select_status);
               prdata  <= ({32{select_id}} & BLOCK_ID)
                        | ({32{select_mode}} & {30'd0, mode_value})
+                       | ({32{select_threshold}} & {27'd0, threshold_value})
                        | ({32{select_status}} & {31'd0, core_running_sync});
             end
           end
diff --git a/rtl/mou_bank_arbiter.sv b/rtl/mou_bank_arbiter.sv
index c599176..37862d1 100644
--- a/rtl/mou_bank_arbiter.sv
+++ b/rtl/mou_bank_arbiter.sv
@@ -26,6 +26,7 @@ module mou_bank_arbiter (
   input  logic [15:0]       evict_claim,
   input  logic [7:0]        evict_row,
   input  logic [5:0]        occupancy,
+  input  logic [4:0]        drain_threshold,
   output logic              drain_write_grant,
   output logic              drain_read_grant,
   output logic              fill_grant,
@@ -104,9 +105,6 @@ module mou_bank_arbiter (
     end
   end
 
-  // Stall the issue in the cycle after a requester has waited too long
-  assign urgent_next = |waited;
-
   // Compare the claims in pairs
   logic [REQUESTERS-1:0]                 load_overlap;
   logic [REQUESTERS-1:0][REQUESTERS-1:0] overlap;
@@ -119,6 +117,26 @@ module mou_bank_arbiter (
     end
   end
 
+  // Register the threshold compare, which keeps it out of the stall path
+  logic above_threshold;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      above_threshold <= 1'b0;
+    end else begin
+      above_threshold <= occupancy > {1'b0, drain_threshold};
+    end
+  end
+
+  // Stall the issue in the cycle after a requester has waited too long, or
+  // after a drain above the threshold found its macro held by a load
+  logic drain_blocked;
+
+  assign drain_blocked = above_threshold
+                       & ((request[DRAIN_WRITE] & load_overlap[DRAIN_WRITE])
+                        | (request[DRAIN_READ] & load_overlap[DRAIN_READ]));
+  assign urgent_next   = (|waited) | drain_blocked;
+
   // Give the first urgent requester its macros, then go in fixed order
   // Only one urgent requester goes ahead of the order, which keeps the grant
   // chain short enough for fl_ready. The stall frees the banks for the rest.
diff --git a/rtl/mou_core_regs.sv b/rtl/mou_core_regs.sv
index b380e08..7bf8835 100644
--- a/rtl/mou_core_regs.sv
+++ b/rtl/mou_core_regs.sv
@@ -5,6 +5,7 @@ module mou_core_regs (
   input  logic        rst_n,
   input  logic        mode_request,
   input  logic [1:0]  mode_apb,
+  input  logic [4:0]  threshold_apb,
   output logic        mode_acknowledge,
   input  logic        snapshot_request,
   output logic        snapshot_acknowledge,
@@ -16,6 +17,7 @@ module mou_core_regs (
   input  logic [1:0]  hit_load_load,
   output logic        trap_enable,
   output logic        conflict_enable,
+  output logic [4:0]  drain_threshold,
   input  logic        apb_running,
   output logic        core_running
 );
@@ -61,15 +63,17 @@ module mou_core_regs (
     snapshot_acknowledge <= snapshot_request_sync;
   end
 
-  // Load the core copy of MODE
+  // Load the core copies of MODE and DRAIN_THRESHOLD
   // The copy also returns to its reset value while the APB side is in reset.
   always_ff @(posedge clk) begin
     if (!rst_n || !apb_running_sync) begin
       trap_enable     <= 1'b1;
       conflict_enable <= 1'b1;
+      drain_threshold <= 5'd24;
     end else if (mode_request_sync != mode_acknowledge) begin
       trap_enable     <= mode_apb[0];
       conflict_enable <= mode_apb[1];
+      drain_threshold <= threshold_apb;
     end
   end
 
