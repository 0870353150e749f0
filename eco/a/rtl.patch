diff --git a/rtl/mou_alias.sv b/rtl/mou_alias.sv
index c699296..338debc 100644
--- a/rtl/mou_alias.sv
+++ b/rtl/mou_alias.sv
@@ -239,7 +239,7 @@ module mou_alias #(
     assign load_store_any = ((|group_load_store_q[s]) & ~clear_q) | pair_load_store_q[s];
     assign load_load_any  = ((|group_load_load_q[s]) & ~clear_q) | pair_load_load_q[s];
 
-    assign trap[s]           = trap_enable & live_previous & (store_any | load_store_any | load_load_any);
+    assign trap[s]           = trap_enable & live_previous & (store_any | load_store_any);
     assign hit_store[s]      = live_previous & store_any;
     assign hit_load_store[s] = live_previous & load_store_any;
     assign hit_load_load[s]  = live_previous & load_load_any;
