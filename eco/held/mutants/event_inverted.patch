deliberate test bug: the held event takes llr_ready inverted, so it fires on every beat taken and never on a held one

diff -ruN a/rtl/nias_prc.sv b/rtl/nias_prc.sv
--- a/rtl/nias_prc.sv
+++ b/rtl/nias_prc.sv
@@ -462,7 +462,7 @@
     if (!column_rst_n[NUM_COLUMNS - 1]) begin
       held_event <= 1'b0;
     end else begin
-      held_event <= llr_valid && !llr_ready;
+      held_event <= llr_valid && llr_ready;
     end
   end
 
