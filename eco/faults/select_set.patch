deliberate test bug: the line buffers store every error clamped at 255, whatever CTRL.SATURATE holds

--- a/rtl/hts_linebuf.sv
+++ b/rtl/hts_linebuf.sv
@@ -101,7 +101,7 @@
         end
     end
 
-    assign stored_limited = saturate ? stored_narrow : stored;
+    assign stored_limited = stored_narrow;
 
     hts_clock_gate u_sum_gate (
         .clk         (clk),
