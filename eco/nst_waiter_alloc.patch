--- a/rtl/nst_waiter_alloc.sv
+++ b/rtl/nst_waiter_alloc.sv
@@ -118,10 +118,14 @@
   end
 
   // waiter threshold of the intake stall
-  logic waiter_low;
+  // A pending fill raises it to 8, so that a fill never waits on waiter allocation.
+  logic [8:0] waiter_threshold;
+  logic       waiter_low;
+
+  assign waiter_threshold = fill_pending_next ? 9'd8 : 9'd4;
 
   always_comb begin
-    waiter_low = (free_count_next[0] < 9'd4) || (free_count_next[1] < 9'd4);
+    waiter_low = (free_count_next[0] < waiter_threshold) || (free_count_next[1] < waiter_threshold);
   end
 
   assign stall_next = waiter_low || window_low_next || age_drain_next;
