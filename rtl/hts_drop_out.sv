// ------------------------------------------------------------------
// hts_drop_out.sv: row A code delay and drop-code output skid
// ------------------------------------------------------------------

module hts_drop_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,

    input  logic        code_row_b,
    input  logic        code_valid,
    input  logic [15:0] code,
    output logic        full,
    output logic        pair_open,

    output logic        drop_valid,
    output logic [15:0] drop_code,
    input  logic        drop_ready
);

    localparam int PAIR_CODES = 6144;
    localparam int LAG        = 4;

    // ------------------------------------------------------------------
    // Row A code delay
    // ------------------------------------------------------------------

    // The delay moves on every row A position, empty or not, so row A's
    // code x leaves in the step of row B's code x, just ahead of it.
    logic [LAG-1:0] delay_valid_q;
    logic [15:0]    delay_code_q [LAG];
    logic           delay_clk;
    logic           delay_shift;

    assign delay_shift = advance & !code_row_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid_q <= '0;
        end else if (delay_shift) begin
            delay_valid_q <= {delay_valid_q[LAG-2:0], code_valid};
        end
    end

    hts_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (delay_shift),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_code_q[0] <= code;
        for (int i = 1; i < LAG; i++) begin
            delay_code_q[i] <= delay_code_q[i-1];
        end
    end

    // ------------------------------------------------------------------
    // Output skid
    // ------------------------------------------------------------------

    logic        push;
    logic [15:0] push_code;
    logic        pop;
    logic        spare_valid_q;
    logic [15:0] spare_code_q;
    logic [1:0]  count_next;
    logic        head_load;
    logic        spare_load;
    logic        head_clk;
    logic        spare_clk;

    assign push      = advance & (code_row_b ? code_valid : delay_valid_q[LAG-1]);
    assign push_code = code_row_b ? code : delay_code_q[LAG-1];
    assign pop       = drop_valid & drop_ready;

    always_comb begin
        count_next = 2'(drop_valid) + 2'(spare_valid_q) + 2'(push) - 2'(pop);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid    <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            drop_valid    <= count_next != 2'd0;
            spare_valid_q <= count_next == 2'd2;
        end
    end

    assign full       = spare_valid_q;
    assign head_load  = (push & (!drop_valid | pop)) | (pop & spare_valid_q);
    assign spare_load = push & drop_valid & !pop;

    hts_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    hts_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        drop_code <= spare_valid_q ? spare_code_q : push_code;
    end

    always_ff @(posedge spare_clk) begin
        spare_code_q <= push_code;
    end

    // ------------------------------------------------------------------
    // Pair position
    // ------------------------------------------------------------------

    logic [12:0] index_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= 13'd0;
        end else if (pop) begin
            index_q <= (index_q == 13'(PAIR_CODES - 1)) ? 13'd0 : index_q + 13'd1;
        end
    end

    assign pair_open = index_q != 13'd0;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

`ifndef SYNTHESIS

    // No code into a full skid
    assert property (@(posedge clk) disable iff (!rst_n)
        !(push && spare_valid_q));

`endif

endmodule
