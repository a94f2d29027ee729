// ------------------------------------------------------------------
// hts_linebuf.sv: line-buffer errors, packing and SRAM access
// ------------------------------------------------------------------

module hts_linebuf (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               advance,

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
    localparam int WRITE_DEPTH = 2;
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
    logic signed [11:0] quotient_q [3];
    logic               quotient_first_q;
    logic               quotient_new_q;

    assign sum_take = advance & share_slot;

    // Shares of an empty position count as zero, which also drops the
    // shares that fall outside the row at both of its ends.
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            take_s3[j]      = share_valid ? share_s3[j][12:0] : 13'sd0;
            take_s5[j]      = share_valid ? share_s5[j][12:0] : 13'sd0;
            take_s1[j]      = share_valid ? share_s1[j][10:0] : 11'sd0;
            pending_next[j] = 14'(take_s5[j]) + 14'(last_s1_q[j]);
            total[j]        = pending_q[j] + 14'(take_s3[j]) + 14'($signed({1'b0, carry_q[j]}));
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
            quotient_q[j] <= 12'(total[j] >>> 2);
        end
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
    // Saturation and packing
    // ==================================================================

    logic [29:0] stored;
    logic [11:0] pixel_q;
    logic [11:0] pixel_index;
    logic [29:0] even_q;
    logic        even_clk;
    logic        word_push;

    // Error saturation
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            if (quotient_q[j] > 12'(ERROR_LIMIT)) begin
                stored[10*j +: 10] = 10'(ERROR_LIMIT);
            end else if (quotient_q[j] < 12'(-ERROR_LIMIT)) begin
                stored[10*j +: 10] = 10'(-ERROR_LIMIT);
            end else begin
                stored[10*j +: 10] = quotient_q[j][9:0];
            end
        end
    end

    // Pixel position in the row
    assign pixel_index = quotient_first_q ? 12'd0 : pixel_q;
    assign word_push   = quotient_new_q & pixel_index[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_q <= 12'd0;
        end else if (quotient_new_q) begin
            pixel_q <= pixel_index + 12'd1;
        end
    end

    hts_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (quotient_new_q & !pixel_index[0]),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_q <= stored;
    end

    // ==================================================================
    // Write queue
    // ==================================================================

    logic [59:0] write_entry_data [WRITE_DEPTH];
    logic [10:0] write_entry_word [WRITE_DEPTH];
    logic        write_head_q;
    logic        write_tail_q;
    logic [1:0]  write_count_q;
    logic        write_go;
    logic [59:0] write_data;
    logic [10:0] write_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_head_q  <= 1'b0;
            write_tail_q  <= 1'b0;
            write_count_q <= 2'd0;
        end else begin
            if (word_push) begin
                write_tail_q <= !write_tail_q;
            end
            if (write_go) begin
                write_head_q <= !write_head_q;
            end
            write_count_q <= write_count_q + 2'(word_push) - 2'(write_go);
        end
    end

    for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : gen_write_entry
        logic        entry_clk;
        logic [59:0] data_q;
        logic [10:0] word_q;

        hts_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_push && write_tail_q == 1'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= {stored, even_q};
            word_q <= pixel_index[11:1];
        end

        assign write_entry_data[entry] = data_q;
        assign write_entry_word[entry] = word_q;
    end

    assign write_data = write_entry_data[write_head_q];
    assign write_word = write_entry_word[write_head_q];

    // ==================================================================
    // Access schedule
    // ==================================================================

    // Each group of four cycles holds a read turn, an idle cycle, a write
    // turn and an idle cycle, whether or not the lane advances.
    logic [1:0]  phase_q;
    logic        read_turn;
    logic        write_turn;
    logic        read_go;
    logic [10:0] read_word_q;
    logic [1:0]  credit_q;
    logic        read_pop;

    assign read_turn  = phase_q == 2'd0;
    assign write_turn = phase_q == 2'd2;
    assign read_go    = read_turn & (credit_q != 2'(READ_DEPTH));
    assign write_go   = write_turn & (write_count_q != 2'd0);
    assign read_pop   = advance & read_slot & read_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q     <= 2'd0;
            read_word_q <= 11'd0;
            credit_q    <= 2'd0;
        end else begin
            phase_q  <= phase_q + 2'd1;
            credit_q <= credit_q + 2'(read_go) - 2'(read_pop);
            if (read_go) begin
                read_word_q <= (read_word_q == 11'(LINE_WORDS - 1)) ? 11'd0 : read_word_q + 11'd1;
            end
        end
    end

    // ==================================================================
    // Banks
    // ==================================================================

    logic [1:0]       read_issue_q;
    logic [1:0]       read_bank_q [2];
    logic [59:0]      capture_words [BANKS];
    logic [BANKS-1:0] bank_enable;
    logic [BANKS-1:0] bank_read;
    logic [BANKS-1:0] bank_capture;
    logic [8:0]       access_address;

    assign access_address = read_turn ? read_word_q[8:0] : write_word[8:0];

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
        logic        enable_q;
        logic        write_q;
        logic        read_q;
        logic [8:0]  address_q;
        logic [59:0] data_q;
        logic [63:0] read_data;
        logic        capture_load;
        logic        capture_clk;
        logic [59:0] word_q;

        // Pins are driven from falling-edge registers, which gives the
        // macro half a period of setup and of hold.
        always_ff @(negedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable_q <= 1'b0;
                write_q  <= 1'b0;
                read_q   <= 1'b0;
            end else begin
                enable_q <= (read_go && read_word_q[10:9] == 2'(bank)) || (write_go && write_word[10:9] == 2'(bank));
                write_q  <= write_go && write_word[10:9] == 2'(bank);
                read_q   <= read_go && read_word_q[10:9] == 2'(bank);
            end
        end

        always_ff @(negedge clk) begin
            address_q <= access_address;
            data_q    <= write_data;
        end

        hts_sram u_sram (
            .clk        (clk),
            .enable     (enable_q),
            .write      (write_q),
            .read       (read_q),
            .address    (address_q),
            .write_data ({4'd0, data_q}),
            .read_data  (read_data)
        );

        // The macro's output settles after more than one period, so it is
        // taken on the second rising edge after the read.
        assign capture_load = read_issue_q[1] && read_bank_q[1] == 2'(bank);

        hts_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_load),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            word_q <= read_data[59:0];
        end

        assign capture_words[bank] = word_q;

        assign bank_enable[bank]  = enable_q;
        assign bank_read[bank]    = read_q;
        assign bank_capture[bank] = capture_load;
    end

    // ==================================================================
    // Read queue
    // ==================================================================

    logic        fill_q;
    logic [1:0]  fill_bank_q;
    logic [59:0] read_entry_data [READ_DEPTH];
    logic [1:0]  read_head_q;
    logic [1:0]  read_tail_q;
    logic [1:0]  read_count_q;
    logic [59:0] fill_word;
    logic [59:0] head_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_q <= 1'b0;
        end else begin
            fill_q <= read_issue_q[1];
        end
    end

    always_ff @(posedge clk) begin
        fill_bank_q <= read_bank_q[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_head_q  <= 2'd0;
            read_tail_q  <= 2'd0;
            read_count_q <= 2'd0;
        end else begin
            if (fill_q) begin
                read_tail_q <= (read_tail_q == 2'(READ_DEPTH - 1)) ? 2'd0 : read_tail_q + 2'd1;
            end
            if (read_pop) begin
                read_head_q <= (read_head_q == 2'(READ_DEPTH - 1)) ? 2'd0 : read_head_q + 2'd1;
            end
            read_count_q <= read_count_q + 2'(fill_q) - 2'(read_pop);
        end
    end

    always_comb begin
        case (fill_bank_q)
            2'd0:    fill_word = capture_words[0];
            2'd1:    fill_word = capture_words[1];
            default: fill_word = capture_words[2];
        endcase
    end

    for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : gen_read_entry
        logic        entry_clk;
        logic [59:0] data_q;

        hts_clock_gate u_gate (
            .clk         (clk),
            .enable      (fill_q && read_tail_q == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= fill_word;
        end

        assign read_entry_data[entry] = data_q;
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
        bank_capture == $past(bank_enable & bank_read, 2));

    assert property (@(posedge clk) disable iff (!rst_n)
        (bank_capture & $past(bank_enable, 1)) == '0);

    logic [10:0] read_lead;

    assign read_lead = (read_word_q >= write_word) ? read_word_q - write_word : read_word_q + 11'(LINE_WORDS) - write_word;

    // A word is written only after its read for the current pair, and
    // long before its read for the next one.
    assert property (@(posedge clk) disable iff (!rst_n)
        write_go |-> read_lead != 11'd0 && read_lead <= 11'(RACE_WINDOW));

    // No queue overflow
    assert property (@(posedge clk) disable iff (!rst_n)
        !(word_push && write_count_q == 2'(WRITE_DEPTH) && !write_go));

    assert property (@(posedge clk) disable iff (!rst_n)
        !(fill_q && read_count_q == 2'(READ_DEPTH) && !read_pop));

    // Pops only a held word
    assert property (@(posedge clk) disable iff (!rst_n)
        read_pop |-> read_ready);

`endif

endmodule
