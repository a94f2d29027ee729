// ------------------------------------------------------------------
// tb_locator.sv: locator test on random and extreme planes
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_locator;

    localparam int  SLOTS     = 200000;
    localparam int  DEPTH     = 4;
    localparam real PERIOD_NS = 7.8125;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD_NS / 2.0) clk = !clk;

    // ==================================================================
    // Device
    // ==================================================================

    logic         advance;
    logic         in_valid;
    logic [35:0]  in_color;
    logic [3:0]   in_side;
    logic [2:0]   plane_region;
    logic [137:0] plane_coef;
    logic [5:0]   tetra_select;
    logic         out_valid;
    logic [35:0]  out_color;
    logic [3:0]   out_side;

    hts_locator #(
        .SIDE_W (4)
    ) u_locator (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .stage_load   ({4{advance}}),
        .stage_move   ({4{advance}}),
        .in_valid     (in_valid),
        .in_color     (in_color),
        .in_side      (in_side),
        .plane_region (plane_region),
        .plane_coef   (plane_coef),
        .tetra_select (tetra_select),
        .out_valid    (out_valid),
        .out_color    (out_color),
        .out_side     (out_side)
    );

    // ==================================================================
    // Random planes and colors
    // ==================================================================

    function automatic logic [7:0] draw_coefficient();
        case ($urandom_range(5))
            0:       return 8'h80;
            1:       return 8'h7F;
            2:       return 8'hFF;
            default: return 8'($urandom);
        endcase
    endfunction

    function automatic logic [11:0] draw_channel();
        case ($urandom_range(5))
            0:       return 12'd0;
            1:       return 12'd4095;
            default: return 12'($urandom);
        endcase
    endfunction

    function automatic logic [2:0] region_of(input logic [35:0] color);
        int c0;
        int c1;
        int c2;
        c0 = int'(color[11:0]);
        c1 = int'(color[23:12]);
        c2 = int'(color[35:24]);
        if (c0 >= c1 && c1 >= c2) return 3'd0;
        if (c0 >= c1 && c0 >= c2) return 3'd1;
        if (c0 >= c1)             return 3'd2;
        if (c0 >= c2)             return 3'd3;
        if (c1 >= c2)             return 3'd4;
        return 3'd5;
    endfunction

    // The port returns the planes of the region one advance after it is
    // shown, as the register file does.
    logic [137:0] planes [6];

    always @(posedge clk) begin
        if (advance) begin
            plane_coef <= planes[plane_region];
        end
    end

    // ==================================================================
    // Stimulus and check
    // ==================================================================

    logic [35:0]  sent_color  [SLOTS];
    logic [137:0] sent_planes [SLOTS];
    int           checks;
    int           failures;

    initial begin
        int seed;
        int expected_outcome;
        int sum;
        int slot;
        logic [2:0] region;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        checks   = 0;
        failures = 0;
        advance  = 1'b1;
        in_valid = 1'b0;
        in_side  = '0;
        in_color = '0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Slot k is applied at step k, meets its planes at step k + 2 and
        // shows its select at step k + 4.
        for (int step = 0; step < SLOTS + DEPTH; step++) begin
            @(negedge clk);

            slot = step - 2;
            if (slot >= 0 && slot < SLOTS) begin
                sent_planes[slot] = plane_coef;
            end

            slot = step - DEPTH;
            if (slot >= 0) begin
                region = region_of(sent_color[slot]);
                expected_outcome = 0;
                for (int i = 0; i < 3; i++) begin
                    sum = 0;
                    for (int j = 0; j < 3; j++) begin
                        sum += int'($signed(sent_planes[slot][46*i + 8*j +: 8])) * int'(sent_color[slot][12*j +: 12]);
                    end
                    if (sum >= int'($signed(sent_planes[slot][46*i + 24 +: 22]))) begin
                        expected_outcome += 1 << i;
                    end
                end
                checks++;
                if (tetra_select !== {region, 3'(expected_outcome)} || out_color !== sent_color[slot] || !out_valid) begin
                    failures++;
                    if (failures < 10) begin
                        $display("locator: slot %0d gives %02h, expected %02h", slot, tetra_select, {region, 3'(expected_outcome)});
                    end
                end
            end

            // Next slot and planes
            if (step < SLOTS) begin
                in_color         = {draw_channel(), draw_channel(), draw_channel()};
                in_valid         = 1'b1;
                sent_color[step] = in_color;
            end
            for (int r = 0; r < 6; r++) begin
                for (int i = 0; i < 3; i++) begin
                    planes[r][46*i +: 46] = {22'($urandom), draw_coefficient(), draw_coefficient(), draw_coefficient()};
                    if ($urandom_range(3) == 0) begin
                        planes[r][46*i + 24 +: 22] = ($urandom_range(1) == 0) ? 22'h200000 : 22'h1FFFFF;
                    end
                end
            end

            // The planes drawn now serve the slot of the step before, so half
            // of them put d next to that slot's own sum, where the comparison
            // turns.
            slot = step - 1;
            if (slot >= 0 && slot < SLOTS) begin
                region = region_of(sent_color[slot]);
                for (int i = 0; i < 3; i++) begin
                    if ($urandom_range(1) == 0) begin
                        sum = 0;
                        for (int j = 0; j < 3; j++) begin
                            sum += int'($signed(planes[region][46*i + 8*j +: 8])) * int'(sent_color[slot][12*j +: 12]);
                        end
                        planes[region][46*i + 24 +: 22] = 22'(sum + $urandom_range(2) - 1);
                    end
                end
            end
        end
        $display("locator: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
