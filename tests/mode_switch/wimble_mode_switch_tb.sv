module wimble_mode_switch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_MAX = 32768;

  logic         hclk = 1'b0;
  logic         clk_w = 1'b0;
  logic         clk_n = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_sym_start = 1'b0;
  logic [191:0] ing_data = '0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ssb_ready;
  wire          rpt_valid;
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
    .ssb_valid     (1'b0),
    .ssb_ready     (ssb_ready),
    .ssb_frame     (10'd0),
    .ssb_slot      (5'd0),
    .ssb_symbol    (4'd0),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // probes
  wire         stream_valid;
  wire         stream_ready;
  wire         stream_sym_start;
  wire [191:0] stream_data;
  wire         stream_gap;

`ifdef NETLIST
  `define INGRESS_CLOCK dut.\u_ingress.u_root_mux.u_nand_out .Y

  // the netlist keeps the names of registers and named cells, not of the nets between them, so the
  // muxed clock is read at the root mux's output nand, and the stream and the array's ready at their
  // flip-flops
`include "wimble_mode_switch_probes.svh"
`else
  `define INGRESS_CLOCK dut.u_ingress.ingress_clk

  assign stream_valid = dut.u_ingress.beat_valid;
  assign stream_ready = dut.u_ingress.beat_ready;
  assign stream_sym_start = dut.u_ingress.beat_sym_start;
  assign stream_data = dut.u_ingress.beat_data;
  assign stream_gap = dut.u_ingress.beat_gap;
`endif

  real pulse_bound = 8.1;
  int  glitch_at = -1;
  int  hide_beat = -1;
  int  seed = 1;

  int errors = 0;

  task automatic fail(input string reason);
    $display("MODE SWITCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    errors++;
    if (errors >= 10) begin
      $error("mode switch check failed");
      $finish;
    end
  endtask

  // clocks
  initial forever #5.0 hclk = ~hclk;

  initial begin
    #3.3;
    forever #8.138 clk_w = ~clk_w;
  end

  initial begin
    #7.9;
    forever #10.8505 clk_n = ~clk_n;
  end

  // muxed ingress clock: every high and low phase
  real last_edge = -1.0;
  int  clock_edges = 0;
  real shortest = 1.0e9;

  always @(`INGRESS_CLOCK) begin
    if ($isunknown(`INGRESS_CLOCK) && fe_rst_n) fail("ingress clock unknown");
    if (last_edge >= 0.0) begin
      if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
      if ($realtime - last_edge < pulse_bound)
        fail($sformatf("%s phase of %0.3f ns on the ingress clock", `INGRESS_CLOCK ? "low" : "high",
                       $realtime - last_edge));
    end
    last_edge = $realtime;
    clock_edges++;
  end

  // a forced short pulse, to see the check fail
  initial begin
    if ($value$plusargs("glitch_at=%d", glitch_at)) begin
      #(glitch_at * 1.0);
      @(posedge `INGRESS_CLOCK);
      #3.0;
      force `INGRESS_CLOCK = 1'b0;
      #2.0;
      release `INGRESS_CLOCK;
    end
  end

  // beats at the pins: serial in data[31:0], its complement in data[63:32]
  logic [192:0] sent_beat [0:BEATS_MAX-1];
  real          sent_time [0:BEATS_MAX-1];
  bit           sent_on_n [0:BEATS_MAX-1];
  bit           delivered [0:BEATS_MAX-1];
  int           sent = 0;
  bit           front_on_n = 0;
  wire          front_clk = front_on_n ? clk_n : clk_w;
  int           last_delivered = -1;

  function automatic logic [191:0] beat_data(input int serial);
    logic [191:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, ~32'(serial), 32'(serial)};
    return data;
  endfunction

  // whole symbols until the count is reached or the front end is told to stop
  bit stop_front = 0;

  task automatic send_symbols(input int symbols, input int beats);
    stop_front = 0;
    for (int s = 0; s < symbols && !stop_front; s++)
      for (int n = 0; n < beats && !stop_front; n++) begin
        @(posedge front_clk);
        #2.0;
        ing_valid = sent != hide_beat;
        ing_sym_start = n == 0;
        ing_data = beat_data(sent);
        sent_beat[sent] = {n == 0, ing_data};
        sent_on_n[sent] = front_on_n;
        sent_time[sent] = $realtime - 2.0 + (front_on_n ? 21.701 : 16.276);
        sent++;
      end
    @(posedge front_clk);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
  endtask

  task automatic idle_front(input real ns);
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    #(ns);
  endtask

  // beats leaving the ingress, taken at each hclk edge
  int  gaps = 0;
  int  new_stream_beat [$];

  always @(negedge hclk)
    if (ahb_hresetn && stream_valid === 1'b1 && stream_ready === 1'b1) begin
      automatic int serial = int'(stream_data[31:0]);
      if (stream_data[63:32] !== ~stream_data[31:0] || serial < 0 || serial >= sent) begin
        fail($sformatf("beat with unknown serial %h", stream_data[63:0]));
      end else begin
        if (serial <= last_delivered)
          fail($sformatf("beat %0d delivered after beat %0d (duplicate or out of order)", serial, last_delivered));
        if ({stream_sym_start, stream_data} !== sent_beat[serial])
          fail($sformatf("beat %0d delivered with other data or symbol start", serial));
        if (stream_gap === 1'b1) new_stream_beat.push_back(serial);
        delivered[serial] = 1'b1;
        last_delivered = serial;
      end
    end

`ifdef NETLIST
  // a beat refused by ready stays in the output register
  bit           refused = 1'b0;
  logic [192:0] refused_beat;

  always @(negedge hclk)
    if (ahb_hresetn) begin
      if (refused && (stream_valid !== 1'b1 || {stream_sym_start, stream_data} !== refused_beat))
        fail("beat left the output register while ready was low");
      refused = stream_valid === 1'b1 && stream_ready === 1'b0;
      refused_beat = {stream_sym_start, stream_data};
    end
`endif

  // windows seen on the report stream
  real window_open_time [$];
  real window_close_time [$];
  int  window_close_drops [$];
  logic [63:0] window_open_record [$];

  always @(negedge hclk)
    if (ahb_hresetn && rpt_valid === 1'b1) begin
      if (rpt_data[63:60] == 4'd3) begin
        window_open_time.push_back($realtime);
        window_open_record.push_back(rpt_data);
      end
      if (rpt_data[63:60] == 4'd4) begin
        window_close_time.push_back($realtime);
        window_close_drops.push_back(int'(rpt_data[31:16]));
      end
    end

  // ahb: writes and reads in one pipelined sequence
  logic [15:0] sequence_addr [$];
  logic [31:0] sequence_data [$];
  bit          sequence_write [$];
  int          sequence_gap [$];
  logic [31:0] sequence_read [$];
  real         sequence_time [$];

  task automatic ahb_sequence();
    int issue;
    int data;
    int idle;
    issue = 0;
    data = -1;
    idle = 0;
    sequence_read.delete();
    sequence_time.delete();
    @(posedge hclk);
    #1;
    while (issue < sequence_addr.size() || data >= 0) begin
      if (issue < sequence_addr.size() && idle == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = sequence_addr[issue];
        ahb_hwrite = sequence_write[issue];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (data >= 0) ahb_hwdata = sequence_data[data];
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        if (data >= 0) begin
          if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response at %h", sequence_addr[data]));
          sequence_read.push_back(ahb_hrdata);
          sequence_time.push_back($realtime);
        end
        if (issue < sequence_addr.size() && idle == 0) begin
          data = issue;
          issue++;
          idle = issue < sequence_addr.size() ? sequence_gap[issue] : 0;
        end else begin
          data = -1;
          if (idle > 0) idle--;
        end
      end
      @(posedge hclk);
      #1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    sequence_addr.delete();
    sequence_data.delete();
    sequence_write.delete();
    sequence_gap.delete();
  endtask

  task automatic add(input bit write, input logic [15:0] addr, input logic [31:0] data, input int gap = 0);
    sequence_write.push_back(write);
    sequence_addr.push_back(addr);
    sequence_data.push_back(data);
    sequence_gap.push_back(gap);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    add(0, addr, 0);
    ahb_sequence();
    data = sequence_read[0];
  endtask

  // windows in the order they open: by a MODE write, or chained by a pending write when the one before closes
  real window_write_time [$];
  bit  window_chained [$];

  task automatic mode_write(input bit mode, input bit second, input bit confirm);
    add(1, 16'h0004, 32'(mode));
    if (second) add(1, 16'h0004, 32'(!mode), 3);
    if (confirm) add(1, 16'h0008, 32'h1, 3);
    ahb_sequence();
    window_write_time.push_back(sequence_time[0]);
    window_chained.push_back(1'b0);
    if (second) begin
      window_write_time.push_back(0.0);
      window_chained.push_back(1'b1);
    end
  endtask

  task automatic confirm();
    add(1, 16'h0008, 32'h1);
    ahb_sequence();
  endtask

  // a lost beat must lie between a window's opening (less 10 hclk cycles) and the beat that closed it
  task automatic check_beats();
    int windows;
    int low [$];
    int closing [$];
    int lost [$];
    int drops;
    bit excused;
    logic [31:0] value;
    windows = window_write_time.size();
    if ($test$plusargs("verbose")) begin
      foreach (new_stream_beat[i])
        $display("new stream at beat %0d (sym_start %b, on clk_n %b, pins %0.3f ns)", new_stream_beat[i],
                 sent_beat[new_stream_beat[i]][192], sent_on_n[new_stream_beat[i]], sent_time[new_stream_beat[i]]);
      foreach (window_open_time[i]) $display("WINDOW_OPEN %h at %0.1f ns", window_open_record[i], window_open_time[i]);
      foreach (window_close_time[i]) $display("WINDOW_CLOSE drops %0d at %0.1f ns", window_close_drops[i],
                                              window_close_time[i]);
      foreach (window_write_time[i]) $display("window %0d written at %0.1f ns, chained %b", i, window_write_time[i],
                                              window_chained[i]);
    end
    if (window_open_record.size() != windows || window_close_drops.size() != windows) begin
      fail($sformatf("%0d windows opened by the bench, %0d WINDOW_OPEN and %0d WINDOW_CLOSE records", windows,
                     window_open_record.size(), window_close_drops.size()));
      return;
    end
    for (int w = 0; w < windows; w++) begin
      if (window_chained[w]) begin
        low.push_back(closing[w - 1] + 1);
      end else begin
        low.push_back(sent);
        for (int i = sent - 1; i >= 0; i--) if (sent_time[i] >= window_write_time[w] - 100.0) low[w] = i;
      end
      closing.push_back(-1);
      foreach (new_stream_beat[i])
        if (closing[w] < 0 && new_stream_beat[i] >= low[w]) closing[w] = new_stream_beat[i];
      if (closing[w] < 0) begin
        fail($sformatf("window %0d never closed", w));
        return;
      end
      if (!sent_beat[closing[w]][192] || sent_on_n[closing[w]] != window_open_record[w][0])
        fail($sformatf("window %0d closed at beat %0d, not a symbol start on the new clock", w, closing[w]));
      lost.push_back(0);
    end
    for (int i = 0; i < sent; i++) begin
      if (delivered[i]) continue;
      excused = 0;
      for (int w = 0; w < windows; w++)
        if (i >= low[w] && i < closing[w]) begin
          lost[w]++;
          excused = 1;
        end
      if (!excused) fail($sformatf("beat %0d (pins at %0.3f ns) lost outside the switch windows", i, sent_time[i]));
    end
    drops = 0;
    for (int w = 0; w < windows; w++) begin
      drops += window_close_drops[w];
      if (window_close_drops[w] > lost[w])
        fail($sformatf("window %0d counts %0d drops, only %0d beats were lost in it", w, window_close_drops[w],
                       lost[w]));
      $display("window %0d (%0d to %0d): %0d beats lost, %0d counted, closed by beat %0d", w,
               window_open_record[w][1], window_open_record[w][0], lost[w], window_close_drops[w], closing[w]);
    end
    read_register(16'h0044, value);
    if (value[15:0] != 16'(drops)) fail($sformatf("WINDOW_DROPS %0d, the records count %0d", value[15:0], drops));
  endtask

  initial begin
    logic [31:0] status;
    void'($value$plusargs("bound_ns=%f", pulse_bound));
    void'($value$plusargs("hide_beat=%d", hide_beat));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < BEATS_MAX; i++) delivered[i] = 1'b0;

    // reset, two groups of 72 and 36 beats a symbol
    #200;
    fe_rst_n = 1'b1;
    #40;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    #1000;
    add(1, 16'h0010, 32'h0000_2402);
    ahb_sequence();

    // W to N under traffic, CONFIRM at once, so the front end stops at the write
    fork
      send_symbols(40, 108);
      begin
        #4000;
        mode_write(1, 0, 1);
        stop_front = 1;
      end
    join
    idle_front(1000.0);
    front_on_n = 1'b1;
    send_symbols(4, 108);

    // N to W and at once back to N: the second write, four cycles after the first, waits as pending
    fork
      send_symbols(40, 108);
      begin
        #1000;
        mode_write(0, 1, 1);
        stop_front = 1;
        read_register(16'h000C, status);
        if (status[3:1] != 3'b111) fail($sformatf("STATUS %h after two writes, busy, pending and window expected",
                                                   status));
      end
    join
    idle_front(1000.0);
    front_on_n = 1'b0;
    fork
      send_symbols(40, 108);
      begin
        wait (window_open_time.size() == 3);
        stop_front = 1;
      end
    join
    idle_front(500.0);
    front_on_n = 1'b1;
    confirm();
    send_symbols(3, 108);

    // N back to W, the front end moves before a late CONFIRM
    fork
      send_symbols(40, 108);
      begin
        #1500;
        mode_write(0, 0, 0);
        stop_front = 1;
      end
    join
    idle_front(1000.0);
    front_on_n = 1'b0;
    fork
      send_symbols(5, 108);
      begin
        #2500;
        confirm();
      end
    join
    #3000;

    read_register(16'h000C, status);
    if (status[3:0] != 4'b0000) fail($sformatf("STATUS %h at the end, mode W and nothing busy expected", status));
    check_beats();
    if (clock_edges < 1000) fail($sformatf("ingress clock made only %0d edges", clock_edges));
    $display("ingress clock: %0d edges, shortest phase %0.3f ns against %0.1f ns", clock_edges, shortest,
             pulse_bound);
    $display("beats: %0d sent, %0d delivered", sent, count_delivered());
    if ($test$plusargs("reset_steps")) run_reset_steps();
    if (errors == 0) begin
      $display("MODE SWITCH PASS");
    end else begin
      $error("mode switch check failed");
    end
    $finish;
  end

`ifndef NETLIST
  // resets in each step of a switch: kind 0 fe_rst_n, 1 ahb_hresetn, 2 both, at their minimum lengths
  localparam int SWITCH_STEPS = 5;

  real excused_from [$];
  real excused_to [$];
  bit  trial_over = 0;

  function automatic string step_name(input int step);
    case (step)
      0: return "MODE written";
      1: return "mux moving";
      2: return "window open before CONFIRM";
      3: return "close armed";
      default: return "window closing";
    endcase
  endfunction

  task automatic pulse_reset(input int kind);
    @(posedge hclk);
    #1;
    if (kind != 1) fe_rst_n = 1'b0;
    if (kind != 0) ahb_hresetn = 1'b0;
    fork
      if (kind != 1) begin
        #21.701;
        fe_rst_n = 1'b1;
      end
      if (kind != 0) begin
        repeat (3) @(posedge hclk);
        #1;
        ahb_hresetn = 1'b1;
      end
    join
  endtask

  task automatic wait_settled(input string what);
    logic [31:0] status;
    for (int i = 0; i < 600; i++) begin
      read_register(16'h000C, status);
      if (status[7] && !status[1] && !status[3]) return;
    end
    fail($sformatf("%s: STATUS %h, the switch or the ingress did not settle", what, status));
  endtask

  task automatic reset_step_trial(input int step, input int kind);
    string what;
    bit target;
    real from;
    real reset_time;
    logic [31:0] status;
    target = !front_on_n;
    what = $sformatf("%s reset at %s, %s to %s", kind == 0 ? "fe_rst_n" : kind == 1 ? "ahb_hresetn" : "both",
                     step_name(step), target ? "W" : "N", target ? "N" : "W");
    from = $realtime;
    reset_time = 0.0;
    trial_over = 0;
    fork
      while (!trial_over) send_symbols(1, 108);
      begin
        #(500.0 + real'($urandom_range(300)));
        from = $realtime;
        fork
          begin
            add(1, 16'h0004, 32'(target));
            ahb_sequence();
          end
          begin
            case (step)
              0: begin
                @(posedge dut.u_ingress.u_control.window_open);
                #1;
              end
              1: begin
                if (target) @(negedge dut.u_ingress.enable_w);
                else @(negedge dut.u_ingress.enable_n);
                repeat ($urandom_range(2)) @(posedge hclk);
              end
              2: begin
                if (target) @(posedge dut.u_ingress.enable_n);
                else @(posedge dut.u_ingress.enable_w);
                #600;
              end
              3: begin
                @(dut.u_ingress.window_token);
              end
              default: begin
                @(posedge dut.u_ingress.mode_switched);
              end
            endcase
            reset_time = $realtime;
            // the host returns the front end to clk_w with an hclk reset, because the block restarts in W
            if (kind != 0) front_on_n = 1'b0;
            pulse_reset(kind);
          end
          begin
            #1500;
            if (kind == 0 || reset_time == 0.0) front_on_n = target;
            if (step == 2) wait (reset_time > 0.0);
            add(1, 16'h0008, 32'h1);
            ahb_sequence();
          end
        join
        wait_settled(what);
        read_register(16'h000C, status);
        if (status[0] !== (kind == 0 ? target : 1'b0))
          fail($sformatf("%s: mode %b in force afterwards, %b expected", what, status[0], kind == 0 ? target : 1'b0));
        if (status[0] != front_on_n) fail($sformatf("%s: mode %b with the front end on %s", what, status[0],
                                                     front_on_n ? "clk_n" : "clk_w"));
        add(1, 16'h0010, 32'h0000_2402);
        ahb_sequence();
        #2000;
        trial_over = 1;
      end
    join
    // beats from the write or the reset until the block settled are excused
    excused_from.push_back((reset_time < from ? reset_time : from) - 400.0);
    excused_to.push_back($realtime - 2000.0);
    $display("%s: reset at %0.1f ns", what, reset_time);
  endtask

  task automatic run_reset_steps();
    int first;
    int lost;
    bit excused;
    first = sent;
    for (int step = 0; step < SWITCH_STEPS; step++)
      for (int kind = 0; kind < 3; kind++)
        for (int direction = 0; direction < 2; direction++)
          reset_step_trial(step, kind);
    idle_front(2000.0);
    lost = 0;
    for (int i = first; i < sent; i++) begin
      if (delivered[i]) continue;
      excused = 0;
      foreach (excused_from[t]) if (sent_time[i] >= excused_from[t] && sent_time[i] <= excused_to[t]) excused = 1;
      if (!excused) fail($sformatf("beat %0d (pins at %0.3f ns) lost outside the switch and reset gaps", i,
                                   sent_time[i]));
      else lost++;
    end
    $display("reset steps: %0d trials, %0d beats sent, %0d lost inside the gaps, shortest phase %0.3f ns",
             excused_from.size(), sent - first, lost, shortest);
  endtask
`else
  // the steps are found at the RTL's own signals
  task automatic run_reset_steps();
    fail("the reset steps run on the RTL only");
  endtask
`endif

  function automatic int count_delivered();
    int total;
    total = 0;
    for (int i = 0; i < sent; i++) total += delivered[i];
    return total;
  endfunction

  initial begin
    #2.0e6;
    fail("watchdog");
    $error("mode switch check failed");
    $finish;
  end

endmodule
