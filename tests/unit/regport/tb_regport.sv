// ------------------------------------------------------------------
// tb_regport.sv: register port and register file across resets
// ------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_regport;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int NUM_LANES = 4;

    // reg_clk runs slightly slower than 50 MHz, so its phase against clk
    // drifts through a whole clk period every 230 transfers or so.
    parameter  realtime CLK_HALF = 3.90625ns;
    localparam realtime REG_HALF = 10.0173ns;

    localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;
    localparam logic [31:0] ID_VALUE   = 32'h4854_5300 + NUM_LANES;

    localparam int ACK_LIMIT      = 64;
    localparam int HANG_LIMIT     = 400;
    localparam int CORE_OFFSETS   = 44;
    localparam int PORT_OFFSETS   = 18;
    localparam int HELD_OFFSETS   = 10;
    localparam int FINE_FIRST     = 1;
    localparam int FINE_LAST      = 6;
    localparam int FINE_PHASES    = 10;
    localparam int PORT_CHECK_CYCLES = 20000;

    // Registers of the reset sweeps, with values that no other register holds
    localparam logic [11:0] ADDRESS_A = 12'h415;
    localparam logic [11:0] ADDRESS_B = 12'h50B;
    localparam logic [31:0] VALUE_A   = 32'h2AC3_5A0F;
    localparam logic [31:0] VALUE_B   = 32'h0D3C_96A5;

    typedef enum int {
        DONE_ACK,
        DONE_CUT,
        DONE_HANG
    } outcome_t;

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        reg_clk;
    logic        reg_rst_n;
    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        core_rst_n;
    logic        port_rst_n;
    logic        access_request;
    logic        access_write;
    logic [11:0] access_address;
    logic [29:0] access_write_data;
    logic [31:0] access_read_data;

    logic                        run;
    logic                        page_start;
    logic [NUM_LANES-1:0]        lane_busy;
    logic [NUM_LANES-1:0]        lane_advance;
    logic [NUM_LANES-1:0][2:0]   lane_plane_region;
    logic [NUM_LANES-1:0][137:0] lane_plane_coef;
    logic [NUM_LANES-1:0][5:0]   lane_tetra_select;
    logic [NUM_LANES-1:0][89:0]  lane_tetra_matrix;
    logic [NUM_LANES-1:0][143:0] lane_tetra_color;
    logic [NUM_LANES-1:0][63:0]  lane_tetra_code;

    // The controller's own reset also takes its request down
    logic request_drive;

    assign reg_req = request_drive & reg_rst_n;

    hts_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n)
    );

    hts_reset_sync u_reg_reset_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (port_rst_n)
    );

    hts_regport u_regport (
        .reg_clk           (reg_clk),
        .reg_rst_n         (port_rst_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    hts_regfile #(
        .NUM_LANES (NUM_LANES)
    ) u_regfile (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (1'b0),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .run               (run),
        .page_start        (page_start),
        .lane_busy         (lane_busy),
        .lane_plane_load   (lane_advance),
        .lane_select_load  (lane_advance),
        .lane_tetra_load   (lane_advance),
        .lane_plane_region (lane_plane_region),
        .lane_plane_coef   (lane_plane_coef),
        .lane_tetra_select (lane_tetra_select),
        .lane_tetra_matrix (lane_tetra_matrix),
        .lane_tetra_color  (lane_tetra_color),
        .lane_tetra_code   (lane_tetra_code)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_HALF);
            clk = ~clk;
        end
    end

    initial begin
        reg_clk = 1'b0;
        #(1.7ns);
        forever begin
            #(REG_HALF);
            reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------
    // Checks and counts
    // ------------------------------------------------------------------

    int errors;
    int checks;
    int transfers;
    int aborts;
    int cuts;
    int page_starts;
    int cut_writes_done;
    int last_cycles;

    // A port reset, however short, also resets the controller
    int port_resets;

    always @(negedge reg_rst_n) begin
        port_resets++;
    end

    task automatic fail(input string message);
        errors++;
        $display("%t tb_regport: FAIL %s", $realtime, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
        checks++;
        if (seen !== expected) begin
            fail($sformatf("%s: read %h, expected %h", what, seen, expected));
        end
    endtask

    // Acknowledge only for a request, and held while the request is up
    logic        ack_last;
    logic [31:0] rdata_last;
    int          resets_last;

    always @(posedge reg_clk) begin
        if (reg_ack && !ack_last && !reg_req) begin
            fail("reg_ack rose without a request");
        end
        if (!reg_ack && ack_last && reg_req && (port_resets == resets_last)) begin
            fail("reg_ack fell while the request was up");
        end
        if (reg_ack && ack_last && (reg_rdata !== rdata_last)) begin
            fail("reg_rdata changed while reg_ack was 1");
        end
        if (!reg_rst_n && reg_ack) begin
            fail("reg_ack was 1 in the port reset");
        end
        ack_last    <= reg_ack;
        rdata_last  <= reg_rdata;
        resets_last <= port_resets;
    end

    // Time of the latest acknowledge
    realtime ack_time;

    always @(posedge reg_ack) begin
        ack_time = $realtime;
    end

    // The port reset takes reg_ack down at once
    always @(negedge reg_rst_n) begin
        #(0.01ns);
        if (reg_ack) begin
            fail("reg_ack stayed 1 after the port reset fell");
        end
    end

    // Page start pulses
    logic page_start_last;

    always @(posedge clk) begin
        if (page_start) begin
            page_starts++;
            if (run || (lane_busy != '0)) begin
                fail("page_start given to a running or busy lane");
            end
            if (page_start_last) begin
                fail("page_start lasted over one cycle");
            end
        end
        page_start_last <= page_start;
    end

    // ------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------

    logic [31:0] model [4096];
    logic        model_run;

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        logic [3:0] group;
        logic [7:0] offset;
        group  = address[11:8];
        offset = address[7:0];
        case (group)
            4'h1: return (offset < 36) ? (offset[0] ? 32'h003F_FFFF : 32'h00FF_FFFF) : 32'h0;
            4'h2: return (offset < 48) ? 32'h0000_001F : 32'h0;
            4'h3: return (offset < 24) ? 32'h0000_FFFF : 32'h0;
            4'h4: return ((offset < 96) && (offset[1:0] != 2'd3)) ? 32'h3FFF_FFFF : 32'h0;
            4'h5: return (offset < 32) ? (offset[0] ? 32'h0FFF_FFFF : 32'h00FF_FFFF) : 32'h0;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] value;
        value = data & field_mask(address);
        if ((address[11:8] == 4'h2) && (value > 23)) begin
            value = 23;
        end
        return value;
    endfunction

    function automatic logic [31:0] expected_read(input logic [11:0] address);
        if (address == 12'h000) begin
            return {31'b0, model_run};
        end
        if (address == 12'h001) begin
            return 32'(lane_busy);
        end
        if (address == 12'h002) begin
            return ID_VALUE;
        end
        return model[address];
    endfunction

    task automatic model_reset();
        for (int a = 0; a < 4096; a++) begin
            model[a] = '0;
        end
        model_run = 1'b0;
    endtask

    task automatic model_write(input logic [11:0] address, input logic [31:0] data);
        if (address == 12'h000) begin
            model_run = data[0];
        end else if (!model_run && (lane_busy == '0)) begin
            model[address] = stored_value(address, data);
        end
    endtask

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------

    // One four-phase transfer. The request goes up one step after a rising
    // edge of reg_clk and the inputs are read at rising edges. A port reset
    // cuts the transfer, as the controller is reset with the port.
    task automatic transfer(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data,
                            output outcome_t    outcome,
                            output int          wait_cycles);
        int cycles;
        int acks;
        int resets_before;

        resets_before = port_resets;
        outcome     = DONE_ACK;
        read_data   = 'x;
        wait_cycles = 0;
        acks        = 0;
        transfers++;

        #(1ns);
        reg_write     = write;
        reg_addr      = address;
        reg_wdata     = write ? data : $urandom();
        request_drive = 1'b1;

        // Up to the acknowledge
        cycles = 0;
        forever begin
            @(posedge reg_clk);
            if (port_resets != resets_before) begin
                outcome = DONE_CUT;
                break;
            end
            if (reg_ack) begin
                acks++;
                break;
            end
            cycles++;
            if (cycles > HANG_LIMIT) begin
                outcome = DONE_HANG;
                break;
            end
        end
        wait_cycles = cycles;

        if (outcome == DONE_ACK) begin
            read_data = reg_rdata;
            #(1ns);
            request_drive = 1'b0;

            // Down to the end of the acknowledge
            cycles = 0;
            forever begin
                @(posedge reg_clk);
                if (port_resets != resets_before) begin
                    break;
                end
                if (!reg_ack) begin
                    break;
                end
                cycles++;
                if (cycles > HANG_LIMIT) begin
                    outcome = DONE_HANG;
                    break;
                end
            end
        end

        #(1ns);
        request_drive = 1'b0;
        last_cycles   = cycles + wait_cycles + 2;

        if (outcome == DONE_CUT) begin
            cuts++;
        end
        if (outcome == DONE_HANG) begin
            fail($sformatf("transfer to %h hung", address));
        end
        if ((outcome == DONE_ACK) && (read_data === ABORT_WORD)) begin
            aborts++;
        end
    endtask

    // Transfers that no reset disturbs
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        outcome_t    outcome;
        int          wait_cycles;
        transfer(1'b1, address, data, read_data, outcome, wait_cycles);
        checks++;
        if (outcome != DONE_ACK) begin
            fail($sformatf("write to %h not acknowledged", address));
        end
        if (wait_cycles > ACK_LIMIT) begin
            fail($sformatf("write to %h acknowledged after %0d cycles", address, wait_cycles));
        end
        expect_equal($sformatf("write data of %h", address), read_data, 32'h0);
        model_write(address, data);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] read_data);
        outcome_t outcome;
        int       wait_cycles;
        transfer(1'b0, address, 'x, read_data, outcome, wait_cycles);
        checks++;
        if (outcome != DONE_ACK) begin
            fail($sformatf("read of %h not acknowledged", address));
        end
        if (wait_cycles > ACK_LIMIT) begin
            fail($sformatf("read of %h acknowledged after %0d cycles", address, wait_cycles));
        end
    endtask

    task automatic check_register(input logic [11:0] address);
        logic [31:0] read_data;
        read_register(address, read_data);
        expect_equal($sformatf("register %h", address), read_data, expected_read(address));
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task automatic core_reset_pulse(input realtime length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        model_reset();
    endtask

    task automatic port_reset_pulse(input realtime length);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
    endtask

    task automatic wait_request_rise();
        @(posedge reg_req);
    endtask

    // ------------------------------------------------------------------
    // Lane read ports
    // ------------------------------------------------------------------

    logic port_check;
    int   port_checks;

    logic [NUM_LANES-1:0][137:0] expected_plane;
    logic [NUM_LANES-1:0][5:0]   select_last;
    logic [NUM_LANES-1:0][89:0]  expected_matrix;
    logic [NUM_LANES-1:0][143:0] expected_color;
    logic [NUM_LANES-1:0][63:0]  expected_code;
    int                          advances [NUM_LANES];

    function automatic logic [137:0] model_planes(input logic [2:0] region);
        logic [137:0] planes;
        int           p;
        planes = '0;
        if (region < 6) begin
            for (int i = 0; i < 3; i++) begin
                p = 3 * region + i;
                planes[46*i +: 46] = {model[12'h101 + 2*p][21:0], model[12'h100 + 2*p][23:0]};
            end
        end
        return planes;
    endfunction

    function automatic logic [4:0] model_map(input logic [5:0] select);
        if (select >= 48) begin
            return 5'd0;
        end
        return model[12'h200 + select][4:0];
    endfunction

    always @(posedge clk) begin
        if (port_check) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                logic [4:0]  index;
                logic [15:0] vertices;
                logic [3:0]  vertex;

                // Compare
                if (advances[lane] >= 1) begin
                    port_checks++;
                    if (lane_plane_coef[lane] !== expected_plane[lane]) begin
                        fail($sformatf("lane %0d planes %h, expected %h", lane, lane_plane_coef[lane], expected_plane[lane]));
                    end
                end
                if (advances[lane] >= 2) begin
                    port_checks++;
                    if ((lane_tetra_matrix[lane] !== expected_matrix[lane])
                        || (lane_tetra_color[lane] !== expected_color[lane])
                        || (lane_tetra_code[lane] !== expected_code[lane])) begin
                        fail($sformatf("lane %0d tetrahedron data differ", lane));
                    end
                end

                // Advance the expected registers
                if (lane_advance[lane]) begin
                    expected_plane[lane] <= model_planes(lane_plane_region[lane]);
                    index    = model_map(select_last[lane]);
                    vertices = (index < 24) ? model[12'h300 + index][15:0] : 16'h0;
                    for (int k = 0; k < 3; k++) begin
                        expected_matrix[lane][30*k +: 30] <= (index < 24) ? model[12'h400 + 4*index + k][29:0] : 30'h0;
                    end
                    for (int k = 0; k < 4; k++) begin
                        vertex = vertices[4*k +: 4];
                        expected_color[lane][36*k +: 36] <= {model[12'h501 + 2*vertex][11:0], model[12'h500 + 2*vertex][23:0]};
                        expected_code[lane][16*k +: 16]  <= model[12'h501 + 2*vertex][27:12];
                    end
                    select_last[lane] <= lane_tetra_select[lane];
                    advances[lane]    <= advances[lane] + 1;
                end
            end
        end
    end

    task automatic drive_lanes(input int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(0.5ns);
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                lane_advance[lane]      = ($urandom_range(3) != 0);
                lane_plane_region[lane] = 3'($urandom_range(7));
                lane_tetra_select[lane] = 6'($urandom_range(63));
            end
        end
        @(posedge clk);
        #(0.5ns);
        lane_advance = '0;
    endtask

    // ------------------------------------------------------------------
    // Register tests
    // ------------------------------------------------------------------

    task automatic test_identity();
        check_register(12'h002);
        check_register(12'h001);
        check_register(12'h000);
        $display("tb_regport: a read takes %0d reg_clk cycles from request to the end of the acknowledge", last_cycles);
    endtask

    // Every address is written with random data and read back
    task automatic test_every_address();
        for (int a = 1; a < 4096; a++) begin
            write_register(12'(a), $urandom());
        end
        for (int a = 0; a < 4096; a++) begin
            check_register(12'(a));
        end
    endtask

    task automatic test_map_limit();
        for (int value = 0; value < 32; value++) begin
            write_register(12'h20D, {$urandom(), 5'(value)});
            check_register(12'h20D);
        end
    endtask

    // Table writes while RUN is set or a lane is busy leave the tables alone
    task automatic test_table_lock();
        logic [11:0] addresses [7];
        addresses = '{12'h104, 12'h10B, 12'h22A, 12'h305, 12'h45E, 12'h51C, 12'h51F};

        write_register(12'h000, 32'h1);
        check_register(12'h000);
        foreach (addresses[i]) begin
            write_register(addresses[i], $urandom());
            check_register(addresses[i]);
        end
        write_register(12'h000, 32'h0);

        for (int lane = 0; lane < NUM_LANES; lane++) begin
            lane_busy = '0;
            lane_busy[lane] = 1'b1;
            check_register(12'h001);
            foreach (addresses[i]) begin
                write_register(addresses[i], $urandom());
                check_register(addresses[i]);
            end
        end
        lane_busy = '0;
        check_register(12'h001);

        foreach (addresses[i]) begin
            write_register(addresses[i], $urandom());
            check_register(addresses[i]);
        end
    endtask

    // Page start only with RUN left at 0 and every lane idle
    task automatic test_page_start();
        int count_before;

        count_before = page_starts;
        write_register(12'h000, 32'h2);
        check_register(12'h000);
        expect_equal("page starts of CTRL = 2", page_starts - count_before, 1);

        count_before = page_starts;
        write_register(12'h000, 32'h3);
        check_register(12'h000);
        expect_equal("page starts of CTRL = 3", page_starts - count_before, 0);

        count_before = page_starts;
        write_register(12'h000, 32'h2);
        check_register(12'h000);
        expect_equal("page starts of CTRL = 2 after RUN", page_starts - count_before, 1);

        count_before = page_starts;
        lane_busy = 4'b0100;
        write_register(12'h000, 32'h2);
        check_register(12'h000);
        lane_busy = '0;
        expect_equal("page starts with a busy lane", page_starts - count_before, 0);

        count_before = page_starts;
        write_register(12'h000, 32'hFFFF_FFFE);
        check_register(12'h000);
        expect_equal("page starts of CTRL = FFFFFFFE", page_starts - count_before, 1);

        count_before = page_starts;
        write_register(12'h000, 32'h4);
        check_register(12'h000);
        expect_equal("page starts of CTRL = 4", page_starts - count_before, 0);
    endtask

    task automatic test_read_ports();
        int count_before;
        count_before = port_checks;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            advances[lane] = 0;
        end
        port_check = 1'b1;
        drive_lanes(PORT_CHECK_CYCLES);
        port_check = 1'b0;
        checks++;
        if (port_checks - count_before < NUM_LANES * PORT_CHECK_CYCLES) begin
            fail($sformatf("only %0d read port checks", port_checks - count_before));
        end
    endtask

    // ------------------------------------------------------------------
    // Reset sweeps
    // ------------------------------------------------------------------

    // With RUN set the sweep's table writes are ignored, and a write that
    // reaches another register shows as a change of RUN.
    task automatic prepare_sweep(input logic running);
        if (model_run) begin
            write_register(12'h000, 32'h0);
        end
        write_register(ADDRESS_A, VALUE_A);
        write_register(ADDRESS_B, VALUE_B);
        if (running) begin
            write_register(12'h000, 32'h1);
        end
    endtask

    // Core reset at each clk cycle of a write or a read of register A, then
    // accesses from the first reg_clk cycle after the reset and the transfer
    // have ended.
    task automatic test_core_reset_sweep(input logic write, input realtime length);
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] value_a;
        outcome_t    outcome;
        int          wait_cycles;
        logic        carried_out;

        new_value = ~VALUE_A;

        for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
            prepare_sweep(1'b0);

            fork
                transfer(write, ADDRESS_A, new_value, read_data, outcome, wait_cycles);
                begin
                    wait_request_rise();
                    #(offset * 2 * CLK_HALF + 1.3ns);
                    core_reset_pulse(length);
                end
            join

            // Every transfer that the core reset meets ends with one acknowledge
            checks++;
            if (outcome != DONE_ACK) begin
                fail($sformatf("core reset at %0d: transfer not acknowledged", offset));
            end
            carried_out = (read_data !== ABORT_WORD);
            if (write) begin
                checks++;
                if ((read_data !== 32'h0) && (read_data !== ABORT_WORD)) begin
                    fail($sformatf("core reset at %0d: write returned %h", offset, read_data));
                end
            end else begin
                checks++;
                if ((read_data !== VALUE_A) && (read_data !== 32'h0) && (read_data !== ABORT_WORD)) begin
                    fail($sformatf("core reset at %0d: read of A returned %h", offset, read_data));
                end
            end

            // First access after the reset
            @(posedge reg_clk);
            check_register(12'h002);

            // A write carried out after the reset stands, one before it is cleared
            read_register(ADDRESS_A, value_a);
            checks++;
            if (write && carried_out) begin
                if ((value_a !== 32'h0) && (value_a !== stored_value(ADDRESS_A, new_value))) begin
                    fail($sformatf("core reset at %0d: A holds %h", offset, value_a));
                end
            end else if (value_a !== 32'h0) begin
                fail($sformatf("core reset at %0d: A holds %h after an abort", offset, value_a));
            end
            model[ADDRESS_A] = value_a;

            check_register(ADDRESS_B);
            write_register(ADDRESS_B, VALUE_B);
            check_register(ADDRESS_B);
        end
    endtask

    // Requests raised while the core is held in reset complete after it
    task automatic test_request_in_core_reset();
        logic [31:0] read_data;
        outcome_t    outcome;
        int          wait_cycles;
        realtime     release_time;

        for (int offset = 0; offset < HELD_OFFSETS; offset++) begin
            prepare_sweep(1'b0);
            @(posedge reg_clk);
            rst_n = 1'b0;
            model_reset();
            repeat (offset) @(posedge reg_clk);

            fork
                transfer(1'b0, 12'h002, 'x, read_data, outcome, wait_cycles);
                begin
                    #(1.2us);
                    checks++;
                    if (reg_ack) begin
                        fail($sformatf("held reset at %0d: acknowledge in the core reset", offset));
                    end
                    rst_n = 1'b1;
                    release_time = $realtime;
                end
            join

            checks++;
            if (outcome != DONE_ACK) begin
                fail($sformatf("held reset at %0d: request not acknowledged", offset));
            end

            // Only a request raised as the reset began may end in the abort
            checks++;
            if (read_data === ABORT_WORD) begin
                if (offset > 3) begin
                    fail($sformatf("held reset at %0d: request aborted", offset));
                end
                check_register(12'h002);
            end else begin
                expect_equal($sformatf("held reset at %0d: ID", offset), read_data, ID_VALUE);
                checks++;
                if (ack_time - release_time > ACK_LIMIT * 2 * REG_HALF) begin
                    fail($sformatf("held reset at %0d: acknowledge late", offset));
                end
            end
            check_register(ADDRESS_A);
        end
    endtask

    // Port reset at each reg_clk cycle of a write or a read of register A,
    // then an access in the first reg_clk cycle after the reset ends.
    task automatic test_port_reset_sweep(input logic    write,
                                         input realtime length,
                                         input realtime phase,
                                         input int      first_offset,
                                         input int      last_offset,
                                         input logic    running);
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] value_a;
        outcome_t    outcome;
        int          wait_cycles;

        new_value = ~VALUE_A;

        for (int offset = first_offset; offset <= last_offset; offset++) begin
            prepare_sweep(running);

            fork
                transfer(write, ADDRESS_A, new_value, read_data, outcome, wait_cycles);
                begin
                    wait_request_rise();
                    #(offset * 2 * REG_HALF + phase);
                    port_reset_pulse(length);
                end
            join

            // A read that completed returns A
            if (!write && (outcome == DONE_ACK)) begin
                expect_equal($sformatf("port reset at %0d: read of A", offset), read_data, VALUE_A);
            end
            if (outcome == DONE_HANG) begin
                fail($sformatf("port reset at %0d: transfer hung", offset));
            end

            // Wait out a reset that came after the transfer
            if (!reg_rst_n) begin
                @(posedge reg_rst_n);
            end

            // First access after the reset: A holds the old value or the new one, whole
            @(posedge reg_clk);
            read_register(write ? ADDRESS_A : ADDRESS_B, value_a);
            checks++;
            if (write) begin
                if ((value_a !== VALUE_A) && (running || (value_a !== stored_value(ADDRESS_A, new_value)))) begin
                    fail($sformatf("port reset at %0d: A holds %h", offset, value_a));
                end
                if ((outcome == DONE_CUT) && (value_a === stored_value(ADDRESS_A, new_value))) begin
                    cut_writes_done++;
                end
                model[ADDRESS_A] = value_a;
            end else begin
                expect_equal($sformatf("port reset at %0d: read of B", offset), value_a, VALUE_B);
            end

            check_register(ADDRESS_A);
            check_register(12'h002);
            check_register(12'h000);
        end
        write_register(12'h000, 32'h0);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        errors        = 0;
        checks        = 0;
        transfers     = 0;
        aborts        = 0;
        cuts          = 0;
        page_starts   = 0;
        cut_writes_done = 0;
        port_resets   = 0;
        port_checks   = 0;
        port_check    = 1'b0;
        request_drive = 1'b0;
        reg_write     = 1'b0;
        reg_addr      = '0;
        reg_wdata     = '0;
        lane_busy     = '0;
        lane_advance  = '0;
        lane_plane_region = '0;
        lane_tetra_select = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            advances[lane] = 0;
        end
        model_reset();

        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #(100ns);
        rst_n     = 1'b1;
        #(37ns);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);

        test_identity();
        test_every_address();
        test_map_limit();
        test_table_lock();
        test_page_start();
        write_register(12'h000, 32'h0);
        test_read_ports();
        $display("tb_regport: registers and read ports done, %0d errors", errors);

        test_core_reset_sweep(1'b1, 5ns);
        test_core_reset_sweep(1'b0, 5ns);
        test_core_reset_sweep(1'b1, 400ns);
        test_core_reset_sweep(1'b0, 400ns);
        test_request_in_core_reset();
        $display("tb_regport: core resets done, %0d errors", errors);

        test_port_reset_sweep(1'b1, 3ns, 1.1ns, 0, PORT_OFFSETS - 1, 1'b0);
        test_port_reset_sweep(1'b0, 3ns, 1.1ns, 0, PORT_OFFSETS - 1, 1'b0);
        test_port_reset_sweep(1'b1, 100ns, 11.3ns, 0, PORT_OFFSETS - 1, 1'b0);
        test_port_reset_sweep(1'b0, 100ns, 11.3ns, 0, PORT_OFFSETS - 1, 1'b0);

        // Short resets around the request's crossing, at phases across reg_clk
        for (int phase = 0; phase < FINE_PHASES; phase++) begin
            test_port_reset_sweep(1'b1, 3ns, 0.3ns + phase * 2ns, FINE_FIRST, FINE_LAST, 1'b0);
            test_port_reset_sweep(1'b0, 3ns, 0.3ns + phase * 2ns, FINE_FIRST, FINE_LAST, 1'b0);
            test_port_reset_sweep(1'b1, 23ns, 0.3ns + phase * 2ns, FINE_FIRST, FINE_LAST, 1'b0);
            test_port_reset_sweep(1'b0, 23ns, 0.3ns + phase * 2ns, FINE_FIRST, FINE_LAST, 1'b0);
            test_port_reset_sweep(1'b1, 3ns, 0.3ns + phase * 2ns, FINE_FIRST, FINE_LAST, 1'b1);
        end
        $display("tb_regport: port resets done, %0d errors", errors);

        $display("tb_regport: %0d transfers, %0d aborted, %0d cut (%0d cut writes carried out), %0d page starts, %0d read port checks",
                 transfers, aborts, cuts, cut_writes_done, page_starts, port_checks);
        if (errors == 0) begin
            $display("tb_regport: %0d passed, 0 failed", checks);
        end else begin
            $display("tb_regport: %0d passed, %0d failed", checks, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(80ms);
        $display("tb_regport: watchdog expired, %0d passed, 1 failed", checks);
        $finish;
    end

endmodule
