// ------------------------------------------------------------------
// hts_regport.sv: register port handshake across the clock domains
// ------------------------------------------------------------------

module hts_regport (
    // Register port, reg_clk domain
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Register file access, clk domain
    input  logic        clk,
    input  logic        rst_n,
    output logic        access_request,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [29:0] access_write_data,
    input  logic [31:0] access_read_data
);

    localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;

    // No register has a field in write-data bits 30 and 31, so they are not
    // taken from the port.
    localparam int WRITE_BITS = 30;

    // After its own reset the port waits this many reg_clk cycles before it
    // raises a request. A request level cut short by the reset may still reach
    // the core, whose acknowledge then comes and goes within about 50 ns, so
    // the acknowledge of a new request is never taken from the old one.
    localparam int unsigned SETTLE_CYCLES = 8;

    // The core's alive flop rises this many clk cycles after its reset. Its low
    // level of at least 222 ns (at 144 MHz), over eleven reg_clk periods, is
    // always sampled on reg_clk however short the core reset was, and the
    // core ignores a request that rises before it, which the port then
    // aborts, so an aborted write is never carried out late.
    localparam int unsigned ALIVE_CYCLES = 32;

    // The register file loads its read data on this clk edge after the one
    // that starts the access, and the acknowledge rises on the same edge. The
    // port takes the data only once the acknowledge has crossed its
    // synchronizer, so they are stable by then.
    localparam int unsigned READ_STAGES = 3;

    localparam int unsigned SETTLE_WIDTH = $clog2(SETTLE_CYCLES);
    localparam int unsigned ALIVE_WIDTH  = $clog2(ALIVE_CYCLES);

    localparam logic [SETTLE_WIDTH-1:0] SETTLE_LAST = SETTLE_WIDTH'(SETTLE_CYCLES - 1);
    localparam logic [ALIVE_WIDTH-1:0]  ALIVE_LAST  = ALIVE_WIDTH'(ALIVE_CYCLES - 1);

    typedef enum logic [1:0] {
        PORT_IDLE    = 2'd0,
        PORT_SENT    = 2'd1,
        PORT_DONE    = 2'd2,
        PORT_RELEASE = 2'd3
    } port_state_t;

    // ------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------

    logic port_request_q;
    logic core_request_seen;
    logic core_ack_q;
    logic port_ack_seen;
    logic core_alive_q;
    logic port_alive_seen;

    // The core's request synchronizer resets to 1, so a request level that is
    // high across a core reset never shows as a rise.
    hts_sync #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (port_request_q),
        .sync_out (core_request_seen)
    );

    hts_sync #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (core_ack_q),
        .sync_out (port_ack_seen)
    );

    hts_sync #(
        .RESET_VALUE (1'b0)
    ) u_alive_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (core_alive_q),
        .sync_out (port_alive_seen)
    );

    // ------------------------------------------------------------------
    // Port side, reg_clk domain
    // ------------------------------------------------------------------

    logic        port_req_in_q;
    logic        port_write_in_q;
    logic [11:0] port_address_in_q;
    logic [WRITE_BITS-1:0] port_write_data_in_q;

    port_state_t port_state_q;
    logic [SETTLE_WIDTH-1:0] port_settle_count_q;
    logic        port_settled;
    logic        port_start;
    logic        port_held_write_q;
    logic [11:0] port_held_address_q;
    logic [WRITE_BITS-1:0] port_held_write_data_q;
    logic        port_ack_q;
    logic [31:0] port_read_data_q;

    // Edge registers
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_req_in_q <= 1'b0;
        end else begin
            port_req_in_q <= reg_req;
        end
    end

    always_ff @(posedge reg_clk) begin
        port_write_in_q      <= reg_write;
        port_address_in_q    <= reg_addr;
        port_write_data_in_q <= reg_wdata[WRITE_BITS-1:0];
    end

    // Settling time after reset
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_settle_count_q <= '0;
        end else if (!port_settled) begin
            port_settle_count_q <= port_settle_count_q + 1'b1;
        end
    end

    assign port_settled = (port_settle_count_q == SETTLE_LAST);

    assign port_start = (port_state_q == PORT_IDLE)
                      & port_req_in_q
                      & port_settled
                      & port_alive_seen
                      & !port_ack_seen;

    // Held request
    always_ff @(posedge reg_clk) begin
        if (port_start) begin
            port_held_write_q      <= port_write_in_q;
            port_held_address_q    <= port_address_in_q;
            port_held_write_data_q <= port_write_data_in_q;
        end
    end

    // Handshake state
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state_q     <= PORT_IDLE;
            port_request_q   <= 1'b0;
            port_ack_q       <= 1'b0;
            port_read_data_q <= '0;
        end else begin
            case (port_state_q)
                PORT_IDLE: begin
                    if (port_start) begin
                        port_request_q <= 1'b1;
                        port_state_q   <= PORT_SENT;
                    end
                end

                PORT_SENT: begin
                    if (port_ack_seen) begin
                        port_ack_q       <= 1'b1;
                        port_read_data_q <= port_held_write_q ? '0 : access_read_data;
                        port_state_q     <= PORT_DONE;
                    end else if (!port_alive_seen) begin
                        port_ack_q       <= 1'b1;
                        port_read_data_q <= ABORT_WORD;
                        port_state_q     <= PORT_DONE;
                    end
                end

                PORT_DONE: begin
                    if (!port_req_in_q) begin
                        port_request_q <= 1'b0;
                        port_state_q   <= PORT_RELEASE;
                    end
                end

                default: begin
                    if (!port_ack_seen) begin
                        port_ack_q   <= 1'b0;
                        port_state_q <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    assign reg_ack   = port_ack_q;
    assign reg_rdata = port_read_data_q;

    // ------------------------------------------------------------------
    // Core side, clk domain
    // ------------------------------------------------------------------

    logic [ALIVE_WIDTH-1:0] core_alive_count_q;
    logic        core_alive_full;
    logic        core_request_last_q;
    logic        core_request_rise;
    logic        core_write_q;
    logic [11:0] core_address_q;
    logic [WRITE_BITS-1:0] core_write_data_q;
    logic        core_access_q;
    logic [READ_STAGES-2:0] core_pending_q;

    // Alive indication
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive_count_q <= '0;
            core_alive_q       <= 1'b0;
        end else begin
            if (!core_alive_full) begin
                core_alive_count_q <= core_alive_count_q + 1'b1;
            end
            core_alive_q <= core_alive_full;
        end
    end

    assign core_alive_full = (core_alive_count_q == ALIVE_LAST);

    // Request rise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_request_last_q <= 1'b1;
        end else begin
            core_request_last_q <= core_request_seen;
        end
    end

    assign core_request_rise = core_request_seen & !core_request_last_q & core_alive_q;

    // Sample the held request
    always_ff @(posedge clk) begin
        if (core_request_rise) begin
            core_write_q      <= port_held_write_q;
            core_address_q    <= port_held_address_q;
            core_write_data_q <= port_held_write_data_q;
        end
    end

    // Access and acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_access_q  <= 1'b0;
            core_pending_q <= '0;
            core_ack_q     <= 1'b0;
        end else begin
            core_access_q  <= core_request_rise;
            core_pending_q <= {core_pending_q[READ_STAGES-3:0], core_access_q};
            if (core_pending_q[READ_STAGES-2]) begin
                core_ack_q <= 1'b1;
            end else if (!core_request_seen) begin
                core_ack_q <= 1'b0;
            end
        end
    end

    assign access_request    = core_access_q;
    assign access_write      = core_write_q;
    assign access_address    = core_address_q;
    assign access_write_data = core_write_data_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

`ifndef SYNTHESIS

    // Held request stable while the core may sample it
    assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
        port_request_q |=> $stable({port_held_write_q, port_held_address_q, port_held_write_data_q}));

    // Request only to a live and idle core
    assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
        $rose(port_request_q) |-> $past(port_alive_seen && !port_ack_seen && port_settled));

    // Acknowledge only for a request
    assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
        $rose(port_ack_q) |-> port_request_q);

    // Acknowledge ends after the core's
    assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
        $fell(port_ack_q) |-> !port_request_q && $past(!port_ack_seen));

    // Read data stable while acknowledged
    assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
        port_ack_q && $past(port_ack_q) |-> $stable(port_read_data_q));

    // One access per request rise
    assert property (@(posedge clk) disable iff (!rst_n)
        core_access_q |=> !core_access_q);

    // Core acknowledge only after its access
    assert property (@(posedge clk) disable iff (!rst_n)
        $rose(core_ack_q) |-> $past(core_pending_q[READ_STAGES-2]));

    // Sampled request stable until acknowledged
    assert property (@(posedge clk) disable iff (!rst_n)
        core_access_q || (core_pending_q != '0) |=> $stable({core_write_q, core_address_q, core_write_data_q}));

`endif

endmodule
