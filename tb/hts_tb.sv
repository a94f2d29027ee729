// ------------------------------------------------------------------
// hts_tb.sv: self-checking top-level testbench of hts_top
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hts_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          LANES         = 4;
  localparam int          PAIR_PIXELS   = 6144;
  localparam int          ROW_PIXELS    = 3072;
  localparam int          LAG           = 4;
  localparam int          LANE_STRIDE   = 16384;
  localparam int          TABLE_DEPTH   = 4096;
  localparam int          ACK_LIMIT     = 64;
  localparam int          STALL_LIMIT   = 4000;
  localparam int          ERROR_LIMIT   = 10;
  localparam real         REG_PERIOD_NS = 20.0;
  localparam real         REG_PHASE_NS  = 1.7;
  localparam real         GOAL_RATE     = 0.99;
  localparam logic [31:0] ID_VALUE      = 32'h4854_5300 + LANES;
  localparam logic [31:0] ABORT_WORD    = 32'hFFFF_FFFF;
  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h001;
  localparam logic [11:0] ADDR_ID       = 12'h002;
  localparam logic [31:0] CTRL_RUN      = 32'h1;
  localparam logic [31:0] CTRL_PAGE_START     = 32'h2;
  localparam int          TRANSFER_ACKED    = 0;
  localparam int          TRANSFER_CUT      = 1;
  localparam int          CORE_RESET    = 0;
  localparam int          PORT_RESET    = 1;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic                clk;
  logic                rst_n;
  logic [LANES-1:0]    pix_valid;
  logic [36*LANES-1:0] pix_data;
  logic [LANES-1:0]    pix_ready;
  logic [LANES-1:0]    drop_valid;
  logic [16*LANES-1:0] drop_code;
  logic [LANES-1:0]    drop_ready;
  logic                reg_clk;
  logic                reg_rst_n;
  logic                reg_req;
  logic                reg_write;
  logic [11:0]         reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en;
  logic                test_mode;
  logic [17:0]         scan_in;
  logic [17:0]         scan_out;

  hts_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready),
    .drop_valid (drop_valid),
    .drop_code  (drop_code),
    .drop_ready (drop_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  string       test_name;
  string       part_name;
  int unsigned seed;
  real         clk_period_ns;
  real         watchdog_ns;
  logic        judge_core;
  logic        judge_reg;
  logic        pix_open;
  longint      cycle;
  int          bench_errors;
  logic        finished;
  logic        abandoned;
  logic        resumed;
  int          checker_errors;
  string       first_error;

  // Case images, line 0 of each file holds its entry count
  logic [43:0] table_image [0:TABLE_DEPTH-1];
  logic [35:0] pixel_image [0:LANES*LANE_STRIDE-1];
  logic [15:0] drop_image  [0:LANES*LANE_STRIDE-1];
  int          table_count;
  int          pixel_count [LANES];
  int          drop_count  [LANES];

  // Stream windows, indices into the case files
  int          source_next  [LANES];
  int          source_last  [LANES];
  int          sink_next    [LANES];
  int          sink_last    [LANES];
  int          pixels_taken [LANES];
  int          codes_seen   [LANES];
  longint      first_code_cycle [LANES];
  longint      last_code_cycle  [LANES];
  longint      progress_cycle;
  int          source_gap [LANES];
  int          sink_gap   [LANES];
  logic        stream_gaps;
  logic        stream_pauses;
  logic [LANES-1:0] sink_hold;
  logic        source_flush;
  int          gap_mode;
  logic [31:0] stream_random;
  int          codes_checked;
  int          transfers_made;
  int          held_code_cycles;
  int          short_sink_gaps;
  int          idle_source_cycles;
  logic [31:0] bus_random;

  // Reset and transfer bookkeeping
  int          core_reset_edges;
  int          port_reset_edges;
  int          transfer_cycles;
  real         transfer_ack_ns;
  real         request_ns;
  real         release_ns;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk_period_ns = 7.8125;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (finished === 1'b1) begin
      return;
    end
    finished = 1'b1;
    $display("checked %0d drop codes and %0d acknowledged transfers in %0d cycles",
             codes_checked, transfers_made, cycle);
    if (bench_errors == 0 && checker_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (bench_errors == 0) begin
        first_error = "a protocol assertion failed";
      end
      $display("reason: %0d errors, first: %s", bench_errors + checker_errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    if (finished === 1'b1) begin
      return;
    end
    if (bench_errors == 0) begin
      first_error = text;
    end
    bench_errors++;
    $display("ERROR %0t ns, cycle %0d: %s", $realtime, cycle, text);
  endtask

  // The run stops at the first error that makes it pointless to go on. The
  // caller then waits on a level that never rises, because the simulator
  // may run on to the end of the time step after the verdict.
  task automatic abandon(input string text);
    report_error(text);
    abandoned = 1'b1;
    wait (resumed === 1'b1);
  endtask

  always @(bench_errors or checker_errors or abandoned) begin
    if (bench_errors + checker_errors >= ERROR_LIMIT || abandoned === 1'b1) begin
      finish_run();
    end
  end

  hts_protocol_check #(
    .LANES (LANES)
  ) u_protocol_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .judge_core  (judge_core),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .drop_valid  (drop_valid),
    .drop_code   (drop_code),
    .drop_ready  (drop_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .judge_reg   (judge_reg),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .error_count (checker_errors)
  );

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // An own generator keeps every run the same in both simulators and
  // under the sign-off's reseeding of $urandom.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] pattern(input logic [11:0] address, input int pass);
    logic [31:0] value;
    value = {20'h0, address} * 32'h9E37_79B1 + pass * 32'h7F4A_7C15;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA77;
    value = value ^ (value >> 13);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abandon($sformatf("case file %s can't be read", path));
    end
    $fclose(handle);
  endtask

  // A file shorter than its entry count is found by reading it twice, with
  // its last entry inverted in between, since two-state simulators leave
  // no unknown value behind an entry that the file did not reach.
  task automatic load_case(input string name);
    string       path;
    logic        gives_run;
    logic [43:0] table_last;
    logic [35:0] pixel_last;
    logic [15:0] drop_last;
    int          base;

    // tables
    path = {"tests/cases/", name, "/tables.hex"};
    require_file(path);
    table_image[0] = '1;
    $readmemh(path, table_image);
    if ($isunknown(table_image[0]) || table_image[0] == 0 || table_image[0] >= 44'(TABLE_DEPTH)) begin
      abandon($sformatf("%s has no valid entry count", path));
    end
    table_count = int'(table_image[0]);
    table_last  = table_image[table_count];
    table_image[table_count] = ~table_last;
    $readmemh(path, table_image);
    if (table_image[table_count] !== table_last || $isunknown(table_last)) begin
      abandon($sformatf("%s ends before its entry count", path));
    end

    // pixels and codes of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * LANE_STRIDE;
      path = $sformatf("tests/cases/%s/pix_%0d.hex", name, lane);
      require_file(path);
      pixel_image[base] = '1;
      $readmemh(path, pixel_image, base);
      if ($isunknown(pixel_image[base]) || pixel_image[base] == 0 || pixel_image[base] >= 36'(LANE_STRIDE)) begin
        abandon($sformatf("%s has no valid entry count", path));
      end
      pixel_count[lane] = int'(pixel_image[base]);
      pixel_last = pixel_image[base + pixel_count[lane]];
      pixel_image[base + pixel_count[lane]] = ~pixel_last;
      $readmemh(path, pixel_image, base);
      if (pixel_image[base + pixel_count[lane]] !== pixel_last || $isunknown(pixel_last)) begin
        abandon($sformatf("%s ends before its entry count", path));
      end

      path = $sformatf("tests/cases/%s/drop_%0d.hex", name, lane);
      require_file(path);
      drop_image[base] = '1;
      $readmemh(path, drop_image, base);
      if ($isunknown(drop_image[base]) || drop_image[base] == 0 || int'(drop_image[base]) >= LANE_STRIDE) begin
        abandon($sformatf("%s has no valid entry count", path));
      end
      drop_count[lane] = int'(drop_image[base]);
      drop_last = drop_image[base + drop_count[lane]];
      drop_image[base + drop_count[lane]] = ~drop_last;
      $readmemh(path, drop_image, base);
      if (drop_image[base + drop_count[lane]] !== drop_last || $isunknown(drop_last)) begin
        abandon($sformatf("%s ends before its entry count", path));
      end

      if (pixel_count[lane] != drop_count[lane] || pixel_count[lane] % PAIR_PIXELS != 0) begin
        abandon($sformatf("case %s lane %0d holds %0d pixels and %0d codes, not whole row pairs",
                          name, lane, pixel_count[lane], drop_count[lane]));
      end
    end

    // the case must set RUN
    gives_run = 1'b0;
    for (int entry = 1; entry <= table_count; entry++) begin
      if (table_image[entry][43:32] == ADDR_CTRL && table_image[entry][0]) begin
        gives_run = 1'b1;
      end
    end
    if (!gives_run) begin
      abandon($sformatf("case %s never sets RUN", name));
    end
    $display("case %s: %0d register writes, %0d pixels a lane", name, table_count, pixel_count[0]);
  endtask

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam int TABLE_WORDS = 36 + 48 + 24 + 72 + 32;

  function automatic logic [11:0] table_address(input int index);
    int rest;
    rest = index;
    if (rest < 36) begin
      return 12'h100 + 12'(rest);
    end
    rest = rest - 36;
    if (rest < 48) begin
      return 12'h200 + 12'(rest);
    end
    rest = rest - 48;
    if (rest < 24) begin
      return 12'h300 + 12'(rest);
    end
    rest = rest - 24;
    if (rest < 72) begin
      return 12'h400 + 12'(4 * (rest / 3) + rest % 3);
    end
    rest = rest - 72;
    return 12'h500 + 12'(rest);
  endfunction

  // Value a table word holds after a write of data
  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
    logic [4:0] index;
    if (address >= 12'h100 && address <= 12'h123) begin
      return address[0] ? (data & 32'h003F_FFFF) : (data & 32'h00FF_FFFF);
    end
    if (address >= 12'h200 && address <= 12'h22F) begin
      index = data[4:0];
      return (index > 5'd23) ? 32'd23 : {27'h0, index};
    end
    if (address >= 12'h300 && address <= 12'h317) begin
      return data & 32'h0000_FFFF;
    end
    if (address >= 12'h400 && address <= 12'h45F && address[1:0] != 2'd3) begin
      return data & 32'h3FFF_FFFF;
    end
    if (address >= 12'h500 && address <= 12'h51F) begin
      return address[0] ? (data & 32'h0FFF_FFFF) : (data & 32'h00FF_FFFF);
    end
    return 32'h0;
  endfunction

  // Value of a table word after the case's register writes
  function automatic logic [31:0] programmed_value(input logic [11:0] address);
    logic [31:0] value;
    value = 32'h0;
    for (int entry = 1; entry <= table_count; entry++) begin
      if (table_image[entry][43:32] == address) begin
        value = stored_value(address, table_image[entry][31:0]);
      end
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Register-port controller
  // ------------------------------------------------------------------

  // Literals of two lengths in one conditional would pad the shorter one
  function automatic string operation_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic release_bus();
    bus_random = next_random(bus_random);
    reg_addr   = bus_random[11:0];
    reg_write  = bus_random[12];
    bus_random = next_random(bus_random);
    reg_wdata  = bus_random;
  endtask

  // One four-phase transfer. The controller works on the falling edge of
  // reg_clk, half a cycle away from the block's sampling edge, and raises
  // the request at once when called with the port idle, so a call right
  // after a reset ends makes an access in the first cycle after it. A
  // register-port reset drops the request at once, as the controller is
  // reset with the port.
  task automatic controller_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] rdata,
                              output int          status);
    int waited;
    rdata  = 'x;
    status = TRANSFER_CUT;
    waited = 0;

    // wait for idle
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n === 1'b1) begin
        waited++;
      end
      if (waited > ACK_LIMIT) begin
        report_error("reg_ack stayed high with no request");
        return;
      end
    end

    // raise the request
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    request_ns = $realtime;
    if (write && address == ADDR_CTRL && data[0]) begin
      pix_open = 1'b1;
    end
    transfer_cycles = 0;

    // wait for the acknowledge
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        release_bus();
        return;
      end
      transfer_cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (reg_ack !== 1'b0) begin
        report_error("reg_ack unknown during a transfer");
      end
      if (rst_n === 1'b1) begin
        waited++;
      end else begin
        waited = 0;
      end
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("no acknowledge within %0d reg_clk cycles for a %s of 0x%03h",
                               ACK_LIMIT, operation_name(write), address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata           = reg_rdata;
    status          = TRANSFER_ACKED;
    transfers_made++;
    transfer_ack_ns = $realtime;
    reg_req         = 1'b0;
    release_bus();
    if (write && address == ADDR_CTRL && !data[0]) begin
      pix_open = 1'b0;
    end

    // wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        return;
      end
      transfer_cycles++;
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACK_LIMIT) begin
        report_error("reg_ack did not fall after the request was lowered");
        return;
      end
    end
  endtask

  // Every run's transfers pass through one controller process, so the
  // transfer's code stands once in the build.
  logic        command_valid;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [31:0] command_rdata;
  int          command_status;

  initial begin
    command_valid = 1'b0;
    forever begin
      wait (command_valid === 1'b1);
      controller_transfer(command_write, command_address, command_data, command_rdata, command_status);
      command_valid = 1'b0;
    end
  end

  task automatic reg_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] rdata,
                              output int          status);
    command_write   = write;
    command_address = address;
    command_data    = data;
    command_valid   = 1'b1;
    wait (command_valid === 1'b0);
    rdata  = command_rdata;
    status = command_status;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int          status;
    reg_transfer(1'b1, address, data, rdata, status);
    if (status != TRANSFER_ACKED) begin
      report_error($sformatf("write of 0x%03h was not acknowledged", address));
    end else if (rdata !== 32'h0) begin
      report_error($sformatf("write of 0x%03h acknowledged with reg_rdata 0x%08h, expected 0", address, rdata));
    end
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] value);
    int status;
    reg_transfer(1'b0, address, 32'h0, value, status);
    if (status != TRANSFER_ACKED) begin
      report_error($sformatf("read of 0x%03h was not acknowledged", address));
    end else if ($isunknown(value)) begin
      report_error($sformatf("read of 0x%03h returned unknown bits 0x%08h", address, value));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // The case's writes go in their order, its CTRL writes of PAGE_START and
  // RUN included, since writes after RUN must be ignored. With page_start
  // at 0 the PAGE_START bit is taken out of them, to show that a core
  // reset alone puts the lanes at the page start.
  task automatic program_tables(input logic page_start);
    logic [31:0] data;
    for (int entry = 1; entry <= table_count; entry++) begin
      data = table_image[entry][31:0];
      if (table_image[entry][43:32] == ADDR_CTRL && !page_start) begin
        data = data & ~CTRL_PAGE_START;
      end
      reg_write_word(table_image[entry][43:32], data);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      port_reset_edges <= port_reset_edges + 1;
    end else begin
      port_reset_edges <= 0;
    end
  end

  always @(negedge rst_n) begin
    pix_open = 1'b0;
  end

  // reg_ack falls as soon as the register port enters its reset
  always @(negedge reg_rst_n) begin
    if (judge_reg) begin
      #1;
      if (reg_ack !== 1'b0) begin
        report_error("reg_ack still high 1 ns after reg_rst_n fell");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (judge_reg && port_reset_edges >= 2 && reg_ack !== 1'b0) begin
      report_error("reg_ack not 0 while reg_rst_n is low");
    end
    if (judge_reg && reg_rst_n === 1'b1 && port_reset_edges == 0 && $isunknown(reg_ack)) begin
      report_error("reg_ack unknown after reset");
    end
  end

  task automatic bring_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    judge_core = 1'b1;
    judge_reg  = 1'b1;
    repeat (4) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
    #6.3;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------------
  // Pixel source and drop-code sink
  // ------------------------------------------------------------------

  // Gap lengths in cycles. Every 1,024 cycles the gap mode changes: mode 0
  // is light on both sides, mode 1 holds the sink back in long and short
  // gaps, mode 2 starves the source and mode 3 drops drop_ready for single
  // cycles half of the time.
  function automatic int draw_source_gap(input logic [31:0] value, input int mode);
    int roll;
    roll = int'(value[6:0]) % 100;
    if (mode == 2) begin
      return (roll < 40) ? 0 : (roll < 70) ? 1 : (roll < 90) ? 2 + int'(value[10:8]) : 8 + int'(value[14:11]) * 2;
    end
    return (roll < 75) ? 0 : (roll < 90) ? 1 : (roll < 97) ? 2 + int'(value[9:8]) : 6 + int'(value[14:10]);
  endfunction

  function automatic int draw_sink_gap(input logic [31:0] value, input int mode);
    int roll;
    roll = int'(value[6:0]) % 100;
    if (mode == 1) begin
      return (roll < 30) ? 0 : (roll < 60) ? 1 : (roll < 85) ? 2 + int'(value[10:8]) : 10 + int'(value[15:11]) * 2;
    end
    if (mode == 3) begin
      return (roll < 50) ? 0 : 1;
    end
    return (roll < 80) ? 0 : (roll < 93) ? 1 : (roll < 98) ? 2 + int'(value[9:8]) : 5 + int'(value[14:10]);
  endfunction

  task automatic check_code(input int lane);
    logic [15:0] seen;
    logic [15:0] expected;
    int          position;
    seen = drop_code[16*lane +: 16];
    if (pixels_taken[lane] == 0) begin
      report_error($sformatf("lane %0d delivered code 0x%04h with no pixel taken since the reset", lane, seen));
    end else if (sink_next[lane] > sink_last[lane]) begin
      report_error($sformatf("lane %0d delivered code 0x%04h after its last expected code %0d",
                             lane, seen, sink_last[lane]));
    end else begin
      expected = drop_image[lane*LANE_STRIDE + sink_next[lane]];
      if (seen !== expected) begin
        position = (sink_next[lane] - 1) % PAIR_PIXELS;
        report_error($sformatf("lane %0d code %0d (pair %0d, row %s, pixel %0d): expected 0x%04h, seen 0x%04h",
                               lane, sink_next[lane], (sink_next[lane] - 1) / PAIR_PIXELS,
                               (position % 2 == 0) ? "A" : "B", position / 2, expected, seen));
      end
      sink_next[lane]++;
      codes_checked++;
    end
    if (codes_seen[lane] == 0) begin
      first_code_cycle[lane] = cycle;
    end
    last_code_cycle[lane] = cycle;
    codes_seen[lane]++;
    progress_cycle = cycle;
  endtask

  // Row B pixel x is processed in the step that takes row A pixel x + L,
  // row A codes leave in the order of the pixels, and no code leaves in the
  // first L steps of a pair. So a code may be offered only once the pixel
  // of its step has been taken, or, in the last L steps, the pair's last
  // row A pixel.
  function automatic int pixels_for_code(input int index);
    int pair;
    int position;
    int row_b_pixel;
    int step;
    pair     = (index - 1) / PAIR_PIXELS;
    position = (index - 1) % PAIR_PIXELS + 1;
    if (position % 2 == 0) begin
      row_b_pixel = position / 2 - 1;
    end else if (position > 1) begin
      row_b_pixel = (position - 1) / 2 - 1;
    end else begin
      row_b_pixel = 0;
    end
    step = row_b_pixel + LAG;
    if (step > ROW_PIXELS - 1) begin
      step = ROW_PIXELS - 1;
    end
    return pair * PAIR_PIXELS + ((2 * step + 1 > position) ? 2 * step + 1 : position);
  endfunction

  int offer_reported [LANES];

  task automatic check_offer(input int lane);
    int index;
    int needed;
    index = sink_next[lane];
    if (offer_reported[lane] == index) begin
      return;
    end
    needed = pixels_for_code(index);
    if (index > sink_last[lane]) begin
      offer_reported[lane] = index;
      report_error($sformatf("lane %0d offers a code with no code due, its last expected code is %0d",
                             lane, sink_last[lane]));
    end else if (source_next[lane] - 1 < needed) begin
      offer_reported[lane] = index;
      report_error($sformatf("lane %0d offers code %0d with %0d pixels taken, before pixel %0d of its step",
                             lane, index, source_next[lane] - 1, needed));
    end
  endtask

  // Long pauses of the source after the pixel taken and of the sink after
  // the code taken, in and between pairs, different on every lane. Pixel
  // indices of row B pixels are even, and a line-buffer word holds a row B
  // pixel pair, so some pauses fall between the two halves of a word.
  function automatic int source_pause(input int lane, input int taken);
    case (taken)
      1:                              return 600 + 97 * lane;
      2 * lane + 6:                   return 45;
      1201 + 2 * lane:                return 1500 - 200 * lane;
      3072 + lane:                    return 800 + 150 * lane;
      PAIR_PIXELS - 4 + lane:         return 700;
      PAIR_PIXELS:                    return 2500 - 300 * lane;
      PAIR_PIXELS + 3 + lane:         return 900;
      PAIR_PIXELS + 4001 + 3 * lane:  return 1200;
      2 * PAIR_PIXELS - 1:            return 400;
      default:                        return 0;
    endcase
  endfunction

  function automatic int sink_pause(input int lane, input int delivered);
    case (delivered)
      2 + lane:                       return 300;
      4001 + 2 * lane:                return 1000 + 100 * lane;
      PAIR_PIXELS:                    return 600;
      PAIR_PIXELS + 6 + lane:         return 1300;
      10001 + lane:                   return 500;
      default:                        return 0;
    endcase
  endfunction

  // Outputs are sampled before the edge updates them, and inputs are
  // driven with nonblocking assignments, as from flops on clk.
  always @(posedge clk) begin
    logic pixel_held;
    if (stream_gaps && cycle % 1024 == 0) begin
      stream_random = next_random(stream_random);
      gap_mode      = int'(stream_random[1:0]);
    end
    for (int lane = 0; lane < LANES; lane++) begin

      // code on offer, in every cycle out of reset
      if (judge_core && rst_n === 1'b1 && drop_valid[lane] === 1'b1) begin
        check_offer(lane);
      end

      // transfers at this edge
      if (judge_core && pix_valid[lane] === 1'b1 && pix_ready[lane] === 1'b1) begin
        pixels_taken[lane]++;
        source_next[lane]++;
        progress_cycle = cycle;
        if (stream_gaps) begin
          stream_random    = next_random(stream_random);
          source_gap[lane] = draw_source_gap(stream_random, gap_mode);
        end
        if (stream_pauses) begin
          source_gap[lane] = source_pause(lane, source_next[lane] - 1);
        end
      end
      if (judge_core && drop_valid[lane] === 1'b1 && drop_ready[lane] === 1'b1) begin
        check_code(lane);
        if (stream_pauses) begin
          sink_gap[lane] = sink_pause(lane, sink_next[lane] - 1);
        end
      end
      if (drop_valid[lane] === 1'b1 && drop_ready[lane] === 1'b0) begin
        held_code_cycles++;
      end
      if (pix_valid[lane] === 1'b0 && source_next[lane] <= source_last[lane]) begin
        idle_source_cycles++;
      end

      // outputs in and out of reset
      if (judge_core && core_reset_edges >= 2) begin
        if (pix_ready[lane] !== 1'b0) begin
          report_error($sformatf("lane %0d pix_ready not 0 while rst_n is low", lane));
        end
        if (drop_valid[lane] !== 1'b0) begin
          report_error($sformatf("lane %0d drop_valid not 0 while rst_n is low", lane));
        end
      end else if (judge_core && rst_n === 1'b1 && core_reset_edges == 0) begin
        if (!pix_open && pix_ready[lane] !== 1'b0) begin
          report_error($sformatf("lane %0d pix_ready is 0x%0h before RUN is set", lane, pix_ready[lane]));
        end
        if ($isunknown(pix_ready[lane]) || $isunknown(drop_valid[lane])) begin
          report_error($sformatf("lane %0d pix_ready or drop_valid unknown", lane));
        end
      end

      // next pixel, while one on offer stays until it is taken
      pixel_held = pix_valid[lane] === 1'b1 && pix_ready[lane] !== 1'b1;
      if (source_flush) begin
        pix_valid[lane] <= 1'b0;
      end else if (pixel_held) begin
        pix_valid[lane] <= 1'b1;
      end else if (source_next[lane] <= source_last[lane] && source_gap[lane] == 0) begin
        pix_valid[lane]           <= 1'b1;
        pix_data[36*lane +: 36]   <= pixel_image[lane*LANE_STRIDE + source_next[lane]];
      end else begin
        stream_random = next_random(stream_random);
        pix_valid[lane]           <= 1'b0;
        pix_data[36*lane +: 36]   <= {stream_random[3:0], stream_random};
        if (source_gap[lane] > 0) begin
          source_gap[lane]--;
        end
      end

      // sink readiness
      if (sink_hold[lane]) begin
        drop_ready[lane] <= 1'b0;
      end else if (sink_gap[lane] > 0) begin
        drop_ready[lane] <= 1'b0;
        sink_gap[lane]--;
      end else begin
        drop_ready[lane] <= 1'b1;
        if (stream_gaps) begin
          stream_random  = next_random(stream_random);
          sink_gap[lane] = draw_sink_gap(stream_random, gap_mode);
          if (sink_gap[lane] == 1) begin
            short_sink_gaps++;
          end
        end
      end
    end
    source_flush = 1'b0;
  end

  // Window changes are made away from the rising edge
  task automatic set_source(input int lane, input int first, input int last);
    @(negedge clk);
    source_next[lane] = first;
    source_last[lane] = last;
  endtask

  task automatic set_sink(input int lane, input int first, input int last);
    @(negedge clk);
    sink_next[lane] = first;
    sink_last[lane] = last;
  endtask

  // Every lane starts again at A0 of pair 0
  task automatic restart_lanes();
    @(negedge clk);
    restart_windows();
  endtask

  // The source withdraws its pixel at once, as a reset shorter than a
  // clk period may end before the next edge.
  task automatic restart_windows();
    source_flush = 1'b1;
    pix_valid    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      source_next[lane]  = 1;
      source_last[lane]  = pixel_count[lane];
      sink_next[lane]    = 1;
      sink_last[lane]    = drop_count[lane];
      pixels_taken[lane]   = 0;
      codes_seen[lane]     = 0;
      source_gap[lane]     = 0;
      offer_reported[lane] = 0;
    end
  endtask

  task automatic wait_drained(input string what);
    logic busy;
    progress_cycle = cycle;
    forever begin
      @(posedge clk);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sink_next[lane] <= sink_last[lane] || source_next[lane] <= source_last[lane]) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      if (cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (sink_next[lane] <= sink_last[lane]) begin
            $display("lane %0d waits for code %0d of %0d with %0d pixels taken",
                     lane, sink_next[lane], sink_last[lane], source_next[lane] - 1);
          end
        end
        abandon($sformatf("%s: no pixel taken and no code delivered for %0d cycles", what, STALL_LIMIT));
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic wait_code(input int lane, input int index);
    progress_cycle = cycle;
    while (sink_next[lane] <= index) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        abandon($sformatf("lane %0d: no progress toward code %0d for %0d cycles", lane, index, STALL_LIMIT));
      end
    end
  endtask

  task automatic wait_pixel(input int lane, input int index);
    progress_cycle = cycle;
    while (source_next[lane] <= index) begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        abandon($sformatf("lane %0d: pixel %0d not taken for %0d cycles", lane, index, STALL_LIMIT));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Stream runs
  // ------------------------------------------------------------------

  task automatic run_case(input string name, input logic gaps, input logic measure);
    real    rate;
    real    lowest;
    real    start_ns;
    int     slowest;
    load_case(name);
    bring_up();
    stream_gaps = gaps;
    restart_lanes();
    program_tables(1'b1);
    start_ns = $realtime;
    wait_drained(name);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the last code");
    reg_expect(ADDR_CTRL, CTRL_RUN, "CTRL after the case");
    if (gaps) begin
      $display("flow control: %0d cycles with a code held, %0d one-cycle drop_ready gaps, %0d cycles with no pixel offered",
               held_code_cycles, short_sink_gaps, idle_source_cycles);
    end

    if (measure) begin
      lowest  = 2.0;
      slowest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        rate = real'(codes_seen[lane]) / real'(last_code_cycle[lane] - first_code_cycle[lane] + 1);
        $display("lane %0d: %0d codes in cycles %0d to %0d, %0.4f a cycle",
                 lane, codes_seen[lane], first_code_cycle[lane], last_code_cycle[lane], rate);
        if (rate < lowest) begin
          lowest  = rate;
          slowest = lane;
        end
      end
      $display("FIGURE lane_pixels_per_cycle %0.4f", lowest);
      $display("FIGURE traffic_start_ns %0.1f", start_ns);
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
      if (lowest < GOAL_RATE) begin
        report_error($sformatf("lane %0d delivers %0.4f codes a cycle, below %0.2f", slowest, lowest, GOAL_RATE));
      end
    end
  endtask

  // Strong stored errors make a line-buffer word that is written at the
  // wrong time, or to the wrong place, change the codes of the next pair.
  task automatic run_pauses();
    load_case("tables");
    bring_up();
    stream_pauses = 1'b1;
    restart_lanes();
    program_tables(1'b1);
    wait_drained("tables with long pauses");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the last code");
    $display("pauses: %0d cycles with a code held, %0d cycles with no pixel offered",
             held_code_cycles, idle_source_cycles);
  endtask

  // ------------------------------------------------------------------
  // Register run
  // ------------------------------------------------------------------

  task automatic run_regport();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] held;
    logic [11:0] unlisted [0:21];
    unlisted = '{12'h003, 12'h004, 12'h080, 12'h0FF, 12'h124, 12'h125, 12'h1FF, 12'h230,
                 12'h2FF, 12'h318, 12'h3FF, 12'h403, 12'h407, 12'h45F, 12'h460, 12'h4FF,
                 12'h520, 12'h5FF, 12'h600, 12'h7FF, 12'h800, 12'hFFF};
    bring_up();

    // values after reset
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    for (int index = 0; index < TABLE_WORDS; index++) begin
      reg_expect(table_address(index), 32'h0, "table word after reset");
    end

    // every table word, both polarities of every bit
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < TABLE_WORDS; index++) begin
        address = table_address(index);
        value   = pattern(address, 0);
        reg_write_word(address, pass == 0 ? value : ~value);
      end
      for (int index = 0; index < TABLE_WORDS; index++) begin
        address = table_address(index);
        value   = pattern(address, 0);
        reg_expect(address, stored_value(address, pass == 0 ? value : ~value), "table word read-back");
      end
    end

    // every field value of one MAP word
    for (int field = 0; field < 32; field++) begin
      reg_write_word(12'h20B, 32'hFFFF_FFE0 | field);
      reg_expect(12'h20B, (field > 23) ? 32'd23 : field, "MAP field value");
    end
    reg_write_word(12'h20B, ~pattern(12'h20B, 0));

    // unlisted addresses and read-only registers
    for (int index = 0; index < 22; index++) begin
      reg_write_word(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0, "unlisted address");
    end
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int index = 0; index < TABLE_WORDS; index++) begin
      address = table_address(index);
      reg_expect(address, stored_value(address, ~pattern(address, 0)), "table word after writes elsewhere");
    end

    // CTRL fields
    reg_write_word(ADDR_CTRL, 32'h0000_0004);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL bit 2 reads 0");
    reg_write_word(ADDR_CTRL, CTRL_PAGE_START);
    reg_expect(ADDR_CTRL, 32'h0, "PAGE_START reads 0");
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, CTRL_RUN, "CTRL after writing all ones");

    // table writes are ignored while RUN is set
    for (int index = 0; index < TABLE_WORDS; index++) begin
      address = table_address(index);
      reg_write_word(address, pattern(address, 1));
    end
    for (int index = 0; index < TABLE_WORDS; index++) begin
      address = table_address(index);
      reg_expect(address, stored_value(address, ~pattern(address, 0)), "table write while RUN is 1");
    end
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after clearing RUN");

    // a busy lane with RUN at 0 holds the tables and ignores PAGE_START
    load_case("workload");
    program_tables(1'b1);
    set_sink(2, 1, PAIR_PIXELS);
    set_source(2, 1, 3000);
    wait_pixel(2, 3000);
    repeat (200) @(posedge clk);
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS with lane 2 inside a pair");
    reg_read_word(12'h501, held);
    reg_write_word(12'h501, held ^ 32'h0FFF_F000);
    reg_expect(12'h501, held, "table write while lane 2 is busy");
    reg_read_word(12'h213, held);
    reg_write_word(12'h213, (held == 32'h0) ? 32'd7 : 32'h0);
    reg_expect(12'h213, held, "table write while lane 2 is busy");
    reg_write_word(ADDR_CTRL, CTRL_PAGE_START);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after PAGE_START while busy");
    reg_write_word(ADDR_CTRL, CTRL_RUN);
    set_source(2, 3001, PAIR_PIXELS);
    wait_drained("lane 2 pair 0");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after lane 2 drained");

    // PAGE_START in a write that sets RUN is ignored, so pair 1 follows
    reg_write_word(ADDR_CTRL, CTRL_RUN | CTRL_PAGE_START);
    set_sink(2, PAIR_PIXELS + 1, 2 * PAIR_PIXELS);
    set_source(2, PAIR_PIXELS + 1, 2 * PAIR_PIXELS);
    wait_drained("lane 2 pair 1");

    // PAGE_START with RUN at 0 and every lane idle restarts at pair 0
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_write_word(ADDR_CTRL, CTRL_PAGE_START);
    reg_write_word(ADDR_CTRL, CTRL_RUN);
    set_sink(2, 1, PAIR_PIXELS);
    set_source(2, 1, PAIR_PIXELS);
    wait_drained("lane 2 pair 0 after PAGE_START");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // Reset runs
  // ------------------------------------------------------------------

  task automatic assert_reset(input int kind);
    if (kind == CORE_RESET) begin
      rst_n = 1'b0;
    end else begin
      reg_rst_n = 1'b0;
    end
  endtask

  task automatic release_reset(input int kind);
    if (kind == CORE_RESET) begin
      rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
    end
    release_ns = $realtime;
  endtask

  int outcome_before;
  int outcome_after;
  int outcome_abort;
  int outcome_cut;

  // One transfer cut by one domain's reset in reg_clk cycle cut after its
  // request, then a transfer in the first cycle after the reset ends.
  task automatic sweep_point(input int kind, input logic write, input int cut, input int hold);
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [31:0] value_x;
    logic [31:0] value_y;
    logic [31:0] value_z;
    logic [31:0] first;
    logic [31:0] second;
    int          status;
    real         ack_ns;
    string       where;

    where     = $sformatf("%s reset in cycle %0d of a %s, held %0d cycles",
                          kind == CORE_RESET ? "core" : "port", cut, operation_name(write), hold);
    address_a = 12'h100 + 12'(2 * (cut % 18));
    address_b = address_a + 12'h001;
    value_x   = (stored_value(address_a, pattern(address_a, 2 + cut)) | 32'h1) & ~32'h2;
    value_y   = stored_value(address_a, ~value_x);
    value_z   = stored_value(address_b, pattern(address_b, 3 + cut)) | 32'h1;
    reg_write_word(address_a, value_x);
    reg_write_word(address_b, value_z);
    ack_ns = 0.0;

    fork
      begin
        reg_transfer(write, address_a, value_y, first, status);
        ack_ns = transfer_ack_ns;
      end
      begin
        @(posedge reg_req);
        repeat (cut) @(posedge reg_clk);
        #(3.0 + 4.0 * (cut % 4));
        assert_reset(kind);
        repeat (hold) @(posedge reg_clk);
        #(13.0 - 2.0 * (cut % 3));
        release_reset(kind);
      end
    join

    // after a core reset the first read is of ID, which no replayed or
    // stale acknowledge can imitate
    if (kind == CORE_RESET) begin
      reg_expect(ADDR_ID, ID_VALUE, {where, ", ID read in the first cycle after"});
    end
    reg_read_word((write || kind == CORE_RESET) ? address_a : address_b, second);

    // outcome counts
    if (status == TRANSFER_CUT) begin
      outcome_cut++;
    end else if (first === ABORT_WORD) begin
      outcome_abort++;
    end else if (ack_ns > release_ns) begin
      outcome_after++;
    end else begin
      outcome_before++;
    end

    if (kind == CORE_RESET) begin
      if (status != TRANSFER_ACKED) begin
        report_error({where, ": the transfer got no acknowledge"});
      end else if (write) begin
        if (first !== 32'h0 && first !== ABORT_WORD) begin
          report_error($sformatf("%s: write acknowledged with 0x%08h", where, first));
        end
        if (second !== 32'h0 && second !== value_y) begin
          report_error($sformatf("%s: register reads 0x%08h, expected 0 or 0x%08h", where, second, value_y));
        end
        if (second === value_y && (first !== 32'h0 || ack_ns < release_ns)) begin
          report_error({where, ": the write survived the reset"});
        end
      end else begin
        if (first !== value_x && first !== 32'h0 && first !== ABORT_WORD) begin
          report_error($sformatf("%s: read returned 0x%08h, expected 0x%08h, 0 or the abort word",
                                 where, first, value_x));
        end
        if (first === 32'h0 && ack_ns < release_ns) begin
          report_error({where, ": read returned the reset value before the reset ended"});
        end
        if (second !== 32'h0) begin
          report_error($sformatf("%s: register 0x%03h kept 0x%08h through the core reset", where, address_a, second));
        end
      end
    end else begin
      if (write) begin
        if (status == TRANSFER_ACKED && first !== 32'h0) begin
          report_error($sformatf("%s: write acknowledged with 0x%08h", where, first));
        end
        if (second !== value_x && second !== value_y) begin
          report_error($sformatf("%s: register reads 0x%08h, expected whole 0x%08h or 0x%08h",
                                 where, second, value_x, value_y));
        end
        if (status == TRANSFER_ACKED && second !== value_y) begin
          report_error($sformatf("%s: acknowledged write lost, register reads 0x%08h", where, second));
        end
      end else begin
        if (status == TRANSFER_ACKED && first !== value_x) begin
          report_error($sformatf("%s: read returned 0x%08h, expected 0x%08h", where, first, value_x));
        end
        if (second !== value_z) begin
          report_error($sformatf("%s: next read returned 0x%08h, expected 0x%08h", where, second, value_z));
        end
      end
    end
    if (kind == PORT_RESET) begin
      reg_expect(write ? ADDR_ID : address_a, write ? ID_VALUE : value_x, {where, ", read after"});
    end
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    int          write_cycles;
    int          read_cycles;
    bring_up();

    // transfer lengths with both domains running and the port settled
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write_word(12'h100, 32'h1);
    write_cycles = transfer_cycles;
    reg_read_word(12'h100, value);
    read_cycles = transfer_cycles;
    $display("transfer lengths: write %0d, read %0d reg_clk cycles", write_cycles, read_cycles);
    outcome_before = 0;
    outcome_after  = 0;
    outcome_abort  = 0;
    outcome_cut    = 0;

    for (int kind = CORE_RESET; kind <= PORT_RESET; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int cut = 0; cut <= ((write != 0) ? write_cycles : read_cycles) + 1; cut++) begin
          for (int hold = 1; hold <= 9; hold += 8) begin
            sweep_point(kind, write[0], cut, hold);
          end
        end
      end
    end
    $display("sweep outcomes: %0d acknowledged before the reset ended, %0d after it, %0d aborted, %0d cut",
             outcome_before, outcome_after, outcome_abort, outcome_cut);
  endtask

  task automatic run_reset_traffic();
    logic [31:0] value;
    int          status;
    real         ack_ns;
    load_case("workload");
    bring_up();
    restart_lanes();
    program_tables(1'b1);

    // register-port reset cutting a read, then a write, in mid-traffic
    wait_code(0, 2500);
    fork
      reg_transfer(1'b0, 12'h300, 32'h0, value, status);
      begin
        @(posedge reg_req);
        repeat (3) @(posedge reg_clk);
        #5.0;
        assert_reset(PORT_RESET);
        repeat (4) @(posedge reg_clk);
        #9.0;
        release_reset(PORT_RESET);
      end
    join
    reg_expect(ADDR_CTRL, CTRL_RUN, "CTRL read in the first cycle after a port reset");
    reg_expect(ADDR_STATUS, 32'hF, "STATUS in mid-traffic");
    if (status == TRANSFER_ACKED && value !== programmed_value(12'h300)) begin
      report_error($sformatf("read cut by a port reset returned 0x%08h", value));
    end
    fork
      reg_transfer(1'b1, 12'h301, 32'h0000_5A5A, value, status);
      begin
        @(posedge reg_req);
        repeat (5) @(posedge reg_clk);
        #11.0;
        assert_reset(PORT_RESET);
        repeat (2) @(posedge reg_clk);
        #4.0;
        release_reset(PORT_RESET);
      end
    join
    reg_expect(12'h301, programmed_value(12'h301), "table word after a write cut while RUN is 1");

    // core reset in mid-row of pair 1
    wait_code(0, PAIR_PIXELS + 2900);
    #(0.37 * clk_period_ns);
    assert_reset(CORE_RESET);
    restart_lanes();
    #300.0;
    fork
      begin
        reg_transfer(1'b1, 12'h100, 32'h00C3_A5F0, value, status);
        ack_ns = transfer_ack_ns;
      end
      begin
        #700.0;
        release_reset(CORE_RESET);
      end
    join
    if (status != TRANSFER_ACKED || value !== 32'h0 || ack_ns < release_ns) begin
      report_error($sformatf("write raised in core reset: status %0d, data 0x%08h, acknowledge at %0.1f ns, reset ended %0.1f ns",
                             status, value, ack_ns, release_ns));
    end
    reg_expect(12'h100, 32'h00C3_A5F0, "write raised while the core was in reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");

    // restart from A0 of pair 0 without PAGE_START
    program_tables(1'b0);
    wait_drained("restart after the core reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the restarted case");
  endtask

  // The port learns of a core reset through a two-flop synchronizer on
  // reg_clk, so a request raised within three reg_clk cycles of the reset's
  // start is raised near it and may be aborted. It is then repeated once.
  int follow_aborts;

  task automatic follow_expect(input logic [11:0] address, input logic [31:0] expected,
                               input real reset_ns, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value === ABORT_WORD && request_ns - reset_ns < 3.0 * REG_PERIOD_NS) begin
      follow_aborts++;
      reg_read_word(address, value);
    end
    if (value !== expected) begin
      report_error($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // One transfer with a core reset of width_ns that starts offset_ns after
  // the request rises, or before it when negative. A write goes to a table
  // word, a read to ID, so neither the reset value nor another transfer's
  // data can pass for the outcome.
  task automatic short_point(input logic write, input real offset_ns, input real width_ns, input int index);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int          status;
    real         ack_ns;
    real         reset_ns;
    string       where;

    address = 12'h100 + 12'(2 * (index % 18));
    value   = stored_value(address, pattern(address, 40 + index)) | 32'h1;
    where   = $sformatf("core reset of %0.1f ns from %0.1f ns after the request of a %s",
                        width_ns, offset_ns, operation_name(write));
    ack_ns  = 0.0;

    @(negedge reg_clk);
    fork
      begin
        repeat (2) @(negedge reg_clk);
        reg_transfer(write, write ? address : ADDR_ID, value, first, status);
        ack_ns = transfer_ack_ns;
      end
      begin
        #(2.0 * REG_PERIOD_NS + offset_ns);
        rst_n    = 1'b0;
        reset_ns = $realtime;
        #(width_ns);
        rst_n      = 1'b1;
        release_ns = $realtime;
      end
    join

    // a late acknowledge of the cut transfer would close the next request
    // with that transfer's data
    if (write) begin
      follow_expect(ADDR_ID, ID_VALUE, reset_ns, {where, ", ID read after"});
      reg_read_word(address, second);
    end else begin
      follow_expect(ADDR_CTRL, 32'h0, reset_ns, {where, ", CTRL read after"});
    end

    // outcome counts
    if (status != TRANSFER_ACKED) begin
      outcome_cut++;
    end else if (first === ABORT_WORD) begin
      outcome_abort++;
    end else if (ack_ns > release_ns) begin
      outcome_after++;
    end else begin
      outcome_before++;
    end

    if (status != TRANSFER_ACKED) begin
      report_error({where, ": the transfer got no acknowledge"});
    end else if (write) begin
      if (first !== 32'h0 && first !== ABORT_WORD) begin
        report_error($sformatf("%s: write acknowledged with 0x%08h", where, first));
      end
      if (second !== 32'h0 && second !== value) begin
        report_error($sformatf("%s: register reads 0x%08h, expected 0 or 0x%08h", where, second, value));
      end
      if (second === value && first === ABORT_WORD) begin
        report_error({where, ": the aborted write took effect after the reset"});
      end
      if (second === value && first === 32'h0 && ack_ns < release_ns) begin
        report_error({where, ": the write survived the reset"});
      end
    end else if (first !== ID_VALUE && first !== ABORT_WORD) begin
      report_error($sformatf("%s: ID read returned 0x%08h, expected 0x%08h or the abort word",
                             where, first, ID_VALUE));
    end
  endtask

  // Core resets from under one clk period to three, at offsets that step
  // through every phase of a write and of a read, from before the request
  // to after the acknowledge has fallen.
  task automatic run_reset_short();
    real widths [5];
    int  write_cycles;
    int  read_cycles;
    int  index;
    real last_ns;
    logic [31:0] value;
    widths = '{1.3, 4.1, 7.8, 11.7, 23.4};
    bring_up();

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write_word(12'h100, 32'h1);
    write_cycles = transfer_cycles;
    reg_read_word(ADDR_ID, value);
    read_cycles = transfer_cycles;
    outcome_before = 0;
    outcome_after  = 0;
    outcome_abort  = 0;
    outcome_cut    = 0;
    follow_aborts  = 0;

    index = 0;
    for (int write = 1; write >= 0; write--) begin
      last_ns = REG_PERIOD_NS * (((write != 0) ? write_cycles : read_cycles) + 1);
      for (int width = 0; width < 5; width++) begin
        for (real offset = -35.0 + 0.9 * width; offset < last_ns; offset += 4.3) begin
          short_point(write[0], offset, widths[width], index);
          index++;
        end
      end
    end
    $display("short resets: %0d points, %0d acknowledged before the reset ended, %0d after it, %0d aborted, %0d next requests aborted",
             index, outcome_before, outcome_after, outcome_abort, follow_aborts);
  endtask

  // One core reset of width clk periods with codes in flight, at phase
  // within a clk period, once the lane has delivered code_index (or taken
  // pixel_index), with the sinks in hold stalled beforehand so that their
  // lanes stand still with a full output skid. The lanes then restart at
  // A0 of pair 0, and every code after the restart is compared. With limit
  // above 0 the source stops after that pixel until the next reset.
  task automatic flight_point(input int lane, input int code_index, input int pixel_index,
                              input logic [LANES-1:0] hold, input real phase, input real width,
                              input logic page_start, input int limit);
    if (code_index > 0) begin
      wait_code(lane, code_index);
    end else begin
      wait_pixel(lane, pixel_index);
    end
    if (hold != '0) begin
      sink_hold = hold;
      repeat (12) @(posedge clk);
    end
    @(posedge clk);
    #(phase * clk_period_ns);
    $display("reset of %0.2f clk periods: lane %0d has delivered %0d codes and taken %0d pixels, sinks held 0x%0h",
             width, lane, sink_next[lane] - 1, source_next[lane] - 1, hold);
    rst_n = 1'b0;
    restart_windows();
    sink_hold = '0;
    if (limit > 0) begin
      for (int other = 0; other < LANES; other++) begin
        source_last[other] = limit;
      end
    end
    #(width * clk_period_ns);
    rst_n      = 1'b1;
    release_ns = $realtime;
    repeat (32) @(posedge clk);
    program_tables(page_start);
  endtask

  task automatic run_reset_flight();
    load_case("workload");
    bring_up();
    restart_lanes();
    program_tables(1'b1);

    // mid-row, first L steps with no code out yet, end of pair 0, start
    // of pair 1
    flight_point(0, 2501,              0,           4'b0000, 0.30, 0.40, 1'b0, 7);
    flight_point(2, 0,                 7,           4'b0000, 0.55, 1.00, 1'b1, 0);
    flight_point(1, 0,                 PAIR_PIXELS, 4'b0000, 0.80, 1.60, 1'b0, 0);
    flight_point(3, PAIR_PIXELS + 1,   0,           4'b0000, 0.15, 2.50, 1'b1, 0);

    // stalled lanes with full output skids, then a long reset
    flight_point(2, PAIR_PIXELS + 450, 0,           4'b0110, 0.45, 3.30, 1'b0, 0);
    flight_point(0, 9,                 0,           4'b1001, 0.65, 0.25, 1'b1, 0);
    flight_point(1, 3000,              0,           4'b0000, 0.35, 24.0, 1'b0, 0);

    wait_drained("restart after the last in-flight reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the restarted case");
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, "", 0);
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    judge_core     = 1'b0;
    judge_reg      = 1'b0;
    pix_open       = 1'b0;
    cycle          = 0;
    bench_errors   = 0;
    finished       = 1'b0;
    abandoned      = 1'b0;
    resumed        = 1'b0;
    first_error    = "";
    progress_cycle = 0;
    stream_gaps    = 1'b0;
    stream_pauses  = 1'b0;
    sink_hold      = '0;
    codes_checked      = 0;
    transfers_made     = 0;
    held_code_cycles   = 0;
    short_sink_gaps    = 0;
    idle_source_cycles = 0;
    source_flush   = 1'b0;
    gap_mode       = 0;
    table_count    = 0;
    core_reset_edges = 0;
    port_reset_edges = 0;
    transfer_cycles  = 0;
    transfer_ack_ns  = 0.0;
    request_ns       = 0.0;
    release_ns       = 0.0;
    pix_valid  = '0;
    pix_data   = '0;
    drop_ready = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_count[lane]      = 0;
      drop_count[lane]       = 0;
      source_next[lane]      = 1;
      source_last[lane]      = 0;
      sink_next[lane]        = 1;
      sink_last[lane]        = 0;
      pixels_taken[lane]     = 0;
      codes_seen[lane]       = 0;
      first_code_cycle[lane] = 0;
      last_code_cycle[lane]  = 0;
      source_gap[lane]       = 0;
      sink_gap[lane]         = 0;
      offer_reported[lane]   = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("part=%s", part_name)) begin
      part_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stream_random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    bus_random    = 32'h6C07_8965 ^ seed;
    if (stream_random == 0) begin
      stream_random = 32'h1;
    end
    $display("run: test=%s part=%s seed=%0d clk period %0.4f ns", test_name, part_name, seed, clk_period_ns);

    watchdog_ns = 2.0e6;
    fork
      begin
        #(watchdog_ns);
        abandon($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload", "backpressure", "tables", "lag", "planes": begin
        run_case(test_name == "backpressure" ? "workload" : test_name,
                 test_name == "backpressure", test_name == "workload");
      end
      "pauses": begin
        run_pauses();
      end
      "regport": begin
        run_regport();
      end
      "resets": begin
        if (part_name == "sweep" || part_name == "") begin
          run_reset_sweep();
        end
        if (part_name == "short" || part_name == "") begin
          run_reset_short();
        end
        if (part_name == "traffic" || part_name == "") begin
          run_reset_traffic();
        end
        if (part_name == "flight" || part_name == "") begin
          run_reset_flight();
        end
        if (part_name != "sweep" && part_name != "short" && part_name != "traffic"
            && part_name != "flight" && part_name != "") begin
          abandon($sformatf("unknown part '%s' of the resets run", part_name));
        end
      end
      default: begin
        abandon($sformatf("unknown test '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
