--- a/rtl/tiu_bank_arbiter.sv
+++ b/rtl/tiu_bank_arbiter.sv
@@ -57,7 +57,7 @@
 
   // PRIORITY
   // The change order replaces only this term.
-  assign write_wins = (queue_count_q != 3'd0);
+  assign write_wins = (queue_count_q >= 3'd2) || (queue_count_q != 3'd0 && !any_read);
 
   // OLDEST READ
   // Each slot first picks its own earliest operand, then the oldest slot with a
