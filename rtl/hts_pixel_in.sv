// ------------------------------------------------------------------
// hts_pixel_in.sv: pixel input skid, row B delay and slot order
// ------------------------------------------------------------------

module hts_pixel_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pix_valid,
    input  logic [35:0] pix_data,
    output logic        pix_ready,

    input  logic        run,
    input  logic        page_start,
    input  logic        advance,
    output logic        slot_ready,
    output logic        slot_last,
    output logic        accept,

    output logic        slot_valid,
    output logic        slot_row_b,
    output logic [35:0] slot_color,
    output logic        slot_first,
    output logic        slot_odd,
    output logic        slot_above_clear
);

    localparam int PIXELS = 3072;
    localparam int LAG    = 4;
    localparam int STEPS  = PIXELS + LAG;

    // ------------------------------------------------------------------
    // Input skid
    // ------------------------------------------------------------------

    logic        head_valid_q;
    logic        spare_valid_q;
    logic        ready_q;
    logic [35:0] head_q;
    logic [35:0] spare_q;
    logic        take;
    logic        pop;
    logic [1:0]  count_next;
    logic        head_load;
    logic        spare_load;
    logic        head_clk;
    logic        spare_clk;

    assign accept    = pix_valid & ready_q;
    assign pix_ready = ready_q;
    assign pop       = advance & take;

    always_comb begin
        count_next = 2'(head_valid_q) + 2'(spare_valid_q) + 2'(accept) - 2'(pop);
    end

    // Ready is registered, so it falls one cycle ahead of a full skid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q  <= 1'b0;
            spare_valid_q <= 1'b0;
            ready_q       <= 1'b0;
        end else begin
            head_valid_q  <= count_next != 2'd0;
            spare_valid_q <= count_next == 2'd2;
            ready_q       <= run & (count_next != 2'd2);
        end
    end

    assign head_load  = (accept & (!head_valid_q | pop)) | (pop & spare_valid_q);
    assign spare_load = accept & head_valid_q & !pop;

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
        head_q <= spare_valid_q ? spare_q : pix_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_q <= pix_data;
    end

    // ------------------------------------------------------------------
    // Slot sequencer
    // ------------------------------------------------------------------

    logic [11:0] step_q;
    logic        row_b_q;
    logic        idle_q;
    logic        above_clear_q;
    logic        load_a;
    logic        step_zero;
    logic        step_pixels;
    logic        step_last;
    logic        idle_start;
    logic        take_a;
    logic        take_b;
    logic        need;

    assign load_a      = row_b_q;
    assign step_zero   = step_q == 12'd0;
    assign step_pixels = step_q < 12'(PIXELS);
    assign step_last   = step_q == 12'(STEPS - 1);

    // A pair that has not started yet waits in empty steps, so the end
    // of the previous pair drains without further input.
    assign idle_start = step_zero & !head_valid_q;
    assign take_a     = step_pixels & !idle_start;
    assign take_b     = step_pixels & !idle_q;
    assign take       = load_a ? take_a : take_b;
    assign need       = load_a ? (step_pixels & !step_zero) : take_b;
    assign slot_ready = !need | head_valid_q;
    assign slot_last  = !load_a & !idle_q & step_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_b_q <= 1'b1;
            idle_q  <= 1'b0;
        end else if (advance) begin
            row_b_q <= !row_b_q;
            idle_q  <= load_a & idle_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q        <= 12'd0;
            above_clear_q <= 1'b1;
        end else if (page_start) begin
            step_q        <= 12'd0;
            above_clear_q <= 1'b1;
        end else if (advance && !load_a && !idle_q) begin
            if (step_last) begin
                step_q        <= 12'd0;
                above_clear_q <= 1'b0;
            end else begin
                step_q <= step_q + 12'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Row B delay
    // ------------------------------------------------------------------

    logic [35:0] delay_q [LAG];
    logic        delay_clk;

    hts_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (advance & !load_a & !idle_q),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_q[0] <= head_q;
        for (int i = 1; i < LAG; i++) begin
            delay_q[i] <= delay_q[i-1];
        end
    end

    // ------------------------------------------------------------------
    // Slot register
    // ------------------------------------------------------------------

    logic slot_clk;

    hts_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (advance) begin
            slot_valid <= load_a ? take_a : (!idle_q && step_q >= 12'(LAG));
        end
    end

    always_ff @(posedge slot_clk) begin
        slot_color       <= load_a ? head_q : delay_q[LAG-1];
        slot_first       <= load_a ? step_zero : (step_q == 12'(LAG));
        slot_odd         <= step_q[0];
        slot_above_clear <= above_clear_q;
    end

    assign slot_row_b = row_b_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

`ifndef SYNTHESIS

    // No pixel into a full skid
    assert property (@(posedge clk) disable iff (!rst_n)
        !(accept && spare_valid_q));

    // Pops only a held pixel
    assert property (@(posedge clk) disable iff (!rst_n)
        pop |-> head_valid_q);

`endif

endmodule
