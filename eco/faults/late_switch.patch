deliberate test bug: a write of CTRL.SATURATE reaches the line buffers one stored error late

--- a/rtl/hts_linebuf.sv
+++ b/rtl/hts_linebuf.sv
@@ -101,7 +101,13 @@
         end
     end
 
-    assign stored_limited = saturate ? stored_narrow : stored;
+    logic saturate_late_q;
+
+    always_ff @(posedge sum_clk) begin
+        saturate_late_q <= saturate;
+    end
+
+    assign stored_limited = saturate_late_q ? stored_narrow : stored;
 
     hts_clock_gate u_sum_gate (
         .clk         (clk),
