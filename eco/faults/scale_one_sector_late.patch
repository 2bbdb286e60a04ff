deliberate test bug: each sector takes the LLR scale sampled at the previous sector's start

--- a/rtl/det_ctrl.sv
+++ b/rtl/det_ctrl.sv
@@ -68,6 +68,7 @@
   logic [3:0]  select_zone;
   logic        select_head;
   logic [2:0]  llr_scale;
+  logic [2:0]  previous_scale;
 
   logic        accept;
   logic        accept_kept;
@@ -309,10 +310,13 @@
   );
 
   always_ff @(posedge sector_scale_gclk) begin
-    if (rst)
+    if (rst) begin
       sector_scale <= '0;
-    else
-      sector_scale <= llr_scale;
+      previous_scale <= '0;
+    end else begin
+      sector_scale <= previous_scale;
+      previous_scale <= llr_scale;
+    end
   end
 
   // Forward weight access
