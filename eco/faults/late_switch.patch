deliberate test bug: a write of CTRL.SATURATE reaches the line buffers one stored error late

--- a/rtl/hts_linebuf.sv
+++ b/rtl/hts_linebuf.sv
@@ -100,7 +100,13 @@ module hts_linebuf (
     logic [2:0]         low_clear;
     logic [2:0]         at_min;
 
-    assign select = saturate;
+    logic saturate_late_q;
+
+    always_ff @(posedge sum_clk) begin
+        saturate_late_q <= saturate;
+    end
+
+    assign select = saturate_late_q;
 
     always_comb begin
         for (int j = 0; j < 3; j++) begin
