// ------------------------------------------------------------------
// tb_lane.sv: lane test against the reference model's cases
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lane;

    localparam int  LANES        = 4;
    localparam int  MAX_PIXELS   = 4 * 6144;
    localparam int  PAIR_PIXELS  = 6144;
    localparam real PERIOD_NS    = 7.8125;
    localparam int  DRAIN_CYCLES = 40;
    localparam int  STALL_CYCLES = 100;
    localparam int  WATCH_CYCLES = 1000;
    localparam int  DRAIN_PIXELS = 14;
    localparam int  STALL_BASE   = 20;
    localparam int  STALL_WORD_LEAST = 23;
    localparam int  STALL_WORD_MOST  = 26;
    localparam int  STALL_PIXELS  [3] = '{0, 5, 14};
    localparam int  STALL_LENGTHS [3] = '{1, 7, 300};

    localparam int  STRESS_SOURCE_FROM      = PAIR_PIXELS - 4;
    localparam int  STRESS_SOURCE_TO        = PAIR_PIXELS + 40;
    localparam int  STRESS_SINK_FROM        = PAIR_PIXELS - 40;
    localparam int  STRESS_SINK_TO          = PAIR_PIXELS + 40;
    localparam int  STRESS_RUN_FROM         = PAIR_PIXELS - 2;
    localparam int  STRESS_RUN_TO           = PAIR_PIXELS + 30;
    localparam int  STRESS_WRITES           = 8192;
    localparam int  STRESS_ITERATION_CYCLES = 40000;

    // ==================================================================
    // Clock, reset and options
    // ==================================================================

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic run = 1'b0;
    logic page_start = 1'b0;

    always #(PERIOD_NS / 2.0) clk = !clk;

    string case_dir;
    int    seed;
    int    gap_pct;
    int    checks;
    int    failures;
    string pass_name;
    string drain_variants;

    // ==================================================================
    // Tables from the case's register writes
    // ==================================================================

    logic [23:0] plane_a  [18];
    logic [21:0] plane_d  [18];
    logic [4:0]  map      [48];
    logic [15:0] tetra    [24];
    logic [29:0] matrix   [24][3];
    logic [23:0] vertex_c [16];
    logic [27:0] vertex_d [16];

    logic [43:0] writes [1 + 4096];

    task automatic load_tables();
        int count;
        logic running;
        logic [11:0] address;
        logic [31:0] data;
        $readmemh({case_dir, "/tables.hex"}, writes);
        count = int'(writes[0]);
        running = 1'b0;
        for (int i = 0; i < 18; i++) begin
            plane_a[i] = '0;
            plane_d[i] = '0;
        end
        for (int i = 0; i < 48; i++) begin
            map[i] = '0;
        end
        for (int t = 0; t < 24; t++) begin
            tetra[t] = '0;
            for (int k = 0; k < 3; k++) begin
                matrix[t][k] = '0;
            end
        end
        for (int v = 0; v < 16; v++) begin
            vertex_c[v] = '0;
            vertex_d[v] = '0;
        end
        for (int i = 1; i <= count; i++) begin
            address = writes[i][43:32];
            data    = writes[i][31:0];
            if (address == 12'h000) begin
                running = data[0];
            end else if (!running && address >= 12'h100 && address < 12'h124) begin
                if (address[0]) begin
                    plane_d[(address - 12'h100) / 2] = data[21:0];
                end else begin
                    plane_a[(address - 12'h100) / 2] = data[23:0];
                end
            end else if (!running && address >= 12'h200 && address < 12'h230) begin
                map[address - 12'h200] = (data[4:0] > 5'd23) ? 5'd23 : data[4:0];
            end else if (!running && address >= 12'h300 && address < 12'h318) begin
                tetra[address - 12'h300] = data[15:0];
            end else if (!running && address >= 12'h400 && address < 12'h460 && address[1:0] != 2'd3) begin
                matrix[(address - 12'h400) / 4][address[1:0]] = data[29:0];
            end else if (!running && address >= 12'h500 && address < 12'h520) begin
                if (address[0]) begin
                    vertex_d[(address - 12'h500) / 2] = data[27:0];
                end else begin
                    vertex_c[(address - 12'h500) / 2] = data[23:0];
                end
            end
        end
    endtask

    // ==================================================================
    // Lanes with their register-file read ports
    // ==================================================================

    logic         pix_valid  [LANES];
    logic [35:0]  pix_data   [LANES];
    logic         pix_ready  [LANES];
    logic         drop_valid [LANES];
    logic [15:0]  drop_code  [LANES];
    logic         drop_ready [LANES];
    logic         busy       [LANES];
    logic         plane_load  [LANES];
    logic         select_load [LANES];
    logic         tetra_load  [LANES];

    logic [35:0]  pixel_file [1 + MAX_PIXELS];
    logic [15:0]  code_file  [1 + MAX_PIXELS];
    logic [35:0]  pixels   [LANES][1 + MAX_PIXELS];
    logic [15:0]  expected [LANES][1 + MAX_PIXELS];
    int           total    [LANES];
    int           sent     [LANES];
    int           received [LANES];
    int           source_limit          [LANES];
    int           first_code_cycle      [LANES];
    int           last_code_cycle       [LANES];
    int           pair_last_pixel_cycle [LANES];
    int           pair_last_word_cycle  [LANES];
    int           pair_last_code_cycle  [LANES];
    int           cycle;

    // Stress pass state
    logic         stressing         = 1'b0;
    logic         reference_taken   = 1'b0;
    int           source_window_gap = 0;
    int           sink_window_gap   = 0;
    int           run_toggle_pct    = 0;
    int           write_count      [LANES];
    int           write_mismatches [LANES];
    int           reference_count  [LANES];
    logic [70:0]  reference_writes [LANES][STRESS_WRITES];
    int           drain_steps      [16];
    int           drain_steps_run_low;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic [2:0]   plane_region;
        logic [137:0] plane_coef;
        logic [5:0]   tetra_select;
        logic [4:0]   index_q;
        logic [89:0]  tetra_matrix;
        logic [143:0] tetra_color;
        logic [63:0]  tetra_code;

        hts_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (1'b0),
            .pix_valid    (pix_valid[lane]),
            .pix_data     (pix_data[lane]),
            .pix_ready    (pix_ready[lane]),
            .drop_valid   (drop_valid[lane]),
            .drop_code    (drop_code[lane]),
            .drop_ready   (drop_ready[lane]),
            .run          (run),
            .page_start   (page_start),
            .busy         (busy[lane]),
            .plane_load   (plane_load[lane]),
            .select_load  (select_load[lane]),
            .tetra_load   (tetra_load[lane]),
            .plane_region (plane_region),
            .plane_coef   (plane_coef),
            .tetra_select (tetra_select),
            .tetra_matrix (tetra_matrix),
            .tetra_color  (tetra_color),
            .tetra_code   (tetra_code)
        );

        // Line-buffer write of the pair's last word, which holds the errors
        // of row B pixels 3,070 and 3,071
        always @(posedge clk) begin
            if (u_lane.u_linebuf.write_go && u_lane.u_linebuf.write_word_q == 11'd1535
                && pair_last_word_cycle[lane] < 0) begin
                pair_last_word_cycle[lane] <= cycle;
            end
        end

        // The write is sampled at the rising edge inside its falling-edge
        // pulse, where write_word_q still holds the word being written.
        always @(posedge clk) begin
            logic [70:0] written;
            if (stressing && u_lane.u_linebuf.write_q) begin
                written = {u_lane.u_linebuf.write_word_q, u_lane.u_linebuf.data_q};
                if (!reference_taken) begin
                    if (write_count[lane] < STRESS_WRITES) begin
                        reference_writes[lane][write_count[lane]] = written;
                    end
                end else if (write_count[lane] >= reference_count[lane]
                             || written !== reference_writes[lane][write_count[lane]]) begin
                    write_mismatches[lane]++;
                    if (write_mismatches[lane] == 1 && write_count[lane] >= reference_count[lane]) begin
                        $display("%s: lane %0d, line-buffer write %0d is %h, beyond the reference", pass_name, lane,
                                 write_count[lane], written);
                    end else if (write_mismatches[lane] == 1) begin
                        $display("%s: lane %0d, line-buffer write %0d is %h, reference %h", pass_name, lane,
                                 write_count[lane], written, reference_writes[lane][write_count[lane]]);
                    end
                end
                write_count[lane]++;
            end
        end

        // Drain steps by bound and with RUN low
        logic run_low_in_step;

        always @(posedge clk) begin
            if (stressing && u_lane.drain) begin
                if (!u_lane.drain_half_q) begin
                    run_low_in_step <= !run;
                end else begin
                    drain_steps[u_lane.bound_q]++;
                    if (run_low_in_step || !run) begin
                        drain_steps_run_low++;
                    end
                end
            end
        end

        // The read port loads each stage when the lane loads that stage.
        always_ff @(posedge clk) begin
            if (plane_load[lane]) begin
                for (int i = 0; i < 3; i++) begin
                    plane_coef[46*i +: 46] <= {plane_d[3*plane_region + i], plane_a[3*plane_region + i]};
                end
            end
            if (select_load[lane]) begin
                index_q <= map[tetra_select];
            end
            if (tetra_load[lane]) begin
                tetra_matrix <= {matrix[index_q][2], matrix[index_q][1], matrix[index_q][0]};
                for (int k = 0; k < 4; k++) begin
                    tetra_color[36*k +: 36] <= {vertex_d[tetra[index_q][4*k +: 4]][11:0], vertex_c[tetra[index_q][4*k +: 4]]};
                    tetra_code[16*k +: 16]  <= vertex_d[tetra[index_q][4*k +: 4]][27:12];
                end
            end
        end
    end

    // ==================================================================
    // Source, sink and checks
    // ==================================================================

    logic streaming = 1'b0;
    logic source_hold = 1'b0;
    logic sink_hold = 1'b0;

    // A timed sink stall: drop_ready is 0 at the edges whose cycle numbers
    // run from stall_from to stall_to - 1.
    int stall_from = -1;
    int stall_to   = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic run_before;

    always @(posedge clk) begin
        run_before <= run;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_port
        logic transfer;

        assign transfer = pix_valid[lane] && pix_ready[lane];

        always @(posedge clk) begin
            if (transfer) begin
                if (sent[lane] == PAIR_PIXELS - 1) begin
                    pair_last_pixel_cycle[lane] <= cycle;
                end
                sent[lane] <= sent[lane] + 1;
            end
            if (drop_valid[lane] && drop_ready[lane] && streaming) begin
                checks = checks + 1;
                if (received[lane] >= total[lane]) begin
                    failures = failures + 1;
                    $display("lane %0d: code %04h beyond the %0d expected", lane, drop_code[lane], total[lane]);
                end else if (drop_code[lane] !== expected[lane][1 + received[lane]]) begin
                    failures = failures + 1;
                    if (failures < 20) begin
                        $display("%s: lane %0d, code %0d is %04h, expected %04h", pass_name, lane, received[lane],
                                 drop_code[lane], expected[lane][1 + received[lane]]);
                    end
                end
                if (received[lane] == 0) begin
                    first_code_cycle[lane] <= cycle;
                end
                if (received[lane] == PAIR_PIXELS - 1) begin
                    pair_last_code_cycle[lane] <= cycle;
                end
                last_code_cycle[lane] <= cycle;
                received[lane] <= received[lane] + 1;
            end
        end

        // Gaps are drawn anew every cycle, and a pixel once offered is held
        // until it is taken.
        always @(posedge clk) begin
            int next;
            next = sent[lane] + int'(transfer);
            if (!streaming) begin
                pix_valid[lane] <= 1'b0;
            end else if (!(pix_valid[lane] && !pix_ready[lane])) begin
                pix_valid[lane] <= next < source_limit[lane] && !source_hold && $urandom_range(99) >= gap_pct
                                   && !(source_window_gap != 0 && next >= STRESS_SOURCE_FROM && next < STRESS_SOURCE_TO
                                        && $urandom_range(99) < source_window_gap);
                pix_data[lane]  <= pixels[lane][1 + next];
            end
            drop_ready[lane] <= !sink_hold && !(cycle + 1 >= stall_from && cycle + 1 < stall_to)
                                && $urandom_range(99) >= gap_pct
                                && !(sink_window_gap != 0 && received[lane] >= STRESS_SINK_FROM && received[lane] < STRESS_SINK_TO
                                     && $urandom_range(99) < sink_window_gap);
        end

        // Known control outputs
        always @(posedge clk) begin
            if (cycle > 2 && $isunknown({pix_ready[lane], drop_valid[lane], busy[lane], plane_load[lane], select_load[lane], tetra_load[lane]})) begin
                failures = failures + 1;
                $display("lane %0d: unknown control output", lane);
            end
        end

        // Ready comes from a flop, so it follows RUN one cycle late.
        always @(posedge clk) begin
            if (rst_n && !run && !run_before && pix_ready[lane]) begin
                failures = failures + 1;
                $display("lane %0d: ready while stopped", lane);
            end
        end
    end

    // ==================================================================
    // Passes
    // ==================================================================

    task automatic restart_stream();
        for (int lane = 0; lane < LANES; lane++) begin
            sent[lane]         = 0;
            received[lane]     = 0;
            source_limit[lane] = total[lane];
        end
    endtask

    task automatic give_page_start();
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            if (busy[lane]) begin
                failures = failures + 1;
                $display("lane %0d: busy at page start", lane);
            end
        end
        page_start = 1'b1;
        @(negedge clk);
        page_start = 1'b0;
        run = 1'b1;
    endtask

    task automatic wait_drained(input string name, input int expected_count);
        int timeout;
        timeout = 0;
        while (timeout < 400000) begin
            logic done;
            done = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                done &= received[lane] >= expected_count && !busy[lane];
            end
            if (done) begin
                break;
            end
            @(negedge clk);
            timeout++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            if (received[lane] != expected_count || busy[lane]) begin
                failures++;
                $display("%s: lane %0d gave %0d of %0d codes, busy %0b", name, lane, received[lane], expected_count, busy[lane]);
            end
        end
    endtask

    task automatic report_rate(input string name);
        for (int lane = 0; lane < LANES; lane++) begin
            $display("%s: lane %0d, %0d codes in %0d cycles", name, lane, received[lane],
                     last_code_cycle[lane] - first_code_cycle[lane] + 1);
        end
    endtask

    // ==================================================================
    // Drain of a pair whose successor has begun
    // ==================================================================

    task automatic wait_sent(input int count, output logic reached);
        int timeout;
        timeout = 0;
        reached = 1'b0;
        while (timeout < 4 * PAIR_PIXELS) begin
            reached = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                reached &= sent[lane] >= count;
            end
            if (reached) begin
                break;
            end
            @(negedge clk);
            timeout++;
        end
        if (!reached) begin
            checks++;
            failures++;
            $display("%s: lanes took fewer than %0d pixels in %0d cycles", pass_name, count, timeout);
        end
    endtask

    // Pair 0 is sent whole and pair 1 up to pixel k, then the source stops
    // (a), RUN falls too (b) or the sink stalls first (c). Pair 0 must still
    // leave within DRAIN_CYCLES of its last pixel or of the sink release.
    task automatic drain_run(input string variant, input int k);
        logic  reached;
        int    reference [LANES];
        int    counts    [LANES];
        logic  late      [LANES];
        logic  any_late;
        int    start;
        int    elapsed;
        int    fewest;
        int    worst;
        int    failures_before;
        int    store_worst;
        string outcome;
        string origin;
        string latency;

        failures_before = failures;
        store_worst     = 0;
        pass_name = $sformatf("drain %s, k %0d", variant, k);
        if (variant != "a" && variant != "b" && variant != "c") begin
            checks++;
            failures++;
            $display("%s: no such variant", pass_name);
            return;
        end

        // Restart with page start
        run = 1'b0;
        repeat (20) @(negedge clk);
        restart_stream();
        for (int lane = 0; lane < LANES; lane++) begin
            source_limit[lane]          = PAIR_PIXELS + k;
            pair_last_pixel_cycle[lane] = -1;
            pair_last_code_cycle[lane]  = -1;
            pair_last_word_cycle[lane]  = -1;
        end
        give_page_start();

        // Pair 0 and k pixels of pair 1
        wait_sent(PAIR_PIXELS, reached);
        if (!reached) begin
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            reference[lane] = pair_last_pixel_cycle[lane];
        end
        if (variant == "b") begin
            wait_sent(PAIR_PIXELS + k, reached);
            if (!reached) begin
                return;
            end
            run = 1'b0;
        end
        if (variant == "c") begin
            sink_hold = 1'b1;
            repeat (STALL_CYCLES) @(negedge clk);
            sink_hold = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                reference[lane] = cycle + 1;
            end
        end

        // Codes of pair 0 within the bound
        start = reference[0];
        for (int lane = 1; lane < LANES; lane++) begin
            start = reference[lane] > start ? reference[lane] : start;
        end
        while (cycle - 1 < start + DRAIN_CYCLES) begin
            @(negedge clk);
        end
        any_late = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            counts[lane] = received[lane] < PAIR_PIXELS ? received[lane] : PAIR_PIXELS;
            late[lane]   = counts[lane] < PAIR_PIXELS || pair_last_code_cycle[lane] - reference[lane] > DRAIN_CYCLES;
            any_late    |= late[lane];
        end

        // Errors of pair 0 stored within the bound
        for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            if (pair_last_word_cycle[lane] < 0 || pair_last_word_cycle[lane] - reference[lane] > DRAIN_CYCLES) begin
                failures++;
                $display("%s: lane %0d wrote no last line-buffer word of pair 0 within %0d cycles",
                         pass_name, lane, DRAIN_CYCLES);
            end else if (pair_last_word_cycle[lane] - reference[lane] > store_worst) begin
                store_worst = pair_last_word_cycle[lane] - reference[lane];
            end
        end

        // Codes still inside later
        if (any_late) begin
            repeat (WATCH_CYCLES) @(negedge clk);
        end
        elapsed = cycle - 1 - start;
        fewest  = PAIR_PIXELS;
        worst   = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            fewest = counts[lane] < fewest ? counts[lane] : fewest;
            if (received[lane] < PAIR_PIXELS) begin
                worst = -1;
            end else if (worst >= 0 && pair_last_code_cycle[lane] - reference[lane] > worst) begin
                worst = pair_last_code_cycle[lane] - reference[lane];
            end
            if (late[lane]) begin
                failures++;
                $display("%s: lane %0d gave %0d of %0d codes of pair 0 within %0d cycles, %0d within %0d, with %0d pixels of pair 1 taken",
                         pass_name, lane, counts[lane], PAIR_PIXELS, DRAIN_CYCLES,
                         received[lane] < PAIR_PIXELS ? received[lane] : PAIR_PIXELS,
                         cycle - 1 - reference[lane], sent[lane] - PAIR_PIXELS);
            end
        end

        // Rest of pair 1
        run = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            source_limit[lane] = total[lane];
        end
        wait_drained(pass_name, total[0]);

        outcome = "passed";
        if (failures != failures_before) begin
            outcome = "failed";
        end
        origin = "last pixel";
        if (variant == "c") begin
            origin = "sink release";
        end
        latency = $sformatf("%0d cycles", worst);
        if (worst < 0) begin
            latency = $sformatf("over %0d cycles", elapsed);
        end
        $display("%s: %s, pair 0 gave %0d of %0d codes within %0d cycles of the %s, worst latency %s, last word stored after %0d cycles",
                 pass_name, outcome, fewest, PAIR_PIXELS, DRAIN_CYCLES, origin, latency, store_worst);
    endtask

    // ==================================================================
    // Sink stall round the end of a pair
    // ==================================================================

    // Pair 0 is sent whole and pair 1 up to pixel k, then the source stops.
    // With P the edge that takes pair 0's last pixel, drop_ready is 0 at the
    // edges P + offset to P + offset + length - 1 and 1 at all others. A
    // pass with length 0 gives P's distance from the page start, which
    // places the stall of the later passes. A stall that begins before P - 1
    // holds the source and moves P, so each pass measures P again and
    // reports where its stall began against it. Every edge with drop_ready
    // at 0 from P - 1 until pair 0's last code leaves must delay that code
    // by one cycle: it leaves STALL_BASE + m cycles after P, m being the
    // number of those edges. The last word must be written from
    // STALL_WORD_LEAST cycles after P to STALL_WORD_MOST + m cycles after it;
    // the pass widens word_least and word_most by what it measured.
    task automatic stall_run(input int offset, input int length, input int k, inout int distance,
                             inout int word_least, inout int word_most);
        int    page_cycle;
        int    failures_before;
        int    last_pixel;
        int    held;
        int    first;
        int    after;
        int    word;
        int    began;
        string outcome;
        string words;

        failures_before = failures;
        pass_name = $sformatf("stall %0d+%0d, k %0d", offset, length, k);

        // Restart with page start
        run = 1'b0;
        repeat (20) @(negedge clk);
        restart_stream();
        for (int lane = 0; lane < LANES; lane++) begin
            source_limit[lane]          = PAIR_PIXELS + k;
            pair_last_pixel_cycle[lane] = -1;
            pair_last_code_cycle[lane]  = -1;
            pair_last_word_cycle[lane]  = -1;
        end
        give_page_start();
        page_cycle = cycle;
        if (length > 0) begin
            if (distance < 0) begin
                checks++;
                failures++;
                $display("%s: no pass with length 0 before it", pass_name);
                return;
            end
            stall_from = page_cycle + distance + offset;
            stall_to   = stall_from + length;
        end

        // Pair 0 out, with its last word
        while (cycle < page_cycle + 4 * PAIR_PIXELS) begin
            logic done;
            done = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                done &= pair_last_code_cycle[lane] >= 0 && pair_last_word_cycle[lane] >= 0;
            end
            if (done) begin
                break;
            end
            @(negedge clk);
        end
        stall_from = -1;
        stall_to   = -1;

        words = "";
        began = page_cycle + distance + offset - pair_last_pixel_cycle[0];
        for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            last_pixel = pair_last_pixel_cycle[lane];
            if (last_pixel < 0 || pair_last_code_cycle[lane] < 0 || pair_last_word_cycle[lane] < 0) begin
                failures++;
                $display("%s: lane %0d did not finish pair 0 (last pixel %0d, code %0d, word %0d)", pass_name, lane,
                         last_pixel, pair_last_code_cycle[lane], pair_last_word_cycle[lane]);
                continue;
            end
            if (length == 0) begin
                if (lane == 0) begin
                    distance = last_pixel - page_cycle;
                end else if (last_pixel - page_cycle != distance) begin
                    failures++;
                    $display("%s: lane %0d took its last pixel %0d cycles after the page start, lane 0 after %0d",
                             pass_name, lane, last_pixel - page_cycle, distance);
                end
            end
            // Edges with drop_ready at 0 between P - 1 and the last code
            held = 0;
            if (length > 0) begin
                first = page_cycle + distance + offset;
                first = first > last_pixel - 1 ? first : last_pixel - 1;
                after = page_cycle + distance + offset + length;
                after = after < pair_last_code_cycle[lane] ? after : pair_last_code_cycle[lane];
                held  = after > first ? after - first : 0;
            end
            if (pair_last_code_cycle[lane] - last_pixel != STALL_BASE + held) begin
                failures++;
                $display("%s: lane %0d gave pair 0's last code %0d cycles after its last pixel, expected %0d + %0d",
                         pass_name, lane, pair_last_code_cycle[lane] - last_pixel, STALL_BASE, held);
            end
            word = pair_last_word_cycle[lane] - last_pixel;
            checks++;
            if (word < STALL_WORD_LEAST || word - held > STALL_WORD_MOST) begin
                failures++;
                $display("%s: lane %0d wrote pair 0's last word %0d cycles after its last pixel, expected %0d to %0d + %0d",
                         pass_name, lane, word, STALL_WORD_LEAST, STALL_WORD_MOST, held);
            end
            word_least = word < word_least ? word : word_least;
            word_most  = word - held > word_most ? word - held : word_most;
            words = {words, $sformatf(" %0d-%0d", word, held)};
        end

        // Rest of pair 1
        for (int lane = 0; lane < LANES; lane++) begin
            source_limit[lane] = total[lane];
        end
        wait_drained(pass_name, total[0]);

        outcome = failures == failures_before ? "passed" : "failed";
        if (length == 0) begin
            $display("%s: %s, last pixel %0d cycles after the page start, last word of pair 0 stored%s cycles after it",
                     pass_name, outcome, pair_last_pixel_cycle[0] - page_cycle, words);
        end else begin
            $display("%s: %s, stall from P%s%0d (lane 0), last pixel %0d cycles after the page start, last word of pair 0 stored%s cycles after it, less m",
                     pass_name, outcome, began < 0 ? "-" : "+", began < 0 ? -began : began, pair_last_pixel_cycle[0] - page_cycle, words);
        end
    endtask

    // ==================================================================
    // Stress around the boundary of pairs 0 and 1
    // ==================================================================

    // Iteration 0 runs without gaps, and its line-buffer writes are the
    // reference for every later iteration, whose gaps must not change them.
    task automatic stress_run(input int iteration);
        int   failures_before;
        int   timeout;
        logic near;
        logic past;

        failures_before = failures;
        pass_name = $sformatf("stress %0d", iteration);

        // Restart with page start
        run = 1'b0;
        repeat (20) @(negedge clk);
        restart_stream();
        for (int lane = 0; lane < LANES; lane++) begin
            source_limit[lane]     = 2 * PAIR_PIXELS;
            write_count[lane]      = 0;
            write_mismatches[lane] = 0;
        end
        source_window_gap = 0;
        sink_window_gap   = 0;
        run_toggle_pct    = 0;
        if (iteration > 0) begin
            source_window_gap = $urandom_range(90);
            sink_window_gap   = $urandom_range(2) == 0 ? 0 : $urandom_range(70);
            run_toggle_pct    = $urandom_range(3) == 0 ? 30 : 0;
        end
        stressing = 1'b1;
        give_page_start();

        // RUN toggles while any lane is near the boundary
        timeout = 0;
        past    = 1'b0;
        while (!past && timeout < 4 * PAIR_PIXELS) begin
            @(negedge clk);
            timeout++;
            near = 1'b0;
            past = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                near |= sent[lane] >= STRESS_RUN_FROM && sent[lane] < STRESS_RUN_TO;
                past &= sent[lane] >= STRESS_RUN_TO;
            end
            if (near && run_toggle_pct != 0 && $urandom_range(99) < run_toggle_pct) begin
                run = !run;
            end else if (!run && $urandom_range(3) == 0) begin
                run = 1'b1;
            end
        end
        run = 1'b1;
        if (!past) begin
            checks++;
            failures++;
            $display("%s: lanes took fewer than %0d pixels in %0d cycles", pass_name, STRESS_RUN_TO, timeout);
        end

        // Both pairs out, then the last writes
        wait_drained(pass_name, 2 * PAIR_PIXELS);
        repeat (60) @(negedge clk);
        stressing = 1'b0;

        // Line-buffer writes against iteration 0
        for (int lane = 0; lane < LANES; lane++) begin
            checks++;
            if (iteration == 0) begin
                reference_count[lane] = write_count[lane];
                if (write_count[lane] == 0 || write_count[lane] > STRESS_WRITES) begin
                    failures++;
                    $display("%s: lane %0d gave %0d line-buffer writes as the reference", pass_name, lane, write_count[lane]);
                end
            end else if (write_count[lane] != reference_count[lane] || write_mismatches[lane] != 0) begin
                failures++;
                $display("%s: lane %0d made %0d line-buffer writes against %0d, %0d differ", pass_name, lane,
                         write_count[lane], reference_count[lane], write_mismatches[lane]);
            end
        end
        if (iteration == 0) begin
            reference_taken = 1'b1;
            $display("stress: reference of %0d, %0d, %0d and %0d line-buffer writes", reference_count[0],
                     reference_count[1], reference_count[2], reference_count[3]);
        end
        if (failures != failures_before) begin
            $display("%s: failed, source gap %0d%%, sink gap %0d%%, RUN toggle %0d%%", pass_name,
                     source_window_gap, sink_window_gap, run_toggle_pct);
        end
    endtask

    initial begin
        int    rest_cycles;
        int    stress_count;
        string steps;
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gaps=%d", gap_pct)) begin
            gap_pct = 0;
        end
        void'($urandom(seed));
        checks   = 0;
        failures = 0;
        cycle    = 0;

        load_tables();
        for (int lane = 0; lane < LANES; lane++) begin
            $readmemh($sformatf("%s/pix_%0d.hex", case_dir, lane), pixel_file);
            $readmemh($sformatf("%s/drop_%0d.hex", case_dir, lane), code_file);
            pixels[lane]   = pixel_file;
            expected[lane] = code_file;
            total[lane] = int'(pixels[lane][0]);
            if (total[lane] == 0 || total[lane] != int'(expected[lane][0]) || total[lane] % PAIR_PIXELS != 0) begin
                $display("lane: case %s lane %0d has no whole pairs", case_dir, lane);
                $finish;
            end
        end
        restart_stream();

        // Reset
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (40) @(negedge clk);

        // Stress pass, with gaps only near the boundary
        if ($value$plusargs("stress=%d", stress_count)) begin
            gap_pct = 0;
            drain_steps         = '{default: 0};
            drain_steps_run_low = 0;
            if (stress_count < 1) begin
                checks++;
                failures++;
                $display("lane: no stress iterations given");
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (total[lane] < 2 * PAIR_PIXELS) begin
                    checks++;
                    failures++;
                    $display("lane: case %s lane %0d has fewer than two pairs", case_dir, lane);
                end
            end
            streaming = 1'b1;
            if (failures == 0) begin
                for (int i = 0; i < stress_count; i++) begin
                    stress_run(i);
                end
            end
            steps = "";
            for (int bound = 1; bound <= 10; bound++) begin
                steps = {steps, $sformatf(" %0d", drain_steps[bound])};
            end
            $display("stress: drain steps by bound 1 to 10:%s", steps);
            $display("stress: drain steps with RUN low: %0d", drain_steps_run_low);
            $display("lane: case %s, stress %0d, seed %0d", case_dir, stress_count, seed);
        end else if ($value$plusargs("drain=%s", drain_variants)) begin
            // Drain passes, without gaps
            gap_pct = 0;
            if (drain_variants.len() == 0) begin
                checks++;
                failures++;
                $display("lane: no drain variant given");
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (total[lane] < 2 * PAIR_PIXELS) begin
                    checks++;
                    failures++;
                    $display("lane: case %s lane %0d has fewer than two pairs", case_dir, lane);
                end
            end
            streaming = 1'b1;
            if (failures == 0) begin
                for (int i = 0; i < drain_variants.len(); i++) begin
                    for (int k = 0; k <= DRAIN_PIXELS; k++) begin
                        drain_run(drain_variants.substr(i, i), k);
                    end
                end
            end
            $display("lane: case %s, drain %s", case_dir, drain_variants);
        end else if ($test$plusargs("stall")) begin
            // Sink stalls of STALL_LENGTHS, first edge from P - 3 to P + 21,
            // with STALL_PIXELS of pair 1 taken, without gaps. The first
            // pass follows reset, and only the second, after a whole pass
            // like every later one, places the stalls.
            int distance;
            int word_least;
            int word_most;
            gap_pct    = 0;
            distance   = -1;
            word_least = 1000;
            word_most  = -1000;
            for (int lane = 0; lane < LANES; lane++) begin
                if (total[lane] < 2 * PAIR_PIXELS) begin
                    checks++;
                    failures++;
                    $display("lane: case %s lane %0d has fewer than two pairs", case_dir, lane);
                end
            end
            streaming = 1'b1;
            if (failures == 0) begin
                stall_run(0, 0, 0, distance, word_least, word_most);
                stall_run(0, 0, 0, distance, word_least, word_most);
                foreach (STALL_PIXELS[i]) begin
                    foreach (STALL_LENGTHS[j]) begin
                        for (int offset = -3; offset <= 21; offset++) begin
                            stall_run(offset, STALL_LENGTHS[j], STALL_PIXELS[i], distance, word_least, word_most);
                        end
                    end
                end
            end
            $display("stall: last word of pair 0 stored at least %0d cycles after its last pixel, and at most %0d + m",
                     word_least, word_most);
            $display("lane: case %s, stall", case_dir);
        end else begin
            // Pass 1, from reset
            pass_name = "reset start";
            give_page_start();
            streaming = 1'b1;
            wait_drained("reset start", total[0]);
            report_rate("reset start");

            // Pass 2, after a page start over a written line buffer
            pass_name = "page start";
            run = 1'b0;
            repeat (20) @(negedge clk);
            restart_stream();
            give_page_start();

            // Long source and sink pauses
            repeat (4000 + $urandom_range(2000)) @(negedge clk);
            source_hold = 1'b1;
            repeat (5000) @(negedge clk);
            source_hold = 1'b0;
            repeat (3000 + $urandom_range(2000)) @(negedge clk);
            sink_hold = 1'b1;
            repeat (5000) @(negedge clk);
            sink_hold = 1'b0;
            wait_drained("page start", total[0]);

            // Pass 3, a core reset in mid-row and a restart
            pass_name = "core reset";
            run = 1'b0;
            repeat (20) @(negedge clk);
            restart_stream();
            give_page_start();
            rest_cycles = 3000 + $urandom_range(3000);
            repeat (rest_cycles) @(negedge clk);
            streaming = 1'b0;
            rst_n = 1'b0;
            run = 1'b0;
            repeat (3) @(negedge clk);
            for (int lane = 0; lane < LANES; lane++) begin
                if (pix_ready[lane] || drop_valid[lane]) begin
                    failures++;
                    $display("lane %0d: port active in reset", lane);
                end
            end
            rst_n = 1'b1;
            repeat (10) @(negedge clk);
            restart_stream();
            run = 1'b1;
            streaming = 1'b1;
            wait_drained("core reset", total[0]);

            $display("lane: case %s, gaps %0d%%, seed %0d", case_dir, gap_pct, seed);
        end
        $display("lane: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    // Watchdog
    initial begin
        int  iterations;
        real watchdog_cycles;
        watchdog_cycles = 2000000.0;
        if ($value$plusargs("stress=%d", iterations)) begin
            watchdog_cycles += real'(iterations) * STRESS_ITERATION_CYCLES;
        end
        if ($test$plusargs("stall")) begin
            watchdog_cycles += 25.0 * 9.0 * STRESS_ITERATION_CYCLES;
        end
        #(PERIOD_NS * watchdog_cycles);
        $display("lane: watchdog");
        $display("lane: 0 passed, 1 failed");
        $finish;
    end

endmodule
