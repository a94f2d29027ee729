// ------------------------------------------------------------------
// hts_decision.sv: vertex decision, residual and error shares
// ------------------------------------------------------------------

module hts_decision (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                result_load,
    input  logic                result_move,
    input  logic                share_load,
    input  logic                share_move,

    input  logic                s1_valid,
    input  logic                s1_next_valid,
    input  logic                s1_first_next,
    input  logic [25:0]         s1_weight_sum [3],
    input  logic [25:0]         s1_weight_carry [3],
    input  logic signed [14:0]  s1_residual [4][3],
    input  logic signed [13:0]  s1_next_color [4][3],
    input  logic [15:0]         s1_vertex_code [4],

    output logic signed [13:0]  feedback_color [3],

    output logic                result_valid,
    output logic [15:0]         result_code,

    output logic                share_valid,
    output logic signed [14:0]  share_s3 [3],
    output logic signed [14:0]  share_s5 [3],
    output logic signed [14:0]  share_s1 [3]
);

    // ------------------------------------------------------------------
    // Weight comparisons
    // ------------------------------------------------------------------

    // Each carry-save pair sums to its weight plus ROW_BIAS, the bias of the
    // Booth rows in hts_weight. The bias cancels in a difference of two of
    // the weights 1 to 3, and w0 - w[b] takes it four times. Every difference
    // is formed in 28 bits, where it cannot overflow, and only its sign is
    // used.
    localparam logic [27:0] ROW_BIAS    = 28'(3 * ((1 << 15) + (1 << 17) + (1 << 19) + (1 << 21) + (1 << 23)));
    localparam logic [27:0] W0_CONSTANT = 28'(1 << 18) + 4 * ROW_BIAS;

    logic [27:0] sum1;
    logic [27:0] carry1;
    logic [27:0] sum2;
    logic [27:0] carry2;
    logic [27:0] sum3;
    logic [27:0] carry3;

    assign sum1   = 28'(s1_weight_sum[0]);
    assign carry1 = 28'(s1_weight_carry[0]);
    assign sum2   = 28'(s1_weight_sum[1]);
    assign carry2 = 28'(s1_weight_carry[1]);
    assign sum3   = 28'(s1_weight_sum[2]);
    assign carry3 = 28'(s1_weight_carry[2]);

    logic       ge01;
    logic       ge02;
    logic       ge03;
    logic       ge12;
    logic       ge13;
    logic       ge23;

    assign ge01 = $signed(W0_CONSTANT - (sum1 << 1) - (carry1 << 1) - sum2 - carry2 - sum3 - carry3) >= 0;
    assign ge02 = $signed(W0_CONSTANT - sum1 - carry1 - (sum2 << 1) - (carry2 << 1) - sum3 - carry3) >= 0;
    assign ge03 = $signed(W0_CONSTANT - sum1 - carry1 - sum2 - carry2 - (sum3 << 1) - (carry3 << 1)) >= 0;
    assign ge12 = $signed(sum1 + carry1 - sum2 - carry2) >= 0;
    assign ge13 = $signed(sum1 + carry1 - sum3 - carry3) >= 0;
    assign ge23 = $signed(sum2 + carry2 - sum3 - carry3) >= 0;

    // ------------------------------------------------------------------
    // Largest weight, ties to the lower vertex
    // ------------------------------------------------------------------

    logic [1:0] vertex;

    always_comb begin
        if (ge01 && ge02 && ge03) begin
            vertex = 2'd0;
        end else if (ge12 && ge13) begin
            vertex = 2'd1;
        end else if (ge23) begin
            vertex = 2'd2;
        end else begin
            vertex = 2'd3;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2 register
    // ------------------------------------------------------------------

    // Candidate 0 holds the clamped base when the next pixel of the row is
    // its first. The select is forced as well, so that the color stays known
    // in a four-state simulation where the weights of an empty slot are not.
    // The residual is a packed vector of three 15-bit fields, so that it keeps
    // one name and one bit order in every reader of the text.
    logic [1:0]  feedback_vertex;
    logic [44:0] residual_q;
    logic        result_clk;
    logic        feedback_clk;
    logic        share_clk;

    assign feedback_vertex = s1_first_next ? 2'd0 : vertex;

    hts_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // The feedback loads only for a slot whose next pixel of the row is in
    // the pipeline, so it survives the empty slots that a drain puts ahead
    // of a row's first pixel.
    hts_clock_gate u_feedback_gate (
        .clk         (clk),
        .enable      (result_move & s1_next_valid),
        .test_enable (scan_en),
        .gated_clk   (feedback_clk)
    );

    hts_clock_gate u_share_gate (
        .clk         (clk),
        .enable      (share_load),
        .test_enable (scan_en),
        .gated_clk   (share_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            share_valid  <= 1'b0;
        end else begin
            if (result_load) begin
                result_valid <= s1_valid & result_move;
            end
            if (share_load) begin
                share_valid <= result_valid & share_move;
            end
        end
    end

    always_ff @(posedge result_clk) begin
        result_code <= s1_vertex_code[vertex];
        for (int j = 0; j < 3; j++) begin
            residual_q[15*j +: 15] <= s1_residual[vertex][j];
        end
    end

    always_ff @(posedge feedback_clk) begin
        feedback_color <= s1_next_color[feedback_vertex];
    end

    // ------------------------------------------------------------------
    // Shares
    // ------------------------------------------------------------------

    // With r = 16 q + m and m in 0 to 15, floor(a r / 16) is a q plus
    // floor(a m / 16), so s1 = q + m - floor(3 m / 16) - floor(5 m / 16)
    // - floor(7 m / 16), whose last terms lie in 0 to 3. The residual lies in
    // -12,287 to 8,191, so q needs 11 bits, s3 and s5 13 and s1 11. Bits 4 to
    // 14 of each residual field are q and bits 0 to 3 are m.
    logic [38:0] share3;
    logic [38:0] share5;
    logic [32:0] share1;

    always_comb begin
        logic [1:0] part3;
        logic [2:0] part5;
        logic [2:0] part7;
        logic [1:0] part1;
        for (int j = 0; j < 3; j++) begin
            part3             = 2'((6'(residual_q[15*j +: 4]) * 6'd3) >> 4);
            part5             = 3'((7'(residual_q[15*j +: 4]) * 7'd5) >> 4);
            part7             = 3'((7'(residual_q[15*j +: 4]) * 7'd7) >> 4);
            part1             = 2'(residual_q[15*j +: 4] - 4'(part3) - 4'(part5) - 4'(part7));
            share3[13*j +: 13] = 13'($signed(residual_q[15*j+4 +: 11])) * 13'sd3 + 13'(part3);
            share5[13*j +: 13] = 13'($signed(residual_q[15*j+4 +: 11])) * 13'sd5 + 13'(part5);
            share1[11*j +: 11] = residual_q[15*j+4 +: 11] + 11'(part1);
        end
    end

    // ------------------------------------------------------------------
    // Stage 3 register
    // ------------------------------------------------------------------

    logic [38:0] share3_q;
    logic [38:0] share5_q;
    logic [32:0] share1_q;

    always_ff @(posedge share_clk) begin
        share3_q <= share3;
        share5_q <= share5;
        share1_q <= share1;
    end

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            share_s3[j] = 15'($signed(share3_q[13*j +: 13]));
            share_s5[j] = 15'($signed(share5_q[13*j +: 13]));
            share_s1[j] = 15'($signed(share1_q[11*j +: 11]));
        end
    end

endmodule
