// ------------------------------------------------------------------
// hts_lane.sv: one halftone lane, pixel input to drop codes
// ------------------------------------------------------------------

module hts_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         pix_valid,
    input  logic [35:0]  pix_data,
    output logic         pix_ready,
    output logic         drop_valid,
    output logic [15:0]  drop_code,
    input  logic         drop_ready,
    input  logic         run,
    input  logic         page_start,
    output logic         busy,
    output logic         plane_load,
    output logic         select_load,
    output logic         tetra_load,
    output logic [2:0]   plane_region,
    input  logic [137:0] plane_coef,
    output logic [5:0]   tetra_select,
    input  logic [89:0]  tetra_matrix,
    input  logic [143:0] tetra_color,
    input  logic [63:0]  tetra_code
);

    // Stages are counted in advances from the slot register (stage 0):
    // the locator holds stages 1 to 4, the base is formed from stage 4
    // into stage 5, stage 7 is the loop's input register, and the loop
    // registers its results at stage 9 and its shares at stage 10. The
    // share sums and the drop-code output load from stage 10 and 9 as
    // stage 11 and 10. Every advance loads a slot of the other row into
    // stage 0, so a stage holds the slot row of stage 0 when its number is
    // even, except between the two advances of a drain step, and registers
    // 4 and 10 keep their rows in flops of their own.

    logic        advance;
    logic        drain;
    logic        drain_half_q;
    logic [3:0]  bound_q;
    logic [11:1] stage_load;
    logic [11:1] stage_move;

    // ==================================================================
    // Pixel input and slot order
    // ==================================================================

    logic        slot_ready;
    logic        slot_last;
    logic        accept;
    logic        slot_valid;
    logic        slot_row_b;
    logic [35:0] slot_color;
    logic        slot_first;
    logic        slot_odd;
    logic        slot_above_clear;

    hts_pixel_in u_pixel_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .pix_valid        (pix_valid),
        .pix_data         (pix_data),
        .pix_ready        (pix_ready),
        .run              (run),
        .page_start       (page_start),
        .advance          (advance),
        .slot_ready       (slot_ready),
        .slot_last        (slot_last),
        .accept           (accept),
        .slot_valid       (slot_valid),
        .slot_row_b       (slot_row_b),
        .slot_color       (slot_color),
        .slot_first       (slot_first),
        .slot_odd         (slot_odd),
        .slot_above_clear (slot_above_clear)
    );

    // ==================================================================
    // Locator
    // ==================================================================

    logic        base_valid;
    logic [35:0] base_color;
    logic        base_first;
    logic        base_odd;
    logic        base_above_clear;
    logic        base_row_b;

    hts_locator #(
        .SIDE_W (3)
    ) u_locator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .stage_load   (stage_load[4:1]),
        .stage_move   (stage_move[4:1]),
        .in_valid     (slot_valid),
        .in_color     (slot_color),
        .in_side      ({slot_first, slot_odd, slot_above_clear}),
        .plane_region (plane_region),
        .plane_coef   (plane_coef),
        .tetra_select (tetra_select),
        .out_valid    (base_valid),
        .out_color    (base_color),
        .out_side     ({base_first, base_odd, base_above_clear})
    );

    // The row of register 4 flips with each of its loads, which keeps it
    // right through drain steps and gives the base select a flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_row_b <= 1'b1;
        end else if (stage_load[4]) begin
            base_row_b <= !base_row_b;
        end
    end

    // ==================================================================
    // Row A shares for row B
    // ==================================================================

    // Row B pixel x takes s5 of row A pixel x, s3 of x+1 and s1 of x-1.
    // The sum is finished when the shares of x+1 arrive, one slot before
    // row B pixel x forms its base, which is what a lag of four allows.
    logic               share_valid;
    logic signed [14:0] share_s3 [3];
    logic signed [14:0] share_s5 [3];
    logic signed [14:0] share_s1 [3];
    logic               share_row_b;
    logic               below_clk;
    logic signed [13:0] below_sum_q [3];
    logic signed [13:0] below_pending_q [3];
    logic signed [10:0] below_s1_q [3];
    logic signed [12:0] take_s3 [3];
    logic signed [12:0] take_s5 [3];
    logic signed [10:0] take_s1 [3];

    // Row of register 10
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            share_row_b <= 1'b1;
        end else if (stage_load[10]) begin
            share_row_b <= !share_row_b;
        end
    end

    hts_clock_gate u_below_gate (
        .clk         (clk),
        .enable      (stage_load[11] & !share_row_b),
        .test_enable (scan_en),
        .gated_clk   (below_clk)
    );

    // Shares of an empty position count as zero, which drops those that
    // fall outside the row.
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            take_s3[j] = share_valid ? share_s3[j][12:0] : 13'sd0;
            take_s5[j] = share_valid ? share_s5[j][12:0] : 13'sd0;
            take_s1[j] = share_valid ? share_s1[j][10:0] : 11'sd0;
        end
    end

    always_ff @(posedge below_clk) begin
        for (int j = 0; j < 3; j++) begin
            below_sum_q[j]     <= 14'(take_s3[j]) + below_pending_q[j];
            below_pending_q[j] <= 14'(take_s5[j]) + 14'(below_s1_q[j]);
            below_s1_q[j]      <= take_s1[j];
        end
    end

    // ==================================================================
    // Base color
    // ==================================================================

    logic               read_ready;
    logic [29:0]        read_errors;
    logic signed [14:0] base [3];

    always_comb begin
        logic signed [12:0] color;
        logic signed [9:0]  above;
        for (int j = 0; j < 3; j++) begin
            color = {1'b0, base_color[12*j +: 12]};
            above = base_above_clear ? 10'sd0 : read_errors[10*j +: 10];
            if (base_row_b) begin
                base[j] = 15'(color) + 15'(below_sum_q[j]);
            end else begin
                base[j] = 15'(color) + 15'(above) * 15'sd4;
            end
        end
    end

    // ==================================================================
    // Stages 5 and 6
    // ==================================================================

    logic               stage_clk;
    logic               valid_q5;
    logic               valid_q6;
    logic               first_q5;
    logic signed [14:0] base_q5 [3];

    hts_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load[5]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q5 <= 1'b0;
            valid_q6 <= 1'b0;
        end else begin
            if (stage_load[5]) begin
                valid_q5 <= base_valid & stage_move[5];
            end
            if (stage_load[6]) begin
                valid_q6 <= valid_q5 & stage_move[6];
            end
        end
    end

    always_ff @(posedge stage_clk) begin
        base_q5  <= base;
        first_q5 <= base_first;
    end

    // ==================================================================
    // Stage 7, loop input register
    // ==================================================================

    logic               loop_clk;
    logic               valid_q7;
    logic [89:0]        matrix_q7;
    logic [143:0]       color_q7;
    logic [63:0]        code_q7;

    hts_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (stage_load[7]),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q7 <= 1'b0;
        end else if (stage_load[7]) begin
            valid_q7 <= valid_q6 & stage_move[7];
        end
    end

    // The register file shows this slot's tables in stage 6.
    always_ff @(posedge loop_clk) begin
        matrix_q7 <= tetra_matrix;
        color_q7  <= tetra_color;
        code_q7   <= tetra_code;
    end

    // ==================================================================
    // Error loop
    // ==================================================================

    logic [11:0]        weight_color     [4][3];
    logic [15:0]        weight_code      [4];
    logic signed [9:0]  weight_matrix    [3][3];
    logic signed [13:0] feedback_color   [3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            weight_code[k] = code_q7[16*k +: 16];
            for (int j = 0; j < 3; j++) begin
                weight_color[k][j] = color_q7[36*k + 12*j +: 12];
            end
        end
        for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < 3; j++) begin
                weight_matrix[k][j] = matrix_q7[30*k + 10*j +: 10];
            end
        end
    end

    logic               s1_valid;
    logic               s1_next_valid;
    logic               s1_first_next;
    logic [25:0]        s1_weight_sum   [3];
    logic [25:0]        s1_weight_carry [3];
    logic signed [14:0] s1_residual     [4][3];
    logic signed [13:0] s1_next_color   [4][3];
    logic [15:0]        s1_vertex_code  [4];

    // Stage 5 holds the next pixel of the row, whose candidates stage 1
    // forms, and a first pixel takes its clamped base through the feedback
    // two advances later.
    hts_weight u_weight (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .stage_load      (stage_load[8]),
        .stage_move      (stage_move[8]),
        .in_valid        (valid_q7),
        .in_next_valid   (valid_q5),
        .in_first_next   (first_q5),
        .in_base_next    (base_q5),
        .in_vertex_color (weight_color),
        .in_vertex_code  (weight_code),
        .in_matrix       (weight_matrix),
        .feedback_color  (feedback_color),
        .s1_valid        (s1_valid),
        .s1_next_valid   (s1_next_valid),
        .s1_first_next   (s1_first_next),
        .s1_weight_sum   (s1_weight_sum),
        .s1_weight_carry (s1_weight_carry),
        .s1_residual     (s1_residual),
        .s1_next_color   (s1_next_color),
        .s1_vertex_code  (s1_vertex_code)
    );

    logic        result_valid;
    logic [15:0] result_code;
    logic        result_row_b;

    hts_decision u_decision (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .result_load     (stage_load[9]),
        .result_move     (stage_move[9]),
        .share_load      (stage_load[10]),
        .share_move      (stage_move[10]),
        .s1_valid        (s1_valid),
        .s1_next_valid   (s1_next_valid),
        .s1_first_next   (s1_first_next),
        .s1_weight_sum   (s1_weight_sum),
        .s1_weight_carry (s1_weight_carry),
        .s1_residual     (s1_residual),
        .s1_next_color   (s1_next_color),
        .s1_vertex_code  (s1_vertex_code),
        .feedback_color  (feedback_color),
        .result_valid    (result_valid),
        .result_code     (result_code),
        .share_valid     (share_valid),
        .share_s3        (share_s3),
        .share_s5        (share_s5),
        .share_s1        (share_s1)
    );

    assign result_row_b = !share_row_b;

    // ==================================================================
    // Line buffer
    // ==================================================================

    logic flush_wait_q;
    logic flush_q;
    logic store_valid_q;

    // Copy of share_valid for the line buffer's sums, cleared for a flush,
    // which keeps the flush out of the sums' select logic
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid_q <= 1'b0;
        end else if (flush_wait_q) begin
            store_valid_q <= 1'b0;
        end else if (stage_load[10]) begin
            store_valid_q <= result_valid & stage_move[10];
        end
    end

    hts_linebuf u_linebuf (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .store_advance (stage_load[11]),
        .store_flush   (flush_q),
        .read_slot     (base_valid & !base_row_b),
        .read_odd      (base_odd),
        .read_ready    (read_ready),
        .read_errors   (read_errors),
        .share_slot    (share_row_b),
        .share_valid   (store_valid_q),
        .share_s3      (share_s3),
        .share_s5      (share_s5),
        .share_s1      (share_s1)
    );

    // ==================================================================
    // Drop-code output
    // ==================================================================

    logic drop_full;
    logic pair_open;

    hts_drop_out u_drop_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (stage_load[10]),
        .code_row_b (result_row_b),
        .code_valid (result_valid & stage_move[10]),
        .code       (result_code),
        .full       (drop_full),
        .pair_open  (pair_open),
        .drop_valid (drop_valid),
        .drop_code  (drop_code),
        .drop_ready (drop_ready)
    );

    // ==================================================================
    // Advance, drain and busy
    // ==================================================================

    // A pair's last row B pixel needs TAIL advances to leave the output
    // and to reach the share sums. While the slot entering stage 0 waits
    // for a pixel, the stages from bound_q on hold only the previous pair.
    // They advance alone in drain steps of two advances, and stage bound_q
    // loads empty slots, so the next pair's slots stay together.
    localparam int TAIL = 11;

    logic       blocked;
    logic [3:0] tail_q;
    logic [5:0] pending_q;
    logic       leave;

    assign blocked = !slot_ready | (base_valid & !base_row_b & !read_ready);
    assign advance = !drop_full & !blocked & !drain_half_q;
    assign drain   = !drop_full & (drain_half_q | (blocked & tail_q != 4'd0 & bound_q != 4'd0));
    assign leave   = drop_valid & drop_ready;

    always_comb begin
        for (int k = 1; k <= 11; k++) begin
            stage_load[k] = advance | (drain & (4'(k) >= bound_q));
            stage_move[k] = advance | (drain & (4'(k) > bound_q));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_half_q <= 1'b0;
            flush_wait_q <= 1'b0;
            flush_q      <= 1'b0;
            tail_q       <= 4'd0;
            bound_q      <= 4'd0;
        end else begin
            drain_half_q <= drain_half_q ^ drain;
            // The last pixel's error is flushed two cycles after its shares
            // are taken, which keeps word pushes four cycles apart.
            flush_wait_q <= stage_load[11] & (tail_q == 4'd1);
            flush_q      <= flush_wait_q;
            if (advance && slot_last) begin
                tail_q  <= 4'(TAIL);
                bound_q <= 4'd0;
            end else begin
                if (stage_load[11] && tail_q != 4'd0) begin
                    tail_q <= tail_q - 4'd1;
                end
                if (advance && bound_q != 4'(TAIL)) begin
                    bound_q <= bound_q + 4'd1;
                end
            end
        end
    end

    // Read port loads of the register file
    assign plane_load  = stage_load[2];
    assign select_load = stage_load[5];
    assign tetra_load  = stage_load[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 6'd0;
        end else begin
            pending_q <= pending_q + 6'(accept) - 6'(leave);
        end
    end

    assign busy = (pending_q != 6'd0) | pair_open;

    // ==================================================================
    // Assertions
    // ==================================================================

`ifndef SYNTHESIS

    // Held pixel count in range
    assert property (@(posedge clk) disable iff (!rst_n)
        pending_q < 6'd32);

    // A drain leaves stage 10 and the share sums to the previous pair
    assert property (@(posedge clk) disable iff (!rst_n)
        drain |-> bound_q <= 4'd10);

`endif

endmodule
