module wimble_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         hclk = 1'b0;
  logic         clk_w = 1'b0;
  logic         clk_n = 1'b0;
  logic         fe_rst_n;
  logic         ing_valid;
  logic         ing_sym_start;
  logic [191:0] ing_data;
  logic         ahb_hresetn;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         ssb_valid = 1'b0;
  logic [18:0]  ssb_position = '0;
  wire          ssb_ready;
  wire          rpt_valid;
  logic         rpt_ready = 1'b1;
  wire  [63:0]  rpt_data;
  wire  [15:0]  scan_out;

  wimble_cli dut (
    .clk_w         (clk_w),
    .clk_n         (clk_n),
    .fe_rst_n      (fe_rst_n),
    .ing_valid     (ing_valid),
    .ing_sym_start (ing_sym_start),
    .ing_data      (ing_data),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ssb_valid     (ssb_valid),
    .ssb_ready     (ssb_ready),
    .ssb_frame     (ssb_position[18:9]),
    .ssb_slot      (ssb_position[8:4]),
    .ssb_symbol    (ssb_position[3:0]),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial forever #5.0 hclk = ~hclk;

  initial begin
    #2.7;
    forever #8.138 clk_w = ~clk_w;
  end

  initial begin
    #6.1;
    forever #10.8505 clk_n = ~clk_n;
  end

  // outputs checked at every falling hclk edge once the reset has acted
  bit checking = 0;
  bit read_phase = 0;
  int unknowns = 0;
  int checked = 0;
  int records = 0;

  task automatic unknown(input string name, input logic [63:0] value);
    if (unknowns < 20) $display("XCHECK unknown %s = %h at %0.1f ns", name, value, $realtime);
    unknowns++;
  endtask

  always @(negedge hclk)
    if (checking) begin
      checked++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", 64'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", 64'(ahb_hresp));
      if ($isunknown(ssb_ready)) unknown("ssb_ready", 64'(ssb_ready));
      if ($isunknown(rpt_valid)) unknown("rpt_valid", 64'(rpt_valid));
      if ($isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) unknown("rpt_data", rpt_data);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) records++;
      if (read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) unknown("ahb_hrdata", 64'(ahb_hrdata));
    end

  task automatic ahb(input bit write, input logic [15:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    read_phase = !write;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    #1;
    read_phase = 1'b0;
  endtask

  task automatic symbols(input int count, input int beats);
    for (int s = 0; s < count; s++)
      for (int n = 0; n < beats; n++) begin
        @(posedge clk_w);
        #2.0;
        ing_valid = 1'b1;
        ing_sym_start = n == 0;
        ing_data = {6{$urandom}};
      end
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
  endtask

  initial begin
    bit skip = $test$plusargs("no_hclk_reset");
    fe_rst_n = 1'b0;
    ahb_hresetn = skip;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    ing_data = '0;

    // reset acts, then every output is watched
    repeat (6) @(posedge hclk);
    #1;
    checking = 1;
    repeat (10) @(posedge hclk);
    #1;
    fe_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    repeat (60) @(posedge hclk);

    // registers, an SSB transfer and a few narrow symbols
    ahb(1, 16'h0010, 32'h0000_3601);
    ahb(0, 16'h0000, 0);
    ahb(0, 16'h000C, 0);
    fork
      symbols(8, 54);
      begin
        repeat (40) @(posedge hclk);
        #1;
        ssb_valid = 1'b1;
        ssb_position = {10'd5, 5'd0, 4'd1};
        do @(negedge hclk); while (ssb_ready !== 1'b1);
        @(posedge hclk);
        #1;
        ssb_valid = 1'b0;
      end
      begin
        repeat (400) @(posedge hclk);
        #1;
        rpt_ready = 1'b0;
        repeat (100) @(posedge hclk);
        #1;
        rpt_ready = 1'b1;
      end
    join
    repeat (400) @(posedge hclk);
    for (int a = 'h10; a <= 'h54; a += 4) ahb(0, 16'(a), 0);

    $display("XCHECK %0d cycles checked, %0d records, %0d unknown values", checked, records, unknowns);
    if (records < 8) begin
      $error("too few report records to exercise the outputs");
    end else if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #1.0e6;
    $error("watchdog");
    $finish;
  end

endmodule
