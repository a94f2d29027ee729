// ------------------------------------------------------------------
// scan_tb.sv: shift of a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int  CHAINS       = 18;
  localparam int  MAX_CYCLES   = 8192;
  localparam int  MARGIN       = 16;
  localparam int  MIN_COMPARED = 64;
  localparam real PERIOD_NS    = 40.0;

  // The tester drives scan_in and strobes scan_out at the limits of the
  // shift constraints, 30% of the period after and before the rising edge.
  localparam real DRIVE_NS     = 0.30 * PERIOD_NS;
  localparam real STROBE_NS    = 0.70 * PERIOD_NS;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic [3:0]    pix_valid;
  logic [143:0]  pix_data;
  logic [3:0]    pix_ready;
  logic [3:0]    drop_valid;
  logic [63:0]   drop_code;
  logic [3:0]    drop_ready;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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
  // Chain table and patterns
  // ------------------------------------------------------------------

  int    flops   [CHAINS];
  int    falling [CHAINS];
  int    latency [CHAINS];
  string domain  [CHAINS];
  int    cycles;

  logic  pattern  [CHAINS][MAX_CYCLES];
  logic  captured [CHAINS][MAX_CYCLES];

  // The falling-edge head of a chain takes scan_in half a period after the
  // rising edge, in the cycle that drives it, so a chain that starts with
  // falling-edge flops passes its pattern out one cycle before its flop count.
  task automatic read_chains(input string path);
    int file;
    int index;
    int count;
    int fall;
    string name;
    int longest;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open the chain table %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d %s\n", index, count, fall, name) == 4) begin
      if (index < 0 || index >= CHAINS || flops[index] != 0) begin
        $fatal(1, "scan_tb: chain %0d listed twice or out of range", index);
      end
      flops[index]   = count;
      falling[index] = fall;
      domain[index]  = name;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flops[chain] == 0) begin
        $fatal(1, "scan_tb: chain %0d missing from %s", chain, path);
      end
      latency[chain] = flops[chain] - (falling[chain] > 0 ? 1 : 0);
      if (latency[chain] > longest) begin
        longest = latency[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
  endtask

  // Pseudo-random bits from a 31-bit LFSR of each chain's own seed, each
  // followed by its complement, so that every flop differs from at least one
  // neighbour at every cycle and no run is longer than two.
  task automatic make_patterns();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234_5677 ^ (31'(chain) * 31'h0193_1F4B);
      for (int cycle = 0; cycle < cycles; cycle += 2) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][cycle]     = state[0];
        pattern[chain][cycle + 1] = ~state[0];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2.0 - DRIVE_NS);
      clk     = 1'b0;
      reg_clk = 1'b0;
      #(STROBE_NS - PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS - STROBE_NS);
    end
  endtask

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (captured[chain][cycle] !== pattern[chain][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(input int chain);
    int count;
    count = 0;
    for (int cycle = latency[chain]; cycle < cycles; cycle++) begin
      if ($isunknown(captured[chain][cycle])) begin
        count++;
      end
    end
    return count;
  endfunction

  // On a failure, the delay at which the output matches the pattern best
  // tells a lost or extra stage from a broken chain.
  function automatic string diagnosis(input int chain);
    int  best_delay;
    real best_share;
    real share;
    best_delay = -1;
    best_share = 1.0;
    for (int delay = 1; delay + MIN_COMPARED <= cycles; delay++) begin
      share = real'(mismatches(chain, delay)) / real'(cycles - delay);
      if (share < best_share) begin
        best_share = share;
        best_delay = delay;
      end
    end
    if (best_share == 0.0) begin
      return $sformatf("pattern comes out after %0d cycles", best_delay);
    end
    return $sformatf("no delay passes the pattern, closest %0d cycles with %0.1f%% of bits wrong",
                     best_delay, 100.0 * best_share);
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  int failed;

  task automatic judge();
    int wrong;
    int unknown;
    failed = 0;
    $display("chain  domain    flops  falling  latency  compared  wrong  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong   = mismatches(chain, latency[chain]);
      unknown = unknowns(chain);
      $display("%5d  %s  %5d  %7d  %7d  %8d  %5d  %7d  %s", chain, padded(domain[chain], 8), flops[chain],
               falling[chain], latency[chain], cycles - latency[chain], wrong, unknown,
               (wrong == 0 && unknown == 0) ? "pass" : "FAIL");
      if (wrong != 0 || unknown != 0) begin
        failed++;
        $display("       chain %0d: %s", chain, diagnosis(chain));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    string path;

    // shift mode, with every reset held inactive by the tester
    clk        = 1'b0;
    reg_clk    = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_n      = 1'b1;
    reg_rst_n  = 1'b1;
    scan_in    = '0;
    pix_valid  = '0;
    pix_data   = '0;
    drop_ready = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=FILE");
    end
    read_chains(path);
    make_patterns();
    $display("shifting %0d cycles of %0.1f ns through %0d chains", cycles, PERIOD_NS, CHAINS);

    #(PERIOD_NS / 2.0);
    shift();
    judge();

    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
