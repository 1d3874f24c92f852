A zero-window probe answers a delayed ACK

diff -ruN a/rtl/tmr_update_pipe.v b/rtl/tmr_update_pipe.v
--- a/rtl/tmr_update_pipe.v
+++ b/rtl/tmr_update_pipe.v
@@ -441,7 +441,9 @@
         end else if (u5_flags[0]) begin
           u5_next[0] = 1'b0;
         end
-        if (u5_flags[2]) begin
+        // A probe carries an acknowledgment too, so it answers a pending
+        // delayed ACK
+        if (u5_flags[2] || u5_flags[4]) begin
           u5_next[5] = 1'b0;
         end
         if (u5_flags[3] && !u5_arm_rto) begin
