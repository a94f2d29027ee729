// ------------------------------------------------------------------
// xcheck_tb.sv: known control outputs after reset and in traffic
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int          LANES          = 4;
  localparam real         CLK_PERIOD_NS  = 7.8125;
  localparam real         REG_PERIOD_NS  = 20.0;
  localparam real         REG_PHASE_NS   = 1.7;
  localparam int          RESET_CYCLES   = 8;
  localparam int          SETTLE_CYCLES  = 8;
  localparam int          PIXELS         = 64;
  localparam int          DRAIN_CYCLES   = 400;
  localparam int          STREAM_LIMIT   = 4000;
  localparam int          ACK_LIMIT      = 64;
  localparam int          REPORT_LIMIT   = 10;
  localparam logic [31:0] ID_VALUE       = 32'h4854_5300 + LANES;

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
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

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
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  logic   judging;
  int     unknown_samples;
  int     reports;
  int     samples;
  int     codes_seen [LANES];
  int     pixels_taken [LANES];
  string  phase;

  task automatic unknown(input string what, input string value);
    unknown_samples++;
    if (reports < REPORT_LIMIT) begin
      $display("%0.1f ns, %s: %s is %s", $realtime, phase, what, value);
      reports++;
    end
  endtask

  always @(posedge clk) begin
    if (judging) begin
      samples++;
      if ($isunknown(pix_ready)) begin
        unknown("pix_ready", $sformatf("%b", pix_ready));
      end
      if ($isunknown(drop_valid)) begin
        unknown("drop_valid", $sformatf("%b", drop_valid));
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", $sformatf("%b", scan_out));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (drop_valid[lane] === 1'b1 && $isunknown(drop_code[16*lane +: 16])) begin
          unknown($sformatf("drop_code of lane %0d while drop_valid", lane),
                  $sformatf("%b", drop_code[16*lane +: 16]));
        end
        if (drop_valid[lane] === 1'b1 && drop_ready[lane] === 1'b1) begin
          codes_seen[lane]++;
        end
        if (pix_valid[lane] === 1'b1 && pix_ready[lane] === 1'b1) begin
          pixels_taken[lane]++;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (judging) begin
      if ($isunknown(reg_ack)) begin
        unknown("reg_ack", $sformatf("%b", reg_ack));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown("reg_rdata while reg_ack", $sformatf("%b", reg_rdata));
      end
    end
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  int failures;

  task automatic failure(input string text);
    failures++;
    $display("%0.1f ns, %s: %s", $realtime, phase, text);
  endtask

  // One four-phase transfer, driven on the falling edge of reg_clk
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      failure($sformatf("no acknowledge for address 0x%03h within %0d cycles", address, ACK_LIMIT));
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      failure($sformatf("reg_ack stayed high after the transfer of 0x%03h", address));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  // ------------------------------------------------------------------
  // Pixel source and drop-code sink
  // ------------------------------------------------------------------

  logic [31:0] random;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // pseudo-random color of one pixel of one lane
  function automatic logic [35:0] color(input int lane, input int index);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (32'(lane) * 32'd4096 + 32'(index) + 32'd1);
    value = next_random(value ^ (value >> 15));
    return {value[7:4], value};
  endfunction

  // Each lane takes its pixels in the order A0 B0 A1 B1 and holds a pixel
  // until it is taken, and the sink holds off now and then.
  task automatic stream();
    int waiting;
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        pix_valid[lane]         = pixels_taken[lane] < PIXELS;
        pix_data[36*lane +: 36] = pix_valid[lane] ? color(lane, pixels_taken[lane]) : 36'd0;
        random                  = next_random(random);
        drop_ready[lane]        = random[2:0] != 3'd0;
        if (pix_valid[lane]) begin
          waiting++;
        end
      end
    end while (waiting > 0 && cycles < STREAM_LIMIT);
    if (waiting > 0) begin
      failure($sformatf("the lanes took no more pixels after %0d cycles", cycles));
    end
    pix_valid  = '0;
    drop_ready = '1;
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    // every input at a known value, both resets asserted
    judging         = 1'b0;
    unknown_samples = 0;
    reports         = 0;
    samples         = 0;
    failures        = 0;
    random          = 32'h1D87_2B41;
    phase           = "reset";
    rst_n           = 1'b0;
    reg_rst_n       = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    pix_valid       = '0;
    pix_data        = '0;
    drop_ready      = '1;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      codes_seen[lane]   = 0;
      pixels_taken[lane] = 0;
    end

    // both resets applied, then released one after the other
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // a few cycles after release
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    phase   = "idle after reset";
    judging = 1'b1;
    repeat (4 * SETTLE_CYCLES) @(posedge clk);

    // a few registers, then a page start and RUN
    phase = "register writes";
    transfer(1'b0, 12'h002, 32'h0, value);
    if (value !== ID_VALUE) begin
      failure($sformatf("ID read 0x%08h, expected 0x%08h", value, ID_VALUE));
    end
    write_word(12'h100, 32'h0012_34F0);
    write_word(12'h101, 32'h0000_0400);
    write_word(12'h200, 32'h0000_0003);
    write_word(12'h303, 32'h0000_3210);
    write_word(12'h40C, 32'h0401_0040);
    write_word(12'h500, 32'h0800_0800);
    write_word(12'h000, 32'h0000_0002);
    write_word(12'h000, 32'h0000_0001);

    // pixels flow
    phase = "pixels";
    stream();
    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    transfer(1'b0, 12'h001, 32'h0, value);

    // verdict
    judging = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d pixels taken, %0d drop codes", lane, pixels_taken[lane], codes_seen[lane]);
      if (pixels_taken[lane] != PIXELS || codes_seen[lane] == 0) begin
        failure($sformatf("lane %0d took %0d of %0d pixels and gave %0d codes", lane,
                          pixels_taken[lane], PIXELS, codes_seen[lane]));
      end
    end
    $display("%0d core cycles judged, %0d unknown samples", samples, unknown_samples);
    if (unknown_samples > 0 || failures > 0) begin
      $error("%0d unknown samples, %0d failures", unknown_samples, failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
