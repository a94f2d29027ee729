// ------------------------------------------------------------------
// hts_linebuf.sv: line-buffer errors, packing and SRAM access
// ------------------------------------------------------------------

module hts_linebuf (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               advance,
    input  logic               store_advance,
    input  logic               store_flush,

    input  logic               read_slot,
    input  logic               read_odd,
    output logic               read_ready,
    output logic [29:0]        read_errors,

    input  logic               share_slot,
    input  logic               share_valid,
    input  logic signed [14:0] share_s3 [3],
    input  logic signed [14:0] share_s5 [3],
    input  logic signed [14:0] share_s1 [3]
);

    localparam int ERROR_LIMIT = 511;
    localparam int LINE_WORDS  = 1536;
    localparam int BANKS       = 3;
    localparam int READ_DEPTH  = 3;
    localparam int RACE_WINDOW = 64;

    // ==================================================================
    // Row B error sums
    // ==================================================================

    // A residual of -12,287 to 8,191 bounds s3 and s5 to 13 bits and s1
    // to 11 bits, so the sums are formed at those widths.
    logic               sum_clk;
    logic               sum_take;
    logic signed [12:0] take_s3 [3];
    logic signed [12:0] take_s5 [3];
    logic signed [10:0] take_s1 [3];
    logic signed [13:0] pending_q [3];
    logic signed [10:0] last_s1_q [3];
    logic [1:0]         carry_q [3];
    logic signed [13:0] pending_next [3];
    logic signed [13:0] total [3];
    logic               done_valid_q;
    logic               done_before_q;
    logic signed [11:0] quotient [3];
    logic [29:0]        stored;
    logic [29:0]        stored_q;
    logic               quotient_first_q;
    logic               quotient_new_q;

    // A flush takes an empty position right after a row's last pixel, so
    // that pixel's error is stored without waiting for the next pair. The
    // lane clears share_valid for it.
    assign sum_take = (store_advance & share_slot) | store_flush;

    // Shares of an empty position count as zero, which also drops the
    // shares that fall outside the row at both of its ends.
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            take_s3[j]      = share_valid ? share_s3[j][12:0] : 13'sd0;
            take_s5[j]      = share_valid ? share_s5[j][12:0] : 13'sd0;
            take_s1[j]      = share_valid ? share_s1[j][10:0] : 11'sd0;
            pending_next[j] = 14'(take_s5[j]) + 14'(last_s1_q[j]);
            total[j]        = pending_q[j] + 14'(take_s3[j]) + 14'($signed({1'b0, carry_q[j]}));
            quotient[j]     = 12'(total[j] >>> 2);
        end
    end

    // Error saturation
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            if (quotient[j] > 12'(ERROR_LIMIT)) begin
                stored[10*j +: 10] = 10'(ERROR_LIMIT);
            end else if (quotient[j] < 12'(-ERROR_LIMIT)) begin
                stored[10*j +: 10] = 10'(-ERROR_LIMIT);
            end else begin
                stored[10*j +: 10] = quotient[j][9:0];
            end
        end
    end

    hts_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_take),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // Each arrival completes the sum of the position before it.
    always_ff @(posedge sum_clk) begin
        for (int j = 0; j < 3; j++) begin
            pending_q[j]  <= pending_next[j];
            last_s1_q[j]  <= take_s1[j];
            carry_q[j]    <= done_valid_q ? total[j][1:0] : 2'd0;
        end
        stored_q <= stored;
        quotient_first_q <= done_valid_q & !done_before_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid_q   <= 1'b0;
            done_before_q  <= 1'b0;
            quotient_new_q <= 1'b0;
        end else begin
            if (sum_take) begin
                done_valid_q  <= share_valid;
                done_before_q <= done_valid_q;
            end
            quotient_new_q <= sum_take & done_valid_q;
        end
    end

    // ==================================================================
    // Packing
    // ==================================================================

    logic        odd_q;
    logic        pixel_odd;
    logic [29:0] even_q;
    logic        even_clk;
    logic        word_push;

    // Pixel parity in the row
    assign pixel_odd = !quotient_first_q & odd_q;
    assign word_push = quotient_new_q & pixel_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_q <= 1'b0;
        end else if (quotient_new_q) begin
            odd_q <= !pixel_odd;
        end
    end

    hts_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (quotient_new_q & !pixel_odd),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_q <= stored_q;
    end

    // ==================================================================
    // Access schedule
    // ==================================================================

    // Each group of four cycles holds a read turn, an idle cycle, a write
    // turn and an idle cycle, whether or not the lane advances. A word is
    // written in the first write turn from its push on, and pushes come at
    // least four cycles apart, so one pending word is enough.
    logic [1:0]  phase_q;
    logic        read_turn;
    logic        write_turn;
    logic        read_go;
    logic        write_go;
    logic        write_pending_q;
    logic [10:0] read_word_q;
    logic [10:0] write_word_q;
    logic [1:0]  credit_q;
    logic        read_pop;

    assign read_turn  = phase_q == 2'd0;
    assign write_turn = phase_q == 2'd2;
    assign read_go    = read_turn & (credit_q != 2'(READ_DEPTH));
    assign write_go   = write_turn & (write_pending_q | word_push);
    assign read_pop   = advance & read_slot & read_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q         <= 2'd0;
            read_word_q     <= 11'd0;
            credit_q        <= 2'd0;
            write_pending_q <= 1'b0;
            write_word_q    <= 11'd0;
        end else begin
            phase_q         <= phase_q + 2'd1;
            credit_q        <= credit_q + 2'(read_go) - 2'(read_pop);
            write_pending_q <= (write_pending_q | word_push) & !write_go;
            if (read_go) begin
                read_word_q <= (read_word_q == 11'(LINE_WORDS - 1)) ? 11'd0 : read_word_q + 11'd1;
            end
            if (quotient_new_q && quotient_first_q) begin
                write_word_q <= 11'd0;
            end else if (write_go) begin
                write_word_q <= (write_word_q == 11'(LINE_WORDS - 1)) ? 11'd0 : write_word_q + 11'd1;
            end
        end
    end

    // ==================================================================
    // Banks
    // ==================================================================

    // Address, data, write and read pins are shared by the three banks and
    // driven from falling-edge registers, which gives each macro half a
    // period of setup and of hold. Only the enable is per bank.
    logic [1:0]       read_issue_q;
    logic [1:0]       read_bank_q [2];
    logic [63:0]      read_words [BANKS];
    logic [BANKS-1:0] bank_enable;
    logic [BANKS-1:0] bank_capture;
    logic             write_q;
    logic             read_q;
    logic [8:0]       address_q;
    logic [59:0]      data_q;

    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            read_q  <= 1'b0;
        end else begin
            write_q <= write_go;
            read_q  <= read_go;
        end
    end

    always_ff @(negedge clk) begin
        address_q <= read_turn ? read_word_q[8:0] : write_word_q[8:0];
        if (word_push) begin
            data_q <= {stored_q, even_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue_q <= 2'd0;
        end else begin
            read_issue_q <= {read_issue_q[0], read_go};
        end
    end

    always_ff @(posedge clk) begin
        read_bank_q[0] <= read_word_q[10:9];
        read_bank_q[1] <= read_bank_q[0];
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        logic enable_q;

        always_ff @(negedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable_q <= 1'b0;
            end else begin
                enable_q <= (read_go && read_word_q[10:9] == 2'(bank)) || (write_go && write_word_q[10:9] == 2'(bank));
            end
        end

        hts_sram u_sram (
            .clk        (clk),
            .enable     (enable_q),
            .write      (write_q),
            .read       (read_q),
            .address    (address_q),
            .write_data ({4'd0, data_q}),
            .read_data  (read_words[bank])
        );

        assign bank_enable[bank]  = enable_q;
        assign bank_capture[bank] = read_issue_q[1] && read_bank_q[1] == 2'(bank);
    end

    // ==================================================================
    // Read queue
    // ==================================================================

    // The macro's output settles after more than one period, so it is
    // captured on the second rising edge after the read, straight into the
    // tail entry of the queue.
    logic        capture_load;
    logic [59:0] capture_word;
    logic [59:0] read_entry_data [READ_DEPTH];
    logic [1:0]  read_head_q;
    logic [1:0]  read_tail_q;
    logic [1:0]  read_count_q;
    logic [59:0] head_word;

    assign capture_load = read_issue_q[1];

    always_comb begin
        case (read_bank_q[1])
            2'd0:    capture_word = read_words[0][59:0];
            2'd1:    capture_word = read_words[1][59:0];
            default: capture_word = read_words[2][59:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_head_q  <= 2'd0;
            read_tail_q  <= 2'd0;
            read_count_q <= 2'd0;
        end else begin
            if (capture_load) begin
                read_tail_q <= (read_tail_q == 2'(READ_DEPTH - 1)) ? 2'd0 : read_tail_q + 2'd1;
            end
            if (read_pop) begin
                read_head_q <= (read_head_q == 2'(READ_DEPTH - 1)) ? 2'd0 : read_head_q + 2'd1;
            end
            read_count_q <= read_count_q + 2'(capture_load) - 2'(read_pop);
        end
    end

    for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : gen_capture
        logic        capture_clk;
        logic [59:0] word_q;

        hts_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_load && read_tail_q == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            word_q <= capture_word;
        end

        assign read_entry_data[entry] = word_q;
    end

    always_comb begin
        case (read_head_q)
            2'd0:    head_word = read_entry_data[0];
            2'd1:    head_word = read_entry_data[1];
            default: head_word = read_entry_data[2];
        endcase
    end

    assign read_ready  = read_count_q != 2'd0;
    assign read_errors = read_odd ? head_word[59:30] : head_word[29:0];

    // ==================================================================
    // Assertions
    // ==================================================================

`ifndef SYNTHESIS

    // A bank's capture register loads exactly two cycles after its read,
    // and the bank is idle in the cycle between.
    assert property (@(posedge clk) disable iff (!rst_n)
        bank_capture == $past(bank_enable & {BANKS{read_q}}, 2));

    assert property (@(posedge clk) disable iff (!rst_n)
        (bank_capture & $past(bank_enable, 1)) == '0);

    logic [10:0] read_lead;

    assign read_lead = (read_word_q >= write_word_q) ? read_word_q - write_word_q : read_word_q + 11'(LINE_WORDS) - write_word_q;

    // A word is written only after its read for the current pair, and
    // long before its read for the next one.
    assert property (@(posedge clk) disable iff (!rst_n)
        write_go |-> read_lead != 11'd0 && read_lead <= 11'(RACE_WINDOW));

    // No push over a pending word, no queue overflow
    assert property (@(posedge clk) disable iff (!rst_n)
        !(word_push && write_pending_q));

    assert property (@(posedge clk) disable iff (!rst_n)
        !(capture_load && read_count_q == 2'(READ_DEPTH) && !read_pop));

    // Pops only a held word
    assert property (@(posedge clk) disable iff (!rst_n)
        read_pop |-> read_ready);

`endif

endmodule
