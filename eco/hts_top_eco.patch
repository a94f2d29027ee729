--- a/rtl/hts_lane.sv
+++ b/rtl/hts_lane.sv
@@ -14,6 +14,7 @@ module hts_lane (
     input  logic         drop_ready,
     input  logic         run,
     input  logic         page_start,
+    input  logic         saturate,
     output logic         busy,
     output logic         plane_load,
     output logic         select_load,
@@ -379,6 +380,7 @@ module hts_lane (
         .advance       (advance),
         .store_advance (stage_load[11]),
         .store_flush   (flush_q),
+        .saturate      (saturate),
         .read_slot     (base_valid & !base_row_b),
         .read_odd      (base_odd),
         .read_ready    (read_ready),
--- a/rtl/hts_linebuf.sv
+++ b/rtl/hts_linebuf.sv
@@ -9,6 +9,7 @@ module hts_linebuf (
     input  logic               advance,
     input  logic               store_advance,
     input  logic               store_flush,
+    input  logic               saturate,
 
     input  logic               read_slot,
     input  logic               read_odd,
@@ -47,7 +48,9 @@ module hts_linebuf (
     logic               done_valid_q;
     logic               done_before_q;
     logic signed [11:0] quotient [3];
+    (* keep *)
     logic [29:0]        stored;
+    logic [29:0]        stored_limited;
     logic [29:0]        stored_q;
     logic               quotient_first_q;
     logic               quotient_new_q;
@@ -83,6 +86,42 @@ module hts_linebuf (
         end
     end
 
+    // Narrow saturation, selected by CTRL.SATURATE, on the stored error of
+    // the clamp at 511 (ten bits, two's complement). An error over 255 has
+    // bit 8 set and the sign clear, one under -256 the sign set and bit 8
+    // clear: where the two differ, the select stores 255 or -255 by the
+    // sign. -256 itself has both set and bits 7 to 0 clear, and becomes
+    // -255 by bit 0, which alone looks at bits 7 to 1 (low_clear, kept as
+    // a net of its own so that it is one balanced tree of gates). The
+    // clamp at 511 stays a net of its own, and the select sits in the last
+    // gates ahead of stored_q, so that the base revision's layout takes
+    // this revision by adding only the logic behind it, and its paths to
+    // stored_q gain two gates.
+    logic               select;
+    logic [2:0]         sign;
+    (* keep *)
+    logic [2:0]         over;
+    (* keep *)
+    logic [2:0]         low_clear;
+    logic [2:0]         at_min;
+
+    assign select = saturate;
+
+    always_comb begin
+        for (int j = 0; j < 3; j++) begin
+            sign[j]      = stored[10*j + 9];
+            over[j]      = select & (stored[10*j + 8] ^ sign[j]);
+            low_clear[j] = stored[10*j + 1 +: 7] == 7'd0;
+            at_min[j]    = select & sign[j] & stored[10*j + 8] & low_clear[j];
+            stored_limited[10*j + 9] = sign[j];
+            stored_limited[10*j + 8] = over[j] ? sign[j] : stored[10*j + 8];
+            for (int k = 1; k < 8; k++) begin
+                stored_limited[10*j + k] = over[j] ? !sign[j] : stored[10*j + k];
+            end
+            stored_limited[10*j] = over[j] | at_min[j] | stored[10*j];
+        end
+    end
+
     hts_clock_gate u_sum_gate (
         .clk         (clk),
         .enable      (sum_take),
@@ -97,7 +136,7 @@ module hts_linebuf (
             last_s1_q[j]  <= take_s1[j];
             carry_q[j]    <= done_valid_q ? total[j][1:0] : 2'd0;
         end
-        stored_q <= stored;
+        stored_q <= stored_limited;
         quotient_first_q <= done_valid_q & !done_before_q;
     end
 
--- a/rtl/hts_regfile.sv
+++ b/rtl/hts_regfile.sv
@@ -19,6 +19,7 @@ module hts_regfile #(
     // Control and status
     output logic                        run,
     output logic                        page_start,
+    output logic                        saturate,
     input  logic [NUM_LANES-1:0]        lane_busy,
 
     // Lane read ports
@@ -79,6 +80,7 @@ module hts_regfile #(
     logic       table_write;
     logic       control_write;
     logic       run_q;
+    logic       saturate_q;
     logic       page_start_q;
 
     assign group  = access_address[11:8];
@@ -167,6 +169,14 @@ module hts_regfile #(
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            saturate_q <= 1'b0;
+        end else if (control_write) begin
+            saturate_q <= access_write_data[2];
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
             page_start_q <= 1'b0;
         end else begin
             page_start_q <= control_write & access_write_data[1] & !access_write_data[0] & !any_busy;
@@ -178,6 +188,7 @@ module hts_regfile #(
     // ignored as for a busy lane.
     assign run        = run_q;
     assign page_start = page_start_q & !any_busy;
+    assign saturate   = saturate_q;
 
     // ------------------------------------------------------------------
     // Table words
@@ -440,7 +451,9 @@ module hts_regfile #(
     logic [29:0] matrix_value_q;
     logic [27:0] vertex_value_q;
     logic [31:0] control_value;
+    (* keep *)
     logic [31:0] read_value;
+    logic [31:0] read_word;
     logic [31:0] read_data_q;
 
     // Word within each group
@@ -507,6 +520,10 @@ module hts_regfile #(
         endcase
     end
 
+    // CTRL.SATURATE joins the read data last, so that the read path of
+    // the base revision stays as it is and only bit 2 gains a gate.
+    assign read_word = read_value | {29'b0, access_group_q[GROUP_CONTROL] & word_select[OFFSET_CTRL] & saturate_q, 2'b0};
+
     hts_clock_gate u_merge_gate (
         .clk         (clk),
         .enable      (read_merge_q),
@@ -517,7 +534,7 @@ module hts_regfile #(
     // The read data carry no reset and stay as they are until the next read,
     // so the register port takes them as held data.
     always_ff @(posedge merge_clock) begin
-        read_data_q <= read_value;
+        read_data_q <= read_word;
     end
 
     assign access_read_data = read_data_q;
--- a/rtl/hts_top.sv
+++ b/rtl/hts_top.sv
@@ -68,6 +68,7 @@ module hts_top #(
 
     logic                        run;
     logic                        page_start;
+    logic                        saturate;
     logic [NUM_LANES-1:0]        lane_busy;
     logic [NUM_LANES-1:0]        lane_plane_load;
     logic [NUM_LANES-1:0]        lane_select_load;
@@ -110,6 +111,7 @@ module hts_top #(
         .access_read_data  (access_read_data),
         .run               (run),
         .page_start        (page_start),
+        .saturate          (saturate),
         .lane_busy         (lane_busy),
         .lane_plane_load   (lane_plane_load),
         .lane_select_load  (lane_select_load),
@@ -139,6 +141,7 @@ module hts_top #(
             .drop_ready   (drop_ready[lane]),
             .run          (run),
             .page_start   (page_start),
+            .saturate     (saturate),
             .busy         (lane_busy[lane]),
             .plane_load   (lane_plane_load[lane]),
             .select_load  (lane_select_load[lane]),
--- a/tb/hts_tb.sv
+++ b/tb/hts_tb.sv
@@ -29,6 +29,8 @@ module hts_tb;
   localparam logic [11:0] ADDR_ID       = 12'h002;
   localparam logic [31:0] CTRL_RUN      = 32'h1;
   localparam logic [31:0] CTRL_PAGE_START     = 32'h2;
+  localparam logic [31:0] CTRL_SATURATE       = 32'h4;
+  localparam int          SWITCH_DEPTH        = 16;
   localparam int          TRANSFER_ACKED    = 0;
   localparam int          TRANSFER_CUT      = 1;
   localparam int          CORE_RESET    = 0;
@@ -107,6 +109,7 @@ module hts_tb;
   logic [35:0] pixel_image [0:LANES*LANE_STRIDE-1];
   logic [15:0] drop_image  [0:LANES*LANE_STRIDE-1];
   int          table_count;
+  string       codes_name = "drop";
   int          pixel_count [LANES];
   int          drop_count  [LANES];
 
@@ -319,7 +322,7 @@ module hts_tb;
         abandon($sformatf("%s ends before its entry count", path));
       end
 
-      path = $sformatf("tests/cases/%s/drop_%0d.hex", name, lane);
+      path = $sformatf("tests/cases/%s/%s_%0d.hex", name, codes_name, lane);
       require_file(path);
       drop_image[base] = '1;
       $readmemh(path, drop_image, base);
@@ -1093,12 +1096,12 @@ module hts_tb;
     end
 
     // CTRL fields
-    reg_write_word(ADDR_CTRL, 32'h0000_0004);
-    reg_expect(ADDR_CTRL, 32'h0, "CTRL bit 2 reads 0");
+    reg_write_word(ADDR_CTRL, CTRL_SATURATE);
+    reg_expect(ADDR_CTRL, CTRL_SATURATE, "SATURATE read-back");
     reg_write_word(ADDR_CTRL, CTRL_PAGE_START);
     reg_expect(ADDR_CTRL, 32'h0, "PAGE_START reads 0");
     reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
-    reg_expect(ADDR_CTRL, CTRL_RUN, "CTRL after writing all ones");
+    reg_expect(ADDR_CTRL, CTRL_RUN | CTRL_SATURATE, "CTRL after writing all ones");
 
     // table writes are ignored while RUN is set
     for (int index = 0; index < TABLE_WORDS; index++) begin
@@ -1582,6 +1585,105 @@ module hts_tb;
   endtask
 
   // ------------------------------------------------------------------
+  // Saturation runs
+  // ------------------------------------------------------------------
+
+  // The eco_tables case with SATURATE as its writes set it (+saturate=1),
+  // or with the bit taken out of them (+saturate=0), whose codes are those
+  // of the tables case. A core reset then clears the bit.
+  task automatic run_eco_tables();
+    int saturate;
+    if (!$value$plusargs("saturate=%d", saturate) || saturate < 0 || saturate > 1) begin
+      abandon("the eco_tables run needs +saturate=0 or +saturate=1");
+    end
+    codes_name = (saturate == 1) ? "drop" : "clear";
+    load_case("eco_tables");
+    for (int entry = 1; entry <= table_count; entry++) begin
+      if (table_image[entry][43:32] == ADDR_CTRL && saturate == 0) begin
+        table_image[entry][2] = 1'b0;
+      end
+    end
+    bring_up();
+    restart_lanes();
+    program_tables(1'b1);
+    wait_drained("eco_tables");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the last code");
+    reg_expect(ADDR_CTRL, (saturate == 1) ? (CTRL_RUN | CTRL_SATURATE) : CTRL_RUN, "CTRL after the case");
+
+    @(negedge clk);
+    assert_reset(CORE_RESET);
+    repeat (4) @(posedge clk);
+    release_reset(CORE_RESET);
+    repeat (8) @(posedge reg_clk);
+    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");
+  endtask
+
+  // Writes of SATURATE with RUN at 1 in mid-row. Before each write every
+  // lane stands stalled after the pixel that switch.hex gives, so the
+  // errors that it has stored are fixed, and the codes of the next pair
+  // show where the limit changed.
+  logic [31:0] switch_image [0:SWITCH_DEPTH];
+
+  task automatic run_eco_switch();
+    string       path;
+    logic [31:0] switch_last;
+    int          switch_count;
+    int          events;
+    int          stop;
+    int          codes_before [LANES];
+    codes_name = "switch";
+    load_case("eco_tables");
+
+    path = "tests/cases/eco_tables/switch.hex";
+    require_file(path);
+    switch_image[0] = '1;
+    $readmemh(path, switch_image);
+    if ($isunknown(switch_image[0]) || switch_image[0] == 0 || switch_image[0] > SWITCH_DEPTH
+        || switch_image[0] % (LANES + 1) != 0) begin
+      abandon($sformatf("%s has no valid entry count", path));
+    end
+    switch_count = int'(switch_image[0]);
+    switch_last  = switch_image[switch_count];
+    switch_image[switch_count] = ~switch_last;
+    $readmemh(path, switch_image);
+    if (switch_image[switch_count] !== switch_last || $isunknown(switch_last)) begin
+      abandon($sformatf("%s ends before its entry count", path));
+    end
+    events = switch_count / (LANES + 1);
+
+    bring_up();
+    restart_lanes();
+    for (int lane = 0; lane < LANES; lane++) begin
+      source_last[lane] = int'(switch_image[2 + lane]);
+    end
+    program_tables(1'b1);
+
+    for (int event_index = 0; event_index < events; event_index++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        wait_pixel(lane, int'(switch_image[(LANES + 1) * event_index + 2 + lane]));
+      end
+      repeat (64) @(posedge clk);
+      for (int lane = 0; lane < LANES; lane++) begin
+        codes_before[lane] = codes_seen[lane];
+      end
+      reg_write_word(ADDR_CTRL, switch_image[(LANES + 1) * event_index + 1]);
+      @(negedge clk);
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (codes_seen[lane] != codes_before[lane]) begin
+          report_error($sformatf("lane %0d delivered codes while it stood stalled for a mid-row write", lane));
+        end
+        stop = (event_index + 1 < events) ? int'(switch_image[(LANES + 1) * (event_index + 1) + 2 + lane])
+                                          : pixel_count[lane];
+        source_last[lane] = stop;
+      end
+    end
+    wait_drained("eco_tables with mid-row writes");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the last code");
+    reg_expect(ADDR_CTRL, switch_image[(LANES + 1) * (events - 1) + 1] & (CTRL_RUN | CTRL_SATURATE),
+               "CTRL after the mid-row writes");
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
 
@@ -1677,6 +1779,12 @@ module hts_tb;
       "regport": begin
         run_regport();
       end
+      "eco_tables": begin
+        run_eco_tables();
+      end
+      "eco_switch": begin
+        run_eco_switch();
+      end
       "resets": begin
         if (part_name == "sweep" || part_name == "") begin
           run_reset_sweep();
