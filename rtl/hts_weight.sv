// ------------------------------------------------------------------
// hts_weight.sv: barycentric weights of the corrected color
// ------------------------------------------------------------------

module hts_weight (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                stage_load,
    input  logic                stage_move,

    input  logic                in_valid,
    input  logic                in_next_valid,
    input  logic                in_first_next,
    input  logic signed [14:0]  in_base_next [3],
    input  logic [11:0]         in_vertex_color [4][3],
    input  logic [15:0]         in_vertex_code [4],
    input  logic signed [9:0]   in_matrix [3][3],
    input  logic signed [13:0]  feedback_color [3],

    output logic                s1_valid,
    output logic                s1_next_valid,
    output logic                s1_first_next,
    output logic [25:0]         s1_weight_sum [3],
    output logic [25:0]         s1_weight_carry [3],
    output logic signed [14:0]  s1_residual [4][3],
    output logic signed [13:0]  s1_next_color [4][3],
    output logic [15:0]         s1_vertex_code [4]
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    // Each weight is a sum of three products of a 10-bit matrix entry and a
    // 15-bit difference. The entry is recoded into five radix-4 digits, which
    // gives five rows a product, and one more row holds the sum of the last
    // negation bits.
    localparam int DIGITS = 5;
    localparam int ROWS   = 3 * DIGITS + 1;
    localparam int WIDTH  = 26;

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int levels_to_pair();
        int level;
        level = 0;
        while (rows_at(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = levels_to_pair();

    function automatic logic signed [13:0] sat14(input logic signed [17:0] value);
        if (value > 18'sd8191) begin
            return 14'sd8191;
        end
        if (value < -18'sd8192) begin
            return -14'sd8192;
        end
        return value[13:0];
    endfunction

    // ------------------------------------------------------------------
    // Differences and candidate next colors
    // ------------------------------------------------------------------

    logic signed [14:0] residual   [4][3];
    logic signed [13:0] next_color [4][3];

    // When the next pixel of the row is its first, candidate 0 carries that
    // pixel's clamped base, and hts_decision selects candidate 0.
    always_comb begin
        logic signed [17:0] difference;
        logic signed [17:0] share7;
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 3; j++) begin
                difference       = 18'(feedback_color[j]) - 18'($signed({1'b0, in_vertex_color[k][j]}));
                share7           = (7 * difference) >>> 4;
                residual[k][j]   = difference[14:0];
                next_color[k][j] = sat14(18'(in_base_next[j]) + share7);
            end
            if (k == 0 && in_first_next) begin
                for (int j = 0; j < 3; j++) begin
                    next_color[k][j] = sat14(18'(in_base_next[j]));
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------

    // Each row holds a digit times the difference with its sign bit inverted,
    // so that no row needs sign extension and every row is a positive number. The pair
    // that leaves the stage therefore sums to the weight plus the bias
    // 3 (2^15 + 2^17 + 2^19 + 2^21 + 2^23), which is positive and within
    // 26 bits, and hts_decision takes the bias off.
    logic [WIDTH-1:0] rows [3][ROWS];

    always_comb begin
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic        negate;
        logic [15:0] selected;
        logic [15:0] value;
        logic [2:0]  last_negate;

        for (int k = 0; k < 3; k++) begin
            rows[k] = '{default: '0};
            for (int j = 0; j < 3; j++) begin
                for (int i = 0; i < DIGITS; i++) begin
                    triplet  = {in_matrix[k][j][2*i+1], in_matrix[k][j][2*i], (i == 0) ? 1'b0 : in_matrix[k][j][2*i-1]};
                    one      = triplet[0] ^ triplet[1];
                    two      = (triplet == 3'b011) || (triplet == 3'b100);
                    negate   = triplet[2];
                    selected = one ? 16'(residual[0][j]) : (two ? {residual[0][j], 1'b0} : 16'd0);
                    value    = negate ? ~selected : selected;

                    rows[k][DIGITS*j+i] |= WIDTH'({~value[15], value[14:0]}) << (2 * i);
                    if (i < DIGITS - 1) begin
                        rows[k][DIGITS*j+i+1][2*i] = negate;
                    end else begin
                        last_negate[j] = negate;
                    end
                end
            end

            rows[k][ROWS-1][8] = ^last_negate;
            rows[k][ROWS-1][9] = (last_negate[0] & last_negate[1]) | (last_negate[0] & last_negate[2]) | (last_negate[1] & last_negate[2]);
        end
    end

    // ------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------

    logic [WIDTH-1:0] tree [3][LEVELS+1][ROWS];

    always_comb begin
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        for (int k = 0; k < 3; k++) begin
            tree[k][0] = rows[k];
            for (int level = 0; level < LEVELS; level++) begin
                tree[k][level+1] = '{default: '0};
                for (int group = 0; group < rows_at(level) / 3; group++) begin
                    first  = tree[k][level][3*group];
                    second = tree[k][level][3*group+1];
                    third  = tree[k][level][3*group+2];
                    tree[k][level+1][2*group]   = first ^ second ^ third;
                    tree[k][level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
                end
                for (int rest = 0; rest < rows_at(level) % 3; rest++) begin
                    tree[k][level+1][2*(rows_at(level)/3)+rest] = tree[k][level][3*(rows_at(level)/3)+rest];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------

    // The adder that forms the last carry row sees at most one bit in columns
    // 0 and 1, so bits 0 to 2 of that row are zero and are not stored. The
    // stored bits are a packed vector of three fields counted from 0, so that
    // they keep one name and one bit order in every reader of the text.
    localparam int CARRY_LOW = 3;
    localparam int CARRY_W   = WIDTH - CARRY_LOW;

    logic [3*CARRY_W-1:0] weight_carry_q;
    logic                 data_clk;

    hts_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid      <= 1'b0;
            s1_next_valid <= 1'b0;
        end else if (stage_load) begin
            s1_valid      <= in_valid & stage_move;
            s1_next_valid <= in_next_valid & stage_move;
        end
    end

    always_ff @(posedge data_clk) begin
        s1_first_next  <= in_first_next;
        s1_residual    <= residual;
        s1_next_color  <= next_color;
        s1_vertex_code <= in_vertex_code;
        for (int k = 0; k < 3; k++) begin
            s1_weight_sum[k]                     <= tree[k][LEVELS][0];
            weight_carry_q[CARRY_W*k +: CARRY_W] <= tree[k][LEVELS][1][WIDTH-1:CARRY_LOW];
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            s1_weight_carry[k] = {weight_carry_q[CARRY_W*k +: CARRY_W], CARRY_LOW'(0)};
        end
    end

`ifndef SYNTHESIS

    // Low carry bits zero
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            assert (tree[k][LEVELS][1][CARRY_LOW-1:0] == '0);
        end
    end

`endif

endmodule
