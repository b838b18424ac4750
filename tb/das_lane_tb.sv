// ===========================================================================
// das_lane_tb.sv   Lane testbench against the reference model cases
// ===========================================================================

`timescale 1ns / 1ps

module das_lane_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int MAX_RECORDS   = 8192;
  localparam int LATENCY_LIMIT = 40;
  localparam int SLOT_CYCLES   = 8;
  localparam int REPORT_LIMIT  = 16;
  localparam int SCAN_LONGEST  = 4096;
  localparam int SCAN_CONFIRM  = 64;

  // ===========================================================================
  // Clock and ports
  // ===========================================================================

  real period_ns = 8.695;

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst_n     = 1'b1;
  logic        in_valid  = 1'b0;
  logic        in_start  = 1'b0;
  logic        in_first  = 1'b0;
  logic        in_last   = 1'b0;
  logic [9:0]  in_addr   = '0;
  logic [11:0] in_xi     = '0;
  logic [11:0] in_xq     = '0;
  logic [11:0] in_yi     = '0;
  logic [11:0] in_yq     = '0;
  logic [2:0]  cfg_alpha = '0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [1:0]  scan_in   = '0;

  logic        in_ready;
  logic        out_valid;
  logic        out_start;
  logic        out_last;
  logic [9:0]  out_addr;
  logic [23:0] out_phase;
  logic [1:0]  scan_out;

  das_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_start  (in_start),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_addr   (in_addr),
    .in_xi     (in_xi),
    .in_xq     (in_xq),
    .in_yi     (in_yi),
    .in_yq     (in_yq),
    .cfg_alpha (cfg_alpha),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_last  (out_last),
    .out_addr  (out_addr),
    .out_phase (out_phase),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  int unsigned random_state = 32'h6C8E9CF5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ===========================================================================
  // Test case
  // ===========================================================================

  string case_name = "basic";

  logic [63:0] in_mem  [0:MAX_RECORDS];
  logic [35:0] out_mem [0:MAX_RECORDS];
  int          records = 0;

  task automatic load_case();
    string prefix;

    prefix = {"tests/cases/lane_", case_name};
    in_mem[0]  = '1;
    out_mem[0] = '1;
    $readmemh({prefix, ".in.hex"}, in_mem);
    $readmemh({prefix, ".out.hex"}, out_mem);
    if (in_mem[0] == '1 || out_mem[0] == '1) begin
      fail({"case files ", prefix, ".* missing or unreadable"});
      return;
    end
    if (in_mem[0] != 64'(out_mem[0]) || in_mem[0] == 0 || in_mem[0] >= MAX_RECORDS) begin
      fail($sformatf("case %s: %0d gates, %0d results", case_name, in_mem[0], out_mem[0]));
      return;
    end
    records = int'(in_mem[0]);
    $display("case lane_%s: %0d gates", case_name, records);
  endtask

  // ===========================================================================
  // Driver and monitor
  // ===========================================================================

  bit     use_gaps        = 1'b0;
  longint cycle           = 0;
  int     next_record     = 0;
  int     accepted        = 0;
  int     results         = 0;
  int     total_results   = 0;
  int     wrong_results   = 0;
  longint accept_cycle    [MAX_RECORDS] = '{default: 0};
  longint last_accept     = -1;
  int     worst_latency   = 0;
  int     closest_spacing = 1 << 30;
  int     gap_left        = 0;
  int     reset_cycles    = 0;
  int     since_release   = 0;
  bit     ready_seen      = 1'b0;
  longint last_ready      = 0;
  bit     offering        = 1'b0;
  bit     scanning        = 1'b0;

  task automatic offer(input logic [63:0] record);
    offering   = 1'b1;
    in_valid  <= 1'b1;
    in_first  <= record[63];
    in_start  <= record[62];
    in_last   <= record[61];
    in_addr   <= record[57:48];
    in_xi     <= record[47:36];
    in_xq     <= record[35:24];
    in_yi     <= record[23:12];
    in_yq     <= record[11:0];
  endtask

  // Random data with in_valid set only in cycles where in_ready must be low
  task automatic offer_noise();
    logic [63:0] record;
    bit          ready_next;

    record     = {next_random(), next_random()};
    ready_next = !ready_seen || (cycle + 1 - last_ready) % SLOT_CYCLES == 0;
    offer(record);
    offering  = 1'b0;
    in_valid <= !ready_next && next_random() % 2 == 0;
  endtask

  task automatic drive_next();
    logic [63:0] record;

    offering = 1'b0;
    if (next_record >= records) begin
      in_valid <= 1'b0;
      return;
    end
    record = in_mem[next_record + 1];

    // cfg_alpha changes only with no gate in flight
    if (record[60:58] != cfg_alpha) begin
      in_valid <= 1'b0;
      if (accepted == results) cfg_alpha <= record[60:58];
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
      offer_noise();
      return;
    end
    offer(record);
  endtask

  task automatic check_result();
    logic [35:0] expected;
    logic [35:0] seen;
    int          latency;

    if (results >= accepted) begin
      fail("out_valid without an accepted gate");
      return;
    end
    expected = out_mem[results + 1];
    seen     = {out_start, out_last, out_addr, out_phase};
    latency  = int'(cycle - accept_cycle[results]);
    if (latency > worst_latency) worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("gate %0d: latency %0d cycles", results, latency));
    if (seen !== expected) begin
      wrong_results++;
      if (wrong_results <= REPORT_LIMIT)
        fail($sformatf("gate %0d: start %b last %b addr %0d phase %h, expected start %b last %b addr %0d phase %h",
                       results, seen[35], seen[34], seen[33:24], seen[23:0],
                       expected[35], expected[34], expected[33:24], expected[23:0]));
      else
        errors++;
    end
    results++;
    total_results++;
  endtask

  // Cycle 0 follows the first rising edge of clk that finds rst_n high. A
  // gate offered in cycle 0 must be taken, and the decoy offered before that
  // edge never.
  task automatic check_ready();
    if (since_release == 1 && in_ready)
      fail("in_ready high in the cycle that ends at the first edge after reset");
    if (since_release == 2 && !(in_ready && in_valid && offering && next_record == 0))
      fail("gate 0 not accepted in cycle 0 after the release");
    if (in_ready) begin
      if (ready_seen && cycle - last_ready != SLOT_CYCLES)
        fail($sformatf("in_ready %0d cycles after the previous one", cycle - last_ready));
      if (!ready_seen && since_release > SLOT_CYCLES + 1)
        fail($sformatf("in_ready first high %0d cycles after reset", since_release));
      ready_seen = 1'b1;
      last_ready = cycle;
    end else if (ready_seen && cycle - last_ready == SLOT_CYCLES) begin
      fail("in_ready missing in its slot");
    end else if (!ready_seen && since_release == SLOT_CYCLES + 1) begin
      fail("in_ready not high within 8 cycles of reset");
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    if (scanning) begin
      in_valid <= 1'b0;
    end else if (!rst_n) begin
      reset_cycles++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b while rst_n is low", in_ready, out_valid));
      accepted      = 0;
      results       = 0;
      next_record   = 0;
      gap_left      = 0;
      since_release = 0;
      ready_seen    = 1'b0;
      last_accept   = -1;

      // A decoy stays offered up to the first edge that finds rst_n high,
      // and gate 0 follows in cycle 0.
      if (records > 0) begin
        cfg_alpha <= in_mem[1][60:58];
        offer({next_random(), next_random()});
        offering = 1'b0;
      end
    end else begin
      since_release++;

      if (out_valid === 1'b1) check_result();
      check_ready();

      if (in_valid && in_ready) begin
        if (!offering) begin
          fail("gate accepted outside its slot");
        end else begin
          accept_cycle[next_record] = cycle;
          if (last_accept >= 0 && cycle - last_accept < closest_spacing)
            closest_spacing = int'(cycle - last_accept);
          last_accept = cycle;
          accepted++;
          next_record++;
          if (use_gaps && next_random() % 4 == 0) gap_left = 1 + next_random() % 24;
        end
      end

      drive_next();
    end
  end

  // ===========================================================================
  // Scan path
  // ===========================================================================

  // Each chain ends in a lockup latch, transparent while clk is low, so
  // scan_out must hold through every high phase. scan_in changes in the
  // middle of the high phase, where a latch open on the wrong level shows.
  bit scan_sent     [2][SCAN_LONGEST + SCAN_CONFIRM];
  bit scan_seen     [2][SCAN_LONGEST + SCAN_CONFIRM];
  bit scan_excluded [2][SCAN_LONGEST + 1];
  int scan_hold_errors;

  // Shift random bits until scan_out[c] has repeated scan_in[c] for
  // SCAN_CONFIRM cycles at one delay from shortest[c] to longest[c], and
  // return the delay in cycles, or -1.
  task automatic scan_measure(input int shortest [2], input int longest [2], output int length [2]);
    logic [1:0] early;
    logic [1:0] late;
    bit         done [2];
    int         cycles;

    cycles = 0;
    for (int c = 0; c < 2; c++) begin
      length[c] = -1;
      done[c]   = 1'b0;
      if (longest[c] + SCAN_CONFIRM > cycles) cycles = longest[c] + SCAN_CONFIRM;
      for (int n = 0; n <= SCAN_LONGEST; n++) scan_excluded[c][n] = n < shortest[c] || n > longest[c];
    end

    for (int k = 0; k < cycles && !(done[0] && done[1]); k++) begin
      @(posedge clk);
      #(period_ns / 8.0);
      early = scan_out;
      #(period_ns / 8.0);
      for (int c = 0; c < 2; c++) begin
        scan_sent[c][k] = next_random() % 2 == 1;
        scan_in[c]      = scan_sent[c][k];
      end
      #(period_ns / 8.0);
      late = scan_out;
      if (late !== early) scan_hold_errors++;

      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
      for (int c = 0; c < 2; c++) begin
        if (done[c]) continue;
        scan_seen[c][k] = scan_out[c];

        // delays that this cycle rules out
        for (int n = shortest[c]; n <= longest[c] && n <= k; n++)
          if (!scan_excluded[c][n] && scan_seen[c][k] !== scan_sent[c][k - n])
            scan_excluded[c][n] = 1'b1;

        // the shortest delay left, once it has enough cycles behind it
        for (int n = shortest[c]; n <= longest[c] && n <= k; n++) begin
          if (scan_excluded[c][n]) continue;
          if (k - n + 1 >= SCAN_CONFIRM) begin
            length[c] = n;
            done[c]   = 1'b1;
          end
          break;
        end
      end
    end
  endtask

  // Before the chains are stitched scan_en has no effect, and each chain is
  // the lockup latch alone. A chain that shifts alike with scan_en low holds
  // no scan flops, so its delay must be 0.
  task automatic scan_check();
    int shortest     [2];
    int longest      [2];
    int shift_length [2];
    int plain_length [2];

    scanning         = 1'b1;
    scan_hold_errors = 0;
    scan_mode        = 1'b1;
    scan_en          = 1'b1;
    shortest         = '{0, 0};
    longest          = '{SCAN_LONGEST, SCAN_LONGEST};
    scan_measure(shortest, longest, shift_length);

    for (int c = 0; c < 2; c++) begin
      if (shift_length[c] < 0) begin
        fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] in shift mode", c, c));
        shift_length[c] = 0;
      end
    end
    scan_en = 1'b0;
    scan_measure(shift_length, shift_length, plain_length);

    for (int c = 0; c < 2; c++) begin
      if (plain_length[c] == shift_length[c]) begin
        $display("scan chain %0d: %0d cycles, no scan flops", c, shift_length[c]);
        if (shift_length[c] != 0)
          fail($sformatf("scan chain %0d without scan flops delays by %0d cycles", c, shift_length[c]));
      end else begin
        $display("scan chain %0d: %0d cycles", c, shift_length[c]);
      end
    end
    if (scan_hold_errors > 0)
      fail($sformatf("scan_out changed while clk was high in %0d cycles", scan_hold_errors));

    scan_mode = 1'b0;
    scan_in   = '0;
    scanning  = 1'b0;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    bit    lane_reset;
    bit    scan_test;
    int    seed;
    real   limit_ns;
    string test_name;

    test_name = "";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    use_gaps   = $test$plusargs("gaps") != 0;
    lane_reset = test_name == "reset";
    scan_test  = test_name == "scan";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h6C8E9CF5;
    load_case();

    limit_ns = real'(records * 48 + 4000) * period_ns;
    if (scan_test) limit_ns += real'(4 * (SCAN_LONGEST + SCAN_CONFIRM)) * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %0d of %0d gates accepted, %0d results", accepted, records, results));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    // scan path ahead of the power-on reset
    if (scan_test) scan_check();

    // power-on reset
    #0.5;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    // reset in mid-traffic, with gates in flight
    if (lane_reset && records > 0) begin
      wait (accepted >= records / 3);
      repeat (next_random() % SLOT_CYCLES) @(posedge clk);
      if (accepted == results) fail("bench: no gate in flight at the lane reset");
      $display("lane reset at cycle %0d with %0d gates in flight", cycle, accepted - results);
      #2.0;
      rst_n = 1'b0;
      repeat (3 + next_random() % 4) @(posedge clk);
      rst_n <= 1'b1;
    end

    if (records > 0) wait (results == records);
    repeat (64) @(posedge clk);

    $display("results %0d, wrong %0d, reset cycles %0d", total_results, wrong_results, reset_cycles);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE gate_interval_cycles %0d", closest_spacing == (1 << 30) ? 0 : closest_spacing);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
