deliberate test bug: the held flag never sets, so ERROR_FLAGS bit 5 reads 0 after any held beat

diff -ruN a/rtl/nias_cfg_status.sv b/rtl/nias_cfg_status.sv
--- a/rtl/nias_cfg_status.sv
+++ b/rtl/nias_cfg_status.sv
@@ -44,7 +44,7 @@
     if (!rst_n) begin
       held_flag <= 1'b0;
     end else begin
-      held_flag <= (held_flag && !held_clear) || held_event;
+      held_flag <= 1'b0;
     end
   end
 
