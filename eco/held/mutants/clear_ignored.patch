deliberate test bug: a write of ERROR_FLAGS with bit 5 set leaves the held flag set

diff -ruN a/rtl/nias_cfg_status.sv b/rtl/nias_cfg_status.sv
--- a/rtl/nias_cfg_status.sv
+++ b/rtl/nias_cfg_status.sv
@@ -44,7 +44,7 @@
     if (!rst_n) begin
       held_flag <= 1'b0;
     end else begin
-      held_flag <= (held_flag && !held_clear) || held_event;
+      held_flag <= held_flag || held_event;
     end
   end
 
