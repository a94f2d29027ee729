deliberate test bug: the line buffers store every error clamped at 255, whatever CTRL.SATURATE holds

--- a/rtl/hts_linebuf.sv
+++ b/rtl/hts_linebuf.sv
@@ -100,7 +100,7 @@ module hts_linebuf (
     logic [2:0]         low_clear;
     logic [2:0]         at_min;
 
-    assign select = saturate;
+    assign select = 1'b1;
 
     always_comb begin
         for (int j = 0; j < 3; j++) begin
