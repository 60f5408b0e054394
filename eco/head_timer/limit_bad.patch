diff -ruN a/rtl/top/vrob_head_timer.sv b/rtl/top/vrob_head_timer.sv
--- a/rtl/top/vrob_head_timer.sv
+++ b/rtl/top/vrob_head_timer.sv
@@ -55,7 +55,7 @@
 
   // Limit minus one, n + 5 ones, so the largest limit of 2^20 fits 20 bits
   assign limit_last = COUNT_BITS'((21'd1 << (5 + head_timeout_q)) - 21'd1);
-  assign expire     = counted & ~expired_q & (count_q >= limit_last);
+  assign expire     = counted & ~expired_q & (count_q > limit_last);
 
   always_ff @(posedge vclk) begin
     if (track_reset || !counted) begin
