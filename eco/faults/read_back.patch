deliberate test bug: CTRL.SATURATE reads 0

--- a/rtl/hts_regfile.sv
+++ b/rtl/hts_regfile.sv
@@ -520,7 +520,7 @@
 
     // CTRL.SATURATE joins the read data last, so that the read path of
     // the base revision stays as it is and only bit 2 gains a gate.
-    assign read_word = read_value | {29'b0, access_group_q[GROUP_CONTROL] & word_select[OFFSET_CTRL] & saturate_q, 2'b0};
+    assign read_word = read_value;
 
     hts_clock_gate u_merge_gate (
         .clk         (clk),
