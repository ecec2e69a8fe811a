module wimble_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int LENGTH_MAX = 4096;
  localparam int MARGIN = 16;
  localparam int PATTERN_MAX = 8192;
  localparam int CYCLES_MAX = 4 * LENGTH_MAX + PATTERN_MAX;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ssb_ready;
  wire         rpt_valid;
  wire  [63:0] rpt_data;

  // shift, with both resets released and the functional clocks stopped
  wimble_cli dut (
    .clk_w         (1'b0),
    .clk_n         (1'b0),
    .fe_rst_n      (1'b1),
    .ing_valid     (1'b0),
    .ing_sym_start (1'b0),
    .ing_data      (192'd0),
    .hclk          (1'b0),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ssb_valid     (1'b0),
    .ssb_ready     (ssb_ready),
    .ssb_frame     (10'd0),
    .ssb_slot      (5'd0),
    .ssb_symbol    (4'd0),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b0),
    .rpt_data      (rpt_data),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns = 40.0;
  int  pattern_bits = 1024;
  int  length [CHAINS];
  int  length_max = 0;

  // shift schedule, in scan_clk cycles
  int flush_end;
  int marker_at;
  int pattern_start;
  int cycles;

  bit stimulus [CHAINS][CYCLES_MAX];

  int measured [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknowns [CHAINS];
  int first_unknown [CHAINS];

  // a run of ones, a run of zeros, single toggles, then a sequence seeded by the chain
  function automatic void build_stimulus(input int chain);
    logic [31:0] state = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);
    for (int n = 0; n < cycles; n++) stimulus[chain][n] = 1'b0;
    stimulus[chain][marker_at] = 1'b1;
    for (int k = 0; k < pattern_bits; k++) begin
      bit value;
      if (k < 12) begin
        value = 1'b1;
      end else if (k < 24) begin
        value = 1'b0;
      end else if (k < 40) begin
        value = k[0];
      end else begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        value = state[0];
      end
      stimulus[chain][pattern_start + k] = value;
    end
  endfunction

  always #(period_ns / 2.0) scan_clk = ~scan_clk;

  initial begin
    bit   failed;
    bit   chain_failed;
    logic observed;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", c);
        $error("chain lengths missing");
        $finish;
      end
      if (length[c] < 1 || length[c] > LENGTH_MAX) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", c, length[c]);
        $error("chain length out of range");
        $finish;
      end
      if (length[c] > length_max) length_max = length[c];
    end
    if (pattern_bits < 40 || pattern_bits > PATTERN_MAX) begin
      $display("SCAN SHIFT FAIL: pattern of %0d bits out of range", pattern_bits);
      $error("pattern length out of range");
      $finish;
    end

    // the marker leaves every chain before the pattern enters
    flush_end = length_max + MARGIN;
    marker_at = flush_end;
    pattern_start = marker_at + length_max + MARGIN;
    cycles = pattern_start + pattern_bits + length_max + MARGIN;

    for (int c = 0; c < CHAINS; c++) begin
      build_stimulus(c);
      measured[c] = -1;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      unknowns[c] = 0;
      first_unknown[c] = -1;
    end
    fork
      begin
        #((cycles + 100) * period_ns);
        $display("SCAN SHIFT FAIL: watchdog");
        $error("watchdog");
        $finish;
      end
    join_none

    $display("shifting %0d cycles at %0.1f ns: flush %0d, marker at %0d, %0d pattern bits from %0d",
             cycles, period_ns, flush_end, marker_at, pattern_bits, pattern_start);

    // scan_out is sampled and scan_in changed with the clock low; sample n has seen n rising edges
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c];
        if (n >= flush_end && $isunknown(observed)) begin
          if (unknowns[c] == 0) first_unknown[c] = n;
          unknowns[c]++;
        end
        if (n > marker_at && measured[c] < 0 && observed === 1'b1) measured[c] = n - marker_at;
        if (n >= length[c] && observed !== logic'(stimulus[c][n - length[c]])) begin
          if (mismatches[c] == 0) first_mismatch[c] = n;
          mismatches[c]++;
        end
        scan_in[c] = stimulus[c][n];
      end
      @(negedge scan_clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_failed = mismatches[c] != 0 || unknowns[c] != 0 || measured[c] != length[c];
      $display("chain %2d  length %4d  measured %4d  mismatches %4d  unknown %4d  %s", c, length[c],
               measured[c], mismatches[c], unknowns[c], chain_failed ? "FAIL" : "pass");
      if (mismatches[c] != 0) begin
        $display("  chain %0d: first mismatch at cycle %0d", c, first_mismatch[c]);
      end
      if (unknowns[c] != 0) begin
        $display("  chain %0d: scan_out unknown after the flush, first at cycle %0d", c, first_unknown[c]);
      end
      if (measured[c] < 0) begin
        $display("  chain %0d: the marker never reached scan_out", c);
      end
      failed |= chain_failed;
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift check failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
