// ------------------------------------------------------------------
// hts_locator.sv: region, plane tests and tetrahedron select
// ------------------------------------------------------------------

module hts_locator #(
    parameter int SIDE_W = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [3:0]        stage_load,
    input  logic [3:0]        stage_move,

    input  logic              in_valid,
    input  logic [35:0]       in_color,
    input  logic [SIDE_W-1:0] in_side,

    output logic [2:0]        plane_region,
    input  logic [137:0]      plane_coef,
    output logic [5:0]        tetra_select,

    output logic              out_valid,
    output logic [35:0]       out_color,
    output logic [SIDE_W-1:0] out_side
);

    // Stage k + 1 loads on stage_load[k], and takes the slot of the stage
    // before it only on stage_move[k]. Otherwise it loads an empty slot.
    logic [3:0] stage_clk;

    for (genvar k = 0; k < 4; k++) begin : gen_gate
        hts_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (stage_load[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );
    end

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    logic [3:0] valid_q;
    logic [3:0] valid_in;

    assign valid_in = {valid_q[2:0], in_valid} & stage_move;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (stage_load[k]) begin
                    valid_q[k] <= valid_in[k];
                end
            end
        end
    end

    assign out_valid = valid_q[3];

    // ------------------------------------------------------------------
    // Stage 1: pair comparisons and region
    // ------------------------------------------------------------------

    logic              greater_01;
    logic              greater_12;
    logic              greater_02;
    logic [2:0]        region;
    logic [2:0]        region_q1;
    logic [35:0]       color_q1;
    logic [SIDE_W-1:0] side_q1;

    assign greater_01 = in_color[11:0]  >= in_color[23:12];
    assign greater_12 = in_color[23:12] >= in_color[35:24];
    assign greater_02 = in_color[11:0]  >= in_color[35:24];

    always_comb begin
        if (greater_01) begin
            if (greater_12) begin
                region = 3'd0;
            end else if (greater_02) begin
                region = 3'd1;
            end else begin
                region = 3'd2;
            end
        end else begin
            if (greater_02) begin
                region = 3'd3;
            end else if (greater_12) begin
                region = 3'd4;
            end else begin
                region = 3'd5;
            end
        end
    end

    always_ff @(posedge stage_clk[0]) begin
        region_q1 <= region;
        color_q1  <= in_color;
        side_q1   <= in_side;
    end

    assign plane_region = region_q1;

    // ------------------------------------------------------------------
    // Stage 2: planes of the region
    // ------------------------------------------------------------------

    logic [2:0]        region_q2;
    logic [35:0]       color_q2;
    logic [SIDE_W-1:0] side_q2;

    always_ff @(posedge stage_clk[1]) begin
        region_q2 <= region_q1;
        color_q2  <= color_q1;
        side_q2   <= side_q1;
    end

    // ------------------------------------------------------------------
    // Stage 3: plane products
    // ------------------------------------------------------------------

    // Plane i holds when a0 c0 + a1 c1 + a2 c2 - d >= 0. Each coefficient
    // is recoded into four radix-4 digits, and the rows of the three
    // products, the negated d and a constant reduce to a carry-save pair.
    // Only the sign of the pair's sum is needed, so the low bits are added
    // here and only their carry is registered with the high bits.
    localparam int DIGITS = 4;
    localparam int ROWS   = 3 * DIGITS + 3;
    localparam int WIDTH  = 25;
    localparam int LOW    = 6;
    localparam int HIGH   = WIDTH - LOW;

    // Each Booth row is biased by 2^13 at its own weight, so that it needs
    // no sign extension. The constant row takes the bias of every row off
    // and adds the one of the negated d.
    localparam logic [WIDTH-1:0] ROW_BIAS = WIDTH'(3 * ((1 << 13) + (1 << 15) + (1 << 17) + (1 << 19)));
    localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(1) - ROW_BIAS;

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

    logic [WIDTH-1:0] rows [3][ROWS];
    logic [WIDTH-1:0] tree [3][LEVELS+1][ROWS];
    logic [LOW:0]     low_sum [3];
    logic [HIGH-1:0]  sum_q3 [3];
    logic [HIGH-1:0]  carry_q3 [3];
    logic [2:0]       low_carry_q3;
    logic [2:0]       region_q3;
    logic [35:0]      color_q3;
    logic [SIDE_W-1:0] side_q3;

    // Booth rows
    always_comb begin
        logic [7:0]  coef_a;
        logic [21:0] coef_d;
        logic [12:0] channel;
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic        negate;
        logic [13:0] selected;
        logic [13:0] value;
        logic [2:0]  last_negate;

        for (int i = 0; i < 3; i++) begin
            rows[i] = '{default: '0};
            for (int j = 0; j < 3; j++) begin
                coef_a  = plane_coef[46*i + 8*j +: 8];
                channel = {1'b0, color_q2[12*j +: 12]};
                for (int k = 0; k < DIGITS; k++) begin
                    triplet  = {coef_a[2*k+1], coef_a[2*k], (k == 0) ? 1'b0 : coef_a[2*k-1]};
                    one      = triplet[0] ^ triplet[1];
                    two      = (triplet == 3'b011) || (triplet == 3'b100);
                    negate   = triplet[2];
                    selected = one ? 14'(channel) : (two ? {channel, 1'b0} : 14'd0);
                    value    = negate ? ~selected : selected;

                    rows[i][DIGITS*j+k] |= WIDTH'({~value[13], value[12:0]}) << (2 * k);
                    if (k < DIGITS - 1) begin
                        rows[i][DIGITS*j+k+1][2*k] = negate;
                    end else begin
                        last_negate[j] = negate;
                    end
                end
            end
            coef_d = plane_coef[46*i + 24 +: 22];
            rows[i][ROWS-3]    = ~WIDTH'($signed(coef_d));
            rows[i][ROWS-2]    = CONSTANT;
            rows[i][ROWS-1][6] = ^last_negate;
            rows[i][ROWS-1][7] = (last_negate[0] & last_negate[1]) | (last_negate[0] & last_negate[2]) | (last_negate[1] & last_negate[2]);
        end
    end

    // Carry-save reduction
    always_comb begin
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        for (int i = 0; i < 3; i++) begin
            tree[i][0] = rows[i];
            for (int level = 0; level < LEVELS; level++) begin
                tree[i][level+1] = '{default: '0};
                for (int group = 0; group < rows_at(level) / 3; group++) begin
                    first  = tree[i][level][3*group];
                    second = tree[i][level][3*group+1];
                    third  = tree[i][level][3*group+2];
                    tree[i][level+1][2*group]   = first ^ second ^ third;
                    tree[i][level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
                end
                for (int rest = 0; rest < rows_at(level) % 3; rest++) begin
                    tree[i][level+1][2*(rows_at(level)/3)+rest] = tree[i][level][3*(rows_at(level)/3)+rest];
                end
            end
            low_sum[i] = (LOW+1)'(tree[i][LEVELS][0][LOW-1:0]) + (LOW+1)'(tree[i][LEVELS][1][LOW-1:0]);
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        for (int i = 0; i < 3; i++) begin
            sum_q3[i]       <= tree[i][LEVELS][0][WIDTH-1:LOW];
            carry_q3[i]     <= tree[i][LEVELS][1][WIDTH-1:LOW];
            low_carry_q3[i] <= low_sum[i][LOW];
        end
        region_q3 <= region_q2;
        color_q3  <= color_q2;
        side_q3   <= side_q2;
    end

    // ------------------------------------------------------------------
    // Stage 4: plane signs and outcome
    // ------------------------------------------------------------------

    logic [HIGH-1:0] high_sum [3];
    logic [2:0]      outcome;
    logic [2:0]      outcome_q4;
    logic [2:0]      region_q4;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            high_sum[i] = sum_q3[i] + carry_q3[i] + HIGH'(low_carry_q3[i]);
            outcome[i]  = !high_sum[i][HIGH-1];
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        outcome_q4 <= outcome;
        region_q4  <= region_q3;
        out_color  <= color_q3;
        out_side   <= side_q3;
    end

    assign tetra_select = {region_q4, outcome_q4};

endmodule
