// ------------------------------------------------------------------
// tb_loop.sv: error loop against a reference of the weights
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_loop;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int SLOTS     = 200000;
    localparam int MAX_SLOTS = SLOTS + 64;
    localparam int RESET_AT  = SLOTS / 2;

    // Each class needs this many occurrences, so a stimulus that stops
    // making ties or saturations fails the test instead of passing quietly.
    localparam int MIN_COUNT = 50;

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    logic                clk;
    logic                rst_n;
    logic                scan_en;
    logic                advance;

    logic                in_valid;
    logic                in_next_valid;
    logic                in_first_next;
    logic signed [14:0]  in_base_next [3];
    logic [11:0]         in_vertex_color [4][3];
    logic [15:0]         in_vertex_code [4];
    logic signed [9:0]   in_matrix [3][3];
    logic signed [13:0]  feedback_color [3];

    logic                s1_valid;
    logic                s1_next_valid;
    logic                s1_first_next;
    logic [25:0]         s1_weight_sum [3];
    logic [25:0]         s1_weight_carry [3];
    logic signed [14:0]  s1_residual [4][3];
    logic signed [13:0]  s1_next_color [4][3];
    logic [15:0]         s1_vertex_code [4];

    logic                result_valid;
    logic [15:0]         result_code;
    logic                share_valid;
    logic signed [14:0]  share_s3 [3];
    logic signed [14:0]  share_s5 [3];
    logic signed [14:0]  share_s1 [3];

    hts_weight u_weight (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .stage_load      (advance),
        .stage_move      (advance),
        .in_valid        (in_valid),
        .in_next_valid   (in_next_valid),
        .in_first_next   (in_first_next),
        .in_base_next    (in_base_next),
        .in_vertex_color (in_vertex_color),
        .in_vertex_code  (in_vertex_code),
        .in_matrix       (in_matrix),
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

    hts_decision u_decision (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .result_load     (advance),
        .result_move     (advance),
        .share_load      (advance),
        .share_move      (advance),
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

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Slots and the reference
    // ------------------------------------------------------------------

    // A slot's color is known once the slot two ahead of it, the previous
    // one of its row, has passed its first flag and base to stage 1. The
    // first slot of each row after a reset is therefore empty. The feedback
    // holds over an empty slot, so the slot after an empty one of its row
    // starts a row, as in the lane.
    typedef struct {
        bit valid;
        bit known;
        bit first;
        bit first_next;
        int base       [3];
        int base_next  [3];
        int color      [4][3];
        int code       [4];
        int matrix     [3][3];
        int vertex;
        int weight     [4];
        int residual   [3];
        int next_color [3];
        int s3         [3];
        int s5         [3];
        int s1         [3];
    } slot_t;

    slot_t slots [MAX_SLOTS + 2];

    function automatic int sat14(input int value);
        if (value > 8191) begin
            return 8191;
        end
        if (value < -8192) begin
            return -8192;
        end
        return value;
    endfunction

    function automatic int floor_div16(input int value);
        int quotient;
        quotient = value / 16;
        if (value % 16 != 0 && value < 0) begin
            quotient = quotient - 1;
        end
        return quotient;
    endfunction

    // Reference weights, decision and shares
    function automatic void reference(inout slot_t slot, input int color [3]);
        int delta [3];
        int best;
        int s7;

        for (int j = 0; j < 3; j++) begin
            delta[j] = color[j] - slot.color[0][j];
        end
        for (int k = 0; k < 3; k++) begin
            slot.weight[k+1] = slot.matrix[k][0] * delta[0] + slot.matrix[k][1] * delta[1] + slot.matrix[k][2] * delta[2];
        end
        slot.weight[0] = 262144 - slot.weight[1] - slot.weight[2] - slot.weight[3];

        best = 0;
        for (int k = 1; k < 4; k++) begin
            if (slot.weight[k] > slot.weight[best]) begin
                best = k;
            end
        end
        slot.vertex = best;

        for (int j = 0; j < 3; j++) begin
            slot.residual[j]   = color[j] - slot.color[best][j];
            s7                 = floor_div16(7 * slot.residual[j]);
            slot.s3[j]         = floor_div16(3 * slot.residual[j]);
            slot.s5[j]         = floor_div16(5 * slot.residual[j]);
            slot.s1[j]         = slot.residual[j] - s7 - slot.s3[j] - slot.s5[j];
            slot.next_color[j] = slot.first_next ? sat14(slot.base_next[j]) : sat14(slot.base_next[j] + s7);
        end
    endfunction

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    int count_tie_max;
    int count_tie_zero;
    int count_tie_four;
    int count_vertex [4];
    int count_color_clamp;
    int count_next_clamp;
    int count_first;
    int count_chained;
    int count_stall;
    int count_extreme;

    function automatic int pick(input int low, input int high);
        return low + int'($urandom_range(high - low));
    endfunction

    function automatic int pick_corner(input int values [8]);
        bit [2:0] index;
        index = 3'($urandom_range(7));
        return values[index];
    endfunction

    function automatic int pick_base();
        int corners [8] = '{-16384, 16383, -8193, 8192, -8192, 8191, 0, 4095};
        int kind;
        kind = $urandom_range(9);
        case (kind)
            0:       return pick_corner(corners);
            1:       return pick(-16384, 16383);
            2:       return pick(-12000, 12000);
            default: return pick(-1500, 5600);
        endcase
    endfunction

    function automatic int pick_entry();
        int corners [8] = '{-512, 511, 0, -1, 1, 256, -256, 510};
        int kind;
        kind = $urandom_range(7);
        case (kind)
            0:       return pick_corner(corners);
            1:       return pick(-3, 3);
            default: return pick(-512, 511);
        endcase
    endfunction

    function automatic int pick_color();
        int corners [8] = '{0, 4095, 0, 4095, 1, 4094, 2048, 2047};
        if ($urandom_range(5) == 0) begin
            return pick_corner(corners);
        end
        return pick(0, 4095);
    endfunction

    // Matrix and vertex colors that give an exact tie. The difference
    // vector is zero but for channel c, where it is d, so that weight k+1
    // is d M[k][c], and weight 0 follows from the scale 2^18.
    function automatic void make_tie(inout slot_t slot, input bit four_way);
        int steps   [6] = '{256, 512, 1024, -256, -512, -1024};
        int channel;
        int step;
        int sum;
        int other   [2];
        int twin;
        int entry;

        channel = $urandom_range(2);
        step    = $urandom_range(5);
        step    = steps[step];
        slot.first = 1'b1;
        for (int j = 0; j < 3; j++) begin
            slot.base[j] = slot.color[0][j] + ((j == channel) ? step : 0);
        end

        if (four_way) begin
            for (int k = 0; k < 3; k++) begin
                slot.matrix[k][channel] = 65536 / step;
            end
            return;
        end

        // M[twin][c] appears twice in w0 - w[twin+1] = 0.
        sum  = 262144 / step;
        twin = $urandom_range(2);
        do begin
            other[0] = pick(-200, 200);
            other[1] = pick(-200, 200);
            if ((sum - other[0] - other[1]) % 2 != 0) begin
                other[1] = other[1] + 1;
            end
            entry = (sum - other[0] - other[1]) / 2;
        end while (entry < -512 || entry > 511);
        slot.matrix[twin][channel]       = entry;
        slot.matrix[(twin + 1) % 3][channel] = other[0];
        slot.matrix[(twin + 2) % 3][channel] = other[1];
    endfunction

    // The largest differences and matrix entries, which take the weights and
    // their differences to the ends of their ranges.
    function automatic void make_extreme(inout slot_t slot);
        bit low;
        low = $urandom_range(1) != 0;
        slot.first = 1'b1;
        for (int j = 0; j < 3; j++) begin
            slot.base[j]     = low ? -16384 : 16383;
            slot.color[0][j] = low ? 4095 : 0;
            for (int k = 0; k < 3; k++) begin
                slot.matrix[k][j] = ($urandom_range(3) == 0) ? 511 : -512;
            end
        end
    endfunction

    function automatic void make_slot(inout slot_t slot, input int index, input bit chain_ok);
        int mode;

        slot.valid = ($urandom_range(15) != 0);
        slot.known = 1'b1;
        slot.first = !chain_ok || ($urandom_range(9) == 0);
        for (int j = 0; j < 3; j++) begin
            slot.base[j] = pick_base();
            for (int k = 0; k < 4; k++) begin
                slot.color[k][j] = pick_color();
            end
            for (int k = 0; k < 3; k++) begin
                slot.matrix[k][j] = pick_entry();
            end
        end
        for (int k = 0; k < 4; k++) begin
            slot.code[k] = int'($urandom_range(65535));
        end

        mode = $urandom_range(20);
        case (mode)
            0, 1: begin
                make_tie(slot, 1'b0);
            end
            2: begin
                make_tie(slot, 1'b1);
            end
            3, 4: begin
                slot.matrix[1] = slot.matrix[0];
                if ($urandom_range(1) == 0) begin
                    slot.matrix[2] = slot.matrix[0];
                end
            end
            5: begin
                slot.matrix[2] = slot.matrix[1];
            end
            6, 7: begin
                for (int k = 0; k < 3; k++) begin
                    for (int j = 0; j < 3; j++) begin
                        slot.matrix[k][j] = pick(-2, 2);
                    end
                end
            end
            8: begin
                make_extreme(slot);
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void tally(input slot_t slot);
        int best;
        int peers;

        best  = slot.weight[slot.vertex];
        peers = 0;
        for (int k = 0; k < 4; k++) begin
            if (slot.weight[k] == best) begin
                peers++;
            end
        end
        if (peers > 1) begin
            count_tie_max++;
        end
        if (peers > 1 && slot.weight[0] == best) begin
            count_tie_zero++;
        end
        if (peers == 4) begin
            count_tie_four++;
        end
        count_vertex[slot.vertex]++;
        for (int j = 0; j < 3; j++) begin
            if (slot.first && (slot.base[j] > 8191 || slot.base[j] < -8192)) begin
                count_color_clamp++;
            end
            if (!slot.first_next && slot.base_next[j] + floor_div16(7 * slot.residual[j]) != slot.next_color[j]) begin
                count_next_clamp++;
            end
        end
        if (slot.weight[1] > 18000000 || slot.weight[1] < -18000000) begin
            count_extreme++;
        end
        if (slot.first) begin
            count_first++;
        end else begin
            count_chained++;
        end
    endfunction

    // ------------------------------------------------------------------
    // Drive and check
    // ------------------------------------------------------------------

    int  passed;
    int  failed;
    int  stage_slot [3];
    int  next_index;
    int  input_slot;
    int  chain_color [2][3];

    task automatic fail(input string what, input int index);
        failed++;
        if (failed <= 20) begin
            $display("FAIL slot %0d: %s", index, what);
        end
    endtask

    // The slot two ahead of the input is made here, since its first flag
    // and base enter stage 1 with the input slot.
    task automatic load_input();
        int     color [3];
        bit     row;
        slot_t  slot;
        slot_t  next_slot;

        input_slot = next_index;
        next_index++;
        row  = input_slot[0];
        slot = slots[input_slot];
        make_slot(next_slot, input_slot + 2, slot.known & slot.valid);
        slots[input_slot + 2] = next_slot;

        slot.first_next = next_slot.first;
        slot.base_next  = next_slot.base;
        for (int j = 0; j < 3; j++) begin
            color[j] = slot.first ? sat14(slot.base[j]) : chain_color[row][j];
        end
        reference(slot, color);
        if (slot.valid) begin
            tally(slot);
        end

        chain_color[row] = slot.next_color;
        slots[input_slot] = slot;

        in_valid      = slot.valid;
        in_next_valid = next_slot.valid;
        in_first_next = slot.first_next;
        for (int j = 0; j < 3; j++) begin
            in_base_next[j] = 15'(slot.base_next[j]);
            for (int k = 0; k < 4; k++) begin
                in_vertex_color[k][j] = 12'(slot.color[k][j]);
            end
            for (int k = 0; k < 3; k++) begin
                in_matrix[k][j] = 10'(slot.matrix[k][j]);
            end
        end
        for (int k = 0; k < 4; k++) begin
            in_vertex_code[k] = 16'(slot.code[k]);
        end
    endtask

    task automatic check_outputs(input bit fresh);
        slot_t slot;
        bit    want;

        want = (stage_slot[1] >= 0) && slots[stage_slot[1]].valid;
        if (result_valid !== want) begin
            fail($sformatf("result_valid %b, expected %b", result_valid, want), stage_slot[1]);
        end else if (want) begin
            slot = slots[stage_slot[1]];
            if (result_code !== 16'(slot.code[slot.vertex])) begin
                fail($sformatf("code %h, expected %h of vertex %0d (weights %0d %0d %0d %0d)",
                               result_code, 16'(slot.code[slot.vertex]), slot.vertex,
                               slot.weight[0], slot.weight[1], slot.weight[2], slot.weight[3]), stage_slot[1]);
            end else if (slots[stage_slot[1] + 2].valid
                         && (feedback_color[0] !== 14'(slot.next_color[0]) || feedback_color[1] !== 14'(slot.next_color[1])
                             || feedback_color[2] !== 14'(slot.next_color[2]))) begin
                fail($sformatf("next color %0d %0d %0d, expected %0d %0d %0d", feedback_color[0], feedback_color[1],
                               feedback_color[2], slot.next_color[0], slot.next_color[1], slot.next_color[2]), stage_slot[1]);
            end else if (fresh) begin
                passed++;
            end
        end

        want = (stage_slot[2] >= 0) && slots[stage_slot[2]].valid;
        if (share_valid !== want) begin
            fail($sformatf("share_valid %b, expected %b", share_valid, want), stage_slot[2]);
        end else if (want) begin
            slot = slots[stage_slot[2]];
            for (int j = 0; j < 3; j++) begin
                if (share_s3[j] !== 15'(slot.s3[j]) || share_s5[j] !== 15'(slot.s5[j]) || share_s1[j] !== 15'(slot.s1[j])) begin
                    fail($sformatf("channel %0d shares %0d %0d %0d, expected %0d %0d %0d (residual %0d)", j, share_s3[j],
                                   share_s5[j], share_s1[j], slot.s3[j], slot.s5[j], slot.s1[j], slot.residual[j]),
                         stage_slot[2]);
                end
            end
            if (fresh) begin
                passed++;
            end
        end
    endtask

    task automatic clear_pipeline();
        stage_slot = '{-1, -1, -1};
        for (int index = next_index; index < next_index + 2; index++) begin
            make_slot(slots[index], index, 1'b0);
            slots[index].valid = 1'b0;
            slots[index].known = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    bit advanced;

    initial begin
        passed      = 0;
        failed      = 0;
        next_index  = 0;
        scan_en     = 1'b0;
        advance     = 1'b0;
        rst_n       = 1'b0;
        clear_pipeline();
        load_input();

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        while (next_index < SLOTS) begin
            advanced = advance;
            @(negedge clk);

            if (next_index == RESET_AT) begin
                rst_n = 1'b0;
                repeat (2) @(negedge clk);
                if (s1_valid !== 1'b0 || result_valid !== 1'b0 || share_valid !== 1'b0) begin
                    fail("valid bits set in reset", next_index);
                end
                clear_pipeline();
                load_input();
                rst_n    = 1'b1;
                advanced = 1'b0;
            end

            if (advanced) begin
                stage_slot[2] = stage_slot[1];
                stage_slot[1] = stage_slot[0];
                stage_slot[0] = input_slot;
                load_input();
            end
            if (rst_n) begin
                check_outputs(advanced);
            end

            if ($urandom_range(99) < 30) begin
                advance = 1'b0;
                count_stall++;
            end else begin
                advance = 1'b1;
            end
        end

        $display("slots %0d, first %0d, chained %0d, stalls %0d", next_index, count_first, count_chained, count_stall);
        $display("vertices %0d %0d %0d %0d", count_vertex[0], count_vertex[1], count_vertex[2], count_vertex[3]);
        $display("ties at the largest weight %0d, with w0 %0d, four-way %0d", count_tie_max, count_tie_zero, count_tie_four);
        $display("clamped corrected colors %0d, clamped next colors %0d", count_color_clamp, count_next_clamp);
        $display("weights beyond 18,000,000 %0d", count_extreme);

        if (count_tie_max < MIN_COUNT || count_tie_zero < MIN_COUNT || count_tie_four < MIN_COUNT
            || count_color_clamp < MIN_COUNT || count_next_clamp < MIN_COUNT || count_chained < MIN_COUNT
            || count_extreme < MIN_COUNT
            || count_vertex[0] < MIN_COUNT || count_vertex[1] < MIN_COUNT || count_vertex[2] < MIN_COUNT
            || count_vertex[3] < MIN_COUNT) begin
            fail("a class of stimulus was not reached", next_index);
        end

        $display("loop: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "error loop test failed");
        end
        $finish;
    end

endmodule
