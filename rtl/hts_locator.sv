// ------------------------------------------------------------------
// hts_locator.sv: region, plane tests and tetrahedron select
// ------------------------------------------------------------------

module hts_locator #(
    parameter int SIDE_W = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              advance,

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

    logic data_clk;

    hts_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    logic [3:0] valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
        end else if (advance) begin
            valid_q <= {valid_q[2:0], in_valid};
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

    always_ff @(posedge data_clk) begin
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

    always_ff @(posedge data_clk) begin
        region_q2 <= region_q1;
        color_q2  <= color_q1;
        side_q2   <= side_q1;
    end

    // ------------------------------------------------------------------
    // Stage 3: plane products
    // ------------------------------------------------------------------

    // Plane i holds when a0 c0 + a1 c1 >= d - a2 c2, so each side is
    // registered here and only their comparison is left for stage 4.
    logic signed [20:0] left_side  [3];
    logic signed [22:0] right_side [3];
    logic signed [20:0] left_q3    [3];
    logic signed [22:0] right_q3   [3];
    logic [2:0]         region_q3;
    logic [35:0]        color_q3;
    logic [SIDE_W-1:0]  side_q3;

    always_comb begin
        logic signed [7:0]  coef_a [3];
        logic signed [21:0] coef_d;
        logic signed [12:0] channel [3];
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                coef_a[j]  = plane_coef[46*i + 8*j +: 8];
                channel[j] = {1'b0, color_q2[12*j +: 12]};
            end
            coef_d        = plane_coef[46*i + 24 +: 22];
            left_side[i]  = 21'(coef_a[0] * channel[0]) + 21'(coef_a[1] * channel[1]);
            right_side[i] = 23'(coef_d) - 23'(coef_a[2] * channel[2]);
        end
    end

    always_ff @(posedge data_clk) begin
        left_q3   <= left_side;
        right_q3  <= right_side;
        region_q3 <= region_q2;
        color_q3  <= color_q2;
        side_q3   <= side_q2;
    end

    // ------------------------------------------------------------------
    // Stage 4: plane comparisons and outcome
    // ------------------------------------------------------------------

    logic [2:0] outcome;
    logic [2:0] outcome_q4;
    logic [2:0] region_q4;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            outcome[i] = 23'(left_q3[i]) >= right_q3[i];
        end
    end

    always_ff @(posedge data_clk) begin
        outcome_q4 <= outcome;
        region_q4  <= region_q3;
        out_color  <= color_q3;
        out_side   <= side_q3;
    end

    assign tetra_select = {region_q4, outcome_q4};

endmodule
