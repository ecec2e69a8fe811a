module wimble_resets_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wimble_tb_pkg::*;

  localparam int    BEATS = 40;
  localparam int    SYMBOLS_MAX = 8192;
  localparam int    LEVELS = 24;
  localparam real   FE_RESET_MIN_NS = 21.701;
  localparam int    AHB_RESET_MIN_CYCLES = 3;
  localparam real   HCLK_PERIOD = 10.0;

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
  logic         ssb_valid = 1'b0;
  logic [9:0]   ssb_frame = '0;
  logic [4:0]   ssb_slot = '0;
  logic [3:0]   ssb_symbol = '0;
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
    .ssb_valid     (ssb_valid),
    .ssb_ready     (ssb_ready),
    .ssb_frame     (ssb_frame),
    .ssb_slot      (ssb_slot),
    .ssb_symbol    (ssb_symbol),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  string run_name = "crossings";
  string trial_name = "";

  // a switch to N reloads GROUPS for N until the bench writes it again, and the symbols closed
  // meanwhile count as short, so the symbol counters are compared with their values after each switch
  int short_base = 0;
  int extra_base = 0;

  task automatic fail(input string reason);
    if (trial_name != "" && reason.substr(0, trial_name.len() - 1) != trial_name) reason = {trial_name, ": ", reason};
    $display("RESETS FAIL %s: %s (at %0.1f ns)", run_name, reason, $realtime);
    errors++;
    if (errors >= 10) begin
      $error("reset check failed");
      $finish;
    end
  endtask

  // clocks
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    wait (clocks_on);
    #3.3;
    forever #8.138 clk_w = ~clk_w;
  end

  initial begin
    wait (clocks_on);
    #7.9;
    forever #10.8505 clk_n = ~clk_n;
  end

  bit  front_on_n = 0;
  wire front_clk = front_on_n ? clk_n : clk_w;

  function automatic real front_period();
    return front_on_n ? 21.701 : 16.276;
  endfunction

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // ahb master, one transfer at a time
  bit ahb_error = 0;
  semaphore bus = new(1);

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    ahb_error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, addr, data, ignored);
    if (ahb_error) fail($sformatf("ERROR response to the write of %h", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'd0, data);
    if (ahb_error) fail($sformatf("ERROR response to the read of %h", addr));
  endtask

  task automatic read_counter(input logic [15:0] addr, output int value);
    logic [31:0] data;
    ahb_read(addr, data);
    value = data[15:0];
  endtask

  // report stream
  logic [63:0] symbol_records [$];
  real         symbol_record_time [$];
  logic [63:0] align_records [$];
  int          overflow_records = 0;
  int          window_open_records = 0;
  int          window_close_records = 0;

  always @(negedge hclk)
    if (ahb_hresetn === 1'b1 && rpt_valid === 1'b1) begin
      if ($isunknown(rpt_data)) fail("report record with unknown bits");
      case (rpt_data[63:60])
        REC_SYMBOL: begin
          symbol_records.push_back(rpt_data);
          symbol_record_time.push_back($realtime);
        end
        REC_ALIGN: align_records.push_back(rpt_data);
        REC_OVERFLOW: begin
          overflow_records++;
          fail($sformatf("OVERFLOW record %h", rpt_data));
        end
        REC_WINDOW_OPEN: window_open_records++;
        REC_WINDOW_CLOSE: window_close_records++;
        default: ;
      endcase
    end

  // crossings run

  // filler symbols of one group, each level distinct among LEVELS neighbours
  function automatic int filler_amplitude(input int serial);
    return $rtoi(8.0 * 2.0 ** (real'(serial % LEVELS) / 4.0));
  endfunction

  function automatic logic [7:0] filler_level(input int serial);
    longint amplitude;
    amplitude = filler_amplitude(serial);
    return power_byte(34'(BEATS * 8 * amplitude * amplitude));
  endfunction

  function automatic logic [191:0] filler_data(input int serial);
    logic [191:0] data;
    for (int k = 0; k < 8; k++) data[24*k +: 24] = {12'd0, 12'(filler_amplitude(serial))};
    return data;
  endfunction

  // front end: symbols back to back with a few idle cycles, restarted on request
  bit  traffic_on = 0;
  bit  case_on = 0;
  real fresh_after = -1.0;
  int  fresh_serials [$];
  int  serial = -1;
  int  beat = BEATS;
  int  idle_left = 0;
  int  pin_serial = -1;
  int  pin_beat = 0;
  bit  pin_truncated [0:SYMBOLS_MAX-1];
  real pin_first [0:SYMBOLS_MAX-1];
  real pin_last [0:SYMBOLS_MAX-1];
  int  pin_count [0:SYMBOLS_MAX-1];

  initial begin
    forever begin
      @(posedge front_clk);
      #2.0;
      // the case driver writes the pins at the same time, so this one stands aside while it runs
      if (case_on) continue;
      // a symbol start in the first front-end cycle after a front-end reset ends
      if (traffic_on && fresh_after > 0.0 && $realtime - 2.0 + front_period() > fresh_after) begin
        if (serial >= 0 && beat < BEATS) pin_truncated[serial] = 1;
        beat = BEATS;
        idle_left = 0;
        fresh_after = -1.0;
        fresh_serials.push_back(serial + 1);
      end
      if (!traffic_on || (beat >= BEATS && idle_left > 0)) begin
        if (idle_left > 0) idle_left--;
        ing_valid = 1'b0;
        ing_sym_start = 1'b0;
        ing_data = {6{$urandom}};
      end else begin
        if (beat >= BEATS) begin
          serial++;
          beat = 0;
          pin_truncated[serial] = 0;
          pin_count[serial] = 0;
        end
        ing_valid = 1'b1;
        ing_sym_start = beat == 0;
        ing_data = filler_data(serial);
        pin_serial = serial;
        pin_beat = beat;
        beat++;
        if (beat >= BEATS) idle_left = 3;
      end
    end
  end

  always @(posedge front_clk)
    if (ing_valid === 1'b1) begin
      if (pin_beat == 0) pin_first[pin_serial] = $realtime;
      pin_last[pin_serial] = $realtime;
      pin_count[pin_serial]++;
    end

  // flagged gaps: a symbol with a beat at the pins inside one is excused
  real gap_from [$];
  real gap_to [$];

  task automatic flag_gap(input real from, input real to);
    gap_from.push_back(from);
    gap_to.push_back(to);
  endtask

  // resets at their minimum length; kind 0 front end, 1 hclk, 2 both
  real reset_assert_time;
  real reset_release_time;

  // a setup reset and a trial reset may overlap, so each pin is released by the last one holding it
  int fe_holders = 0;
  int hclk_holders = 0;
  int hclk_resets = 0;
  int first_accesses = 0;
  int late_accesses = 0;

  // a later hclk reset clears what this access wrote
  task automatic first_cycle_access();
    logic [31:0] data;
    int resets_before;
    bit first;
    first = bus.try_get();
    if (!first) bus.get();
    if (hclk_holders != 0) begin
      bus.put();
      return;
    end
    resets_before = hclk_resets;
    if (first) first_accesses++;
    else late_accesses++;
    ahb_write(REG_GROUPS, 32'(1 | (BEATS << 8)));
    ahb_read(REG_GROUPS, data);
    if (hclk_resets == resets_before && (data & 32'h7F1F) != 32'(1 | (BEATS << 8)))
      fail($sformatf("GROUPS written in the %s cycle after ahb_hresetn reads %h", first ? "first" : "a later",
                     data));
    bus.put();
  endtask

  task automatic apply_reset(input int kind);
    bit released;
    if (kind != 0) begin
      // ahb_hresetn is an AHB input, so it moves just after an hclk edge
      @(posedge hclk);
      #1;
    end
    reset_assert_time = $realtime;
    if (kind != 1) begin
      fe_holders++;
      fe_rst_n = 1'b0;
      fresh_after = $realtime + FE_RESET_MIN_NS;
    end
    if (kind != 0) begin
      hclk_holders++;
      ahb_hresetn = 1'b0;
      hclk_resets++;
    end
    released = 0;
    fork
      if (kind != 1) begin
        #(FE_RESET_MIN_NS);
        fe_holders--;
        if (fe_holders == 0) fe_rst_n = 1'b1;
      end
      if (kind != 0) begin
        repeat (AHB_RESET_MIN_CYCLES) @(posedge hclk);
        #1;
        hclk_holders--;
        if (hclk_holders == 0) begin
          ahb_hresetn = 1'b1;
          released = 1;
        end
      end
    join
    reset_release_time = $realtime;
    if (released) begin
      short_base = 0;
      extra_base = 0;
      first_cycle_access();
    end
  endtask

  // the block takes beats again once STATUS shows ingress up
  task automatic wait_ingress_up(input string what, output real up_time);
    logic [31:0] status;
    up_time = -1.0;
    for (int i = 0; i < 300; i++) begin
      bus.get();
      ahb_read(REG_STATUS, status);
      bus.put();
      if (status[ST_INGRESS_UP]) begin
        up_time = $realtime;
        return;
      end
    end
    fail($sformatf("%s: ingress still down %0.1f ns after the release", what, $realtime - reset_release_time));
  endtask

  // source registers and destination clocks of the crossings
  localparam int CROSSINGS = 9;

  function automatic string crossing_name(input int c);
    case (c)
      0: return "write pointer into hclk";
      1: return "read pointer into the ingress clock";
      2: return "write phase into hclk";
      3: return "read phase into the ingress clock";
      4: return "switch token into the ingress clock";
      5: return "mux want into the clk_n side";
      6: return "W gate enable into the clk_n side";
      7: return "N gate enable into the clk_w side";
      default: return "gate enables and sightings into hclk";
    endcase
  endfunction

  task automatic wait_source(input int c);
    case (c)
      0: @(dut.u_ingress.write_gray);
      1: @(dut.u_ingress.read_gray);
      2: @(dut.u_ingress.write_phase);
      3: @(dut.u_ingress.read_phase);
      4: @(dut.u_ingress.window_token);
      5: @(dut.u_ingress.want_w or dut.u_ingress.want_n);
      6: @(dut.u_ingress.enable_w);
      7: @(dut.u_ingress.enable_n);
      default: @(dut.u_ingress.enable_w or dut.u_ingress.enable_n or dut.u_ingress.w_sees_n
                 or dut.u_ingress.n_sees_w);
    endcase
  endtask

  task automatic wait_destination(input int c);
    case (c)
      0, 2, 8: @(posedge dut.u_ingress.clk);
      1, 3, 4: @(posedge dut.u_ingress.ingress_clk);
      5, 6: @(posedge dut.u_ingress.raw_n_clk);
      default: @(posedge dut.u_ingress.raw_w_clk);
    endcase
  endtask

  // source changes to step from: any in traffic, the first few after a setup reset, or in a switch
  function automatic int changes_of(input int c);
    case (c)
      0, 1: return 1;
      4: return 2;
      5, 7: return 1;
      6: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic bit needs_switch(input int c);
    return c == 4 || c == 5 || c == 7;
  endfunction

  function automatic bit needs_setup_reset(input int c);
    return c == 2 || c == 3 || c == 6 || c == 8;
  endfunction

  localparam int STEPS = 4;
  localparam real SOURCE_TIMEOUT_NS = 20000.0;

  int  trials = 0;
  bit  stepped = 0;
  real switch_write_time;

  // the trial reset, asserted `step` destination cycles after the `change`-th change of the source
  task automatic stepped_reset(input int c, input int change, input int step, input int kind);
    bit timed_out;
    timed_out = 0;
    fork
      begin : source
        for (int i = 0; i < change; i++) wait_source(c);
        for (int i = 0; i < step; i++) wait_destination(c);
        #0.5;
      end
      begin
        #(SOURCE_TIMEOUT_NS);
        timed_out = 1;
      end
    join_any
    disable fork;
    if (timed_out) begin
      fail($sformatf("%s: source change %0d or destination edge %0d not seen (handshake stuck)", crossing_name(c),
                     change, step));
      return;
    end
    apply_reset(kind);
    stepped = 1;
  endtask

  task automatic check_counters(input string what);
    int value;
    logic [31:0] status;
    read_counter(REG_OVERFLOW_COUNT, value);
    if (value != 0) fail($sformatf("%s: OVERFLOW_COUNT %0d", what, value));
    read_counter(REG_EXTRA_BEATS, value);
    if (value != extra_base) fail($sformatf("%s: EXTRA_BEATS %0d, %0d before", what, value, extra_base));
    read_counter(REG_SHORT_SYMBOLS, value);
    if (value != short_base) fail($sformatf("%s: SHORT_SYMBOLS %0d, %0d before", what, value, short_base));
    ahb_read(REG_STATUS, status);
    if (status[ST_OVERFLOW]) fail($sformatf("%s: STATUS overflow set (%h)", what, status));
  endtask

  // W to N with a stepped reset somewhere in it, then back to W
  task automatic switch_trial(input int c, input int change, input int step, input int kind, input string what);
    logic [31:0] status;
    real up_time;
    real from;
    stepped = 0;
    from = $realtime;
    fork
      stepped_reset(c, change, step, kind);
      begin
        bus.get();
        ahb_write(REG_MODE, 32'd1);
        bus.put();
        #1500;
        front_on_n = 1'b1;
        bus.get();
        ahb_write(REG_CONFIRM, 32'd1);
        bus.put();
      end
    join
    if (kind != 0) begin
      // an hclk reset ends the switch in mode W
      ahb_read(REG_STATUS, status);
      if (status[0] !== 1'b0 || status[1] !== 1'b0)
        fail($sformatf("%s: STATUS %h after an hclk reset in a switch, mode W and no switch expected", what,
                       status));
      front_on_n = 1'b0;
    end
    wait_ingress_up(what, up_time);
    wait_window_closed(what);
    ahb_read(REG_STATUS, status);
    if (status[0] !== (kind == 0 ? 1'b1 : 1'b0))
      fail($sformatf("%s: mode %b in force afterwards, %b expected", what, status[0], kind == 0));
    ahb_write(REG_GROUPS, 32'(1 | (BEATS << 8)));
    if (status[0]) begin
      ahb_write(REG_MODE, 32'd0);
      #1500;
      front_on_n = 1'b0;
      ahb_write(REG_CONFIRM, 32'd1);
      wait_window_closed(what);
      ahb_write(REG_GROUPS, 32'(1 | (BEATS << 8)));
    end
    #(2.0 * real'(BEATS) * front_period());
    read_counter(REG_SHORT_SYMBOLS, short_base);
    read_counter(REG_EXTRA_BEATS, extra_base);
    flag_gap(from - 12.0 * HCLK_PERIOD - (kind != 0 ? 200.0 * HCLK_PERIOD : 0.0), $realtime);
  endtask

  task automatic wait_window_closed(input string what);
    logic [31:0] status;
    for (int i = 0; i < 600; i++) begin
      ahb_read(REG_STATUS, status);
      if (!status[1] && !status[3]) return;
    end
    fail($sformatf("%s: switch still busy (STATUS %h)", what, status));
  endtask

  task automatic run_crossings();
    real up_time;
    string what;
    for (int c = 0; c < CROSSINGS; c++)
      for (int setup_kind = 0; setup_kind < (needs_setup_reset(c) ? 2 : 1); setup_kind++)
        for (int change = 1; change <= changes_of(c); change++)
          for (int kind = 0; kind < 3; kind++)
            for (int step = 0; step < STEPS; step++) begin
              what = $sformatf("%s, %s reset, change %0d, step %0d%s", crossing_name(c),
                               kind == 0 ? "front-end" : kind == 1 ? "hclk" : "both", change, step,
                               needs_setup_reset(c) ? (setup_kind == 0 ? " after fe_rst_n" : " after ahb_hresetn") : "");
              trial_name = what;
              // mid-traffic, some beats after the last gap
              #(300.0 + real'($urandom_range(400)));
              if (needs_switch(c)) begin
                switch_trial(c, change, step, kind, what);
              end else begin
                if (needs_setup_reset(c)) begin
                  fork
                    apply_reset(setup_kind);
                    stepped_reset(c, change, step, kind);
                  join
                end else begin
                  stepped_reset(c, change, step, kind);
                end
                wait_ingress_up(what, up_time);
                flag_gap(reset_assert_time - (needs_setup_reset(c) ? 40.0 * HCLK_PERIOD : 0.0)
                         - (kind != 0 || (needs_setup_reset(c) && setup_kind != 0) ? 200.0 : 12.0) * HCLK_PERIOD,
                         up_time);
              end
              trials++;
              #(3.0 * real'(BEATS) * front_period());
              check_counters(what);
            end
  endtask

  // every symbol clear of the gaps is reported once, in order, with its own level
  task automatic check_symbols();
    int next;
    int s;
    int reported;
    int excused_count;
    bit excused [0:SYMBOLS_MAX-1];
    bit seen [0:SYMBOLS_MAX-1];
    for (int i = 0; i <= serial; i++) begin
      excused[i] = pin_truncated[i] || pin_count[i] != BEATS;
      seen[i] = 0;
      foreach (gap_from[g])
        if (pin_last[i] >= gap_from[g] && pin_first[i] <= gap_to[g]) excused[i] = 1;
    end
    next = 0;
    foreach (symbol_records[r]) begin
      if (symbol_records[r][4:0] != 5'd1) begin
        fail($sformatf("SYMBOL record %h does not have one group", symbol_records[r]));
        continue;
      end
      s = next;
      while (s <= serial && symbol_records[r][25:18] != filler_level(s) && excused[s]) s++;
      if (s > serial || symbol_records[r][25:18] != filler_level(s)) begin
        fail($sformatf("SYMBOL record %0d (%h, level %0d, at %0.1f ns) matches no symbol from %0d on, or a symbol clear of every reset was lost",
                       r, symbol_records[r], symbol_records[r][25:18], symbol_record_time[r], next));
        continue;
      end
      seen[s] = 1;
      next = s + 1;
    end
    reported = 0;
    excused_count = 0;
    for (int i = 0; i <= serial; i++) begin
      reported += seen[i];
      excused_count += excused[i] && !seen[i];
      if (!seen[i] && !excused[i] && i < next)
        fail($sformatf("symbol %0d (pins %0.1f to %0.1f ns) clear of every reset was not reported", i, pin_first[i],
                       pin_last[i]));
    end
    if (serial - next > 2) fail($sformatf("the last %0d symbols sent were not reported", serial - next));
    foreach (fresh_serials[i])
      if (fresh_serials[i] <= serial)
        $display("symbol %0d, started in the first front-end cycle after a release: %s", fresh_serials[i],
                 seen[fresh_serials[i]] ? "reported" : "dropped");
    $display("symbols: %0d sent, %0d reported, %0d in reset gaps and not reported, %0d trials", serial + 1, reported,
             excused_count, trials);
    $display("GROUPS written and read back after %0d hclk resets, in the first cycle after %0d of them", first_accesses
             + late_accesses, first_accesses);
  endtask

  // random start run: ahb_hresetn alone, then a case from the model after resets at their minimum length

  localparam int CASE_BEATS_MAX = 32768;
  localparam int LIST_MAX = 512;

  string       case_root = "tests/cases";
  string       case_name = "reset";
  logic [47:0]  case_config [0:1023];
  logic [195:0] case_beats [0:CASE_BEATS_MAX-1];
  logic [39:0]  case_ssb [0:63];
  logic [31:0]  case_map [0:4095];
  logic [3:0]   case_mask [0:4095];
  logic [63:0]  case_symbols [0:LIST_MAX-1];
  logic [63:0]  case_aligns [0:LIST_MAX-1];
  int config_count;
  int beat_count;
  int ssb_count;
  int symbol_count;
  int align_count;

  task automatic load_case();
    string folder;
    int fd;
    folder = {case_root, "/", case_name};
    foreach (case_config[i]) case_config[i] = 'x;
    foreach (case_beats[i]) case_beats[i] = 'x;
    foreach (case_ssb[i]) case_ssb[i] = 'x;
    foreach (case_map[i]) case_map[i] = 'x;
    foreach (case_mask[i]) case_mask[i] = 'x;
    foreach (case_symbols[i]) case_symbols[i] = 'x;
    foreach (case_aligns[i]) case_aligns[i] = 'x;
    fd = $fopen({folder, "/config.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("no case at %s", folder));
      $finish;
    end
    $fclose(fd);
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/beats.hex"}, case_beats);
    $readmemh({folder, "/ssb.hex"}, case_ssb);
    $readmemh({folder, "/map.hex"}, case_map);
    $readmemh({folder, "/map_mask.hex"}, case_mask);
    $readmemh({folder, "/symbols.hex"}, case_symbols);
    $readmemh({folder, "/aligns.hex"}, case_aligns);
    config_count = -1;
    foreach (case_config[i]) if (config_count < 0 && case_config[i][47:32] === 16'hFFFF) config_count = i;
    beat_count = -1;
    foreach (case_beats[i]) if (beat_count < 0 && case_beats[i][195:192] === 4'hF) beat_count = i;
    ssb_count = -1;
    foreach (case_ssb[i]) if (ssb_count < 0 && case_ssb[i][39:24] === 16'hFFFF) ssb_count = i;
    symbol_count = -1;
    foreach (case_symbols[i]) if (symbol_count < 0 && case_symbols[i] === LIST_END) symbol_count = i;
    align_count = -1;
    foreach (case_aligns[i]) if (align_count < 0 && case_aligns[i] === LIST_END) align_count = i;
    if (config_count < 0 || beat_count < 0 || ssb_count < 0 || symbol_count < 0 || align_count < 0) begin
      fail($sformatf("case %s: a file has no end line", folder));
      $finish;
    end
    foreach (case_mask[i])
      if ($isunknown(case_mask[i]) || (case_mask[i] != 0 && $isunknown(case_map[i]))) begin
        fail($sformatf("case %s: map.hex or map_mask.hex is short at word %0d", folder, i));
        $finish;
      end
    $display("case %s: %0d config writes, %0d beats, %0d transfers, %0d SYMBOL and %0d ALIGN records", case_name,
             config_count, beat_count, ssb_count, symbol_count, align_count);
  endtask

  int case_drive_index = -1;
  int case_symbol_start [0:255];
  int case_symbol_total = 0;

  task automatic drive_case();
    case_on = 1;
    for (int j = 0; j < beat_count; j++) begin
      @(posedge front_clk);
      #2.0;
      ing_valid = 1'b1;
      ing_sym_start = case_beats[j][192];
      ing_data = case_beats[j][191:0];
      case_drive_index = j;
    end
    @(posedge front_clk);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    case_on = 0;
  endtask

  task automatic ssb_send(input logic [18:0] payload);
    @(posedge hclk);
    #1;
    ssb_valid = 1'b1;
    {ssb_frame, ssb_slot, ssb_symbol} = payload;
    forever begin
      @(negedge hclk);
      if (ssb_ready === 1'b1) break;
    end
    @(posedge hclk);
    #1;
    ssb_valid = 1'b0;
  endtask

  // each transfer in the middle of the symbol before the one it names
  task automatic ssb_process();
    int target;
    for (int t = 0; t < ssb_count; t++) begin
      target = case_ssb[t][39:24];
      if (target == 0) continue;
      wait (case_drive_index >= (case_symbol_start[target - 1] + case_symbol_start[target]) / 2);
      ssb_send(case_ssb[t][18:0]);
    end
  endtask

  // ahb_hresetn alone from the random start, with fe_rst_n high from power-up
  int  start_seed = 0;
  real hclk_release_time = -1.0;
  real first_beat_time = -1.0;
  logic [191:0] first_beat_data;

  // core_rst_n rises two hclk cycles after the release, the beat captured on the 16th clk_w edge after that
  // is written on the 17th, and the core has it within four more hclk cycles (pointer synchronizer, read
  // register and the phase of hclk). STATUS shows ingress up 359 ns after the ingress reset ends, and a
  // read started within one polling interval and one more hclk cycle must show it.
  localparam int  POLL_GAP_CYCLES = 2;
  localparam real FIRST_BEAT_BOUND_NS = 2.0 * HCLK_PERIOD + 17.0 * 16.276 + 4.0 * HCLK_PERIOD;
  localparam real INGRESS_UP_BOUND_NS = 2.0 * HCLK_PERIOD + 359.0 + real'(3 + POLL_GAP_CYCLES + 1) * HCLK_PERIOD;

  function automatic string since_release(input real event_time);
    return event_time < 0.0 ? "never" : $sformatf("%0.1f ns", event_time - hclk_release_time);
  endfunction

  task automatic hclk_reset_alone();
    logic [31:0] status;
    int cycles;
    real up_time;
    bit stale;

    cycles = 8 + start_seed % 4;
    front_on_n = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    hclk_release_time = $realtime;
    traffic_on = 1;

    fork
      forever begin
        @(posedge hclk);
        if (dut.u_ingress.beat_valid === 1'b1 && dut.u_ingress.beat_ready === 1'b1) begin
          first_beat_time = $realtime;
          first_beat_data = dut.u_ingress.beat_data;
          break;
        end
      end
    join_none

    up_time = -1.0;
    while (up_time < 0.0 && $realtime - hclk_release_time < INGRESS_UP_BOUND_NS) begin
      ahb_read(REG_STATUS, status);
      if (status[ST_INGRESS_UP]) up_time = $realtime;
      else hclk_wait(POLL_GAP_CYCLES);
    end
    while (first_beat_time < 0.0 && $realtime - hclk_release_time < FIRST_BEAT_BOUND_NS) hclk_wait(1);
    disable fork;
    traffic_on = 0;

    $display("random start: ahb_hresetn alone for %0d hclk cycles, then first beat to the core at %s",
             cycles, since_release(first_beat_time), " and ingress up read at ", since_release(up_time));
    if (up_time < 0.0)
      fail($sformatf("ahb_hresetn alone: ingress still down %0.1f ns after the release (STATUS %h), %s %0.1f ns",
                     $realtime - hclk_release_time, status, "up expected within", INGRESS_UP_BOUND_NS));
    else if (status[0])
      fail($sformatf("ahb_hresetn alone: STATUS %h, mode W expected", status));
    if (first_beat_time < 0.0 || first_beat_time - hclk_release_time > FIRST_BEAT_BOUND_NS) begin
      fail($sformatf("ahb_hresetn alone: no mode W beat taken within %0.1f ns of the release (first at %s)",
                     FIRST_BEAT_BOUND_NS, since_release(first_beat_time)));
    end else begin
      // an entry left in the fifo from the start state would come out ahead of the beats sent
      stale = 1;
      for (int i = 0; i <= serial; i++) if (first_beat_data == filler_data(i)) stale = 0;
      if (stale) fail($sformatf("ahb_hresetn alone: the first beat to the core (%h) was never sent", first_beat_data));
    end
  endtask

  localparam logic [15:0] counter_addresses [6] = '{REG_OVERFLOW_COUNT, REG_WINDOW_DROPS, REG_SHORT_SYMBOLS,
                                                     REG_EXTRA_BEATS, REG_SSB_DISCARDS, REG_REPORT_DROPS};

  task automatic run_random_start();
    logic [31:0] data;
    logic [31:0] lanes;
    logic [63:0] mask;
    int words;
    int wrong;
    int value;
    real up_time;

    load_case();
    case_symbol_total = 0;
    for (int j = 0; j < beat_count; j++)
      if (case_beats[j][192]) begin
        case_symbol_start[case_symbol_total] = j;
        case_symbol_total++;
      end
    case_symbol_start[case_symbol_total] = beat_count;

    hclk_reset_alone();
    $asserton(0, dut);
    $display("assertions on at %0.1f ns", $realtime);

    // both resets together at their minimum length, then each alone
    #40;
    apply_reset(2);
    #300;
    wait_ingress_up("random start, both resets", up_time);
    #200;
    apply_reset(0);
    wait_ingress_up("random start, fe_rst_n", up_time);
    #200;
    apply_reset(1);
    wait_ingress_up("random start, ahb_hresetn", up_time);
    check_counters("random start, after the resets");
    ahb_read(REG_STATUS, data);
    if ((data & 32'h1AF) != 32'h080)
      fail($sformatf("STATUS %h after the resets, mode W, ingress up and no switch, overflow or drop expected",
                     data));
    ahb_read(REG_THRESH, data);
    if (data[15:0] != 16'h3060) fail($sformatf("THRESH %h after the resets", data));
    foreach (counter_addresses[i]) begin
      read_counter(counter_addresses[i], value);
      if (value != 0) fail($sformatf("counter %h is %0d after the resets", counter_addresses[i], value));
    end
    symbol_records.delete();
    align_records.delete();

    for (int i = 0; i < config_count; i++) begin
      if (case_config[i][47:32] == REG_MODE || case_config[i][47:32] == REG_CONFIRM)
        fail("the case writes MODE or CONFIRM");
      ahb_write(case_config[i][47:32], case_config[i][31:0]);
    end
    hclk_wait(20);

    // the transfer for symbol 0 goes before the traffic
    if (ssb_count > 0 && case_ssb[0][39:24] == 0) ssb_send(case_ssb[0][18:0]);
    fork
      drive_case();
      ssb_process();
    join
    for (int i = 0; i < 4000 && (symbol_records.size() < symbol_count || align_records.size() < align_count); i++)
      hclk_wait(1);
    hclk_wait(200);

    if (symbol_records.size() != symbol_count || align_records.size() != align_count)
      fail($sformatf("%0d of %0d SYMBOL and %0d of %0d ALIGN records", symbol_records.size(), symbol_count,
                     align_records.size(), align_count));
    foreach (symbol_records[i]) begin
      if (i >= symbol_count) break;
      mask = ~DROP_FIELD;
      if (!case_symbols[i][30]) mask &= ~POSITION_FIELD;
      if ((symbol_records[i] & mask) != (case_symbols[i] & mask))
        fail($sformatf("SYMBOL record %0d is %h, the model gives %h", i, symbol_records[i], case_symbols[i]));
    end
    foreach (align_records[i]) begin
      if (i >= align_count) break;
      if ((align_records[i] & ~DROP_FIELD) != (case_aligns[i] & ~DROP_FIELD))
        fail($sformatf("ALIGN record %0d is %h, the model gives %h", i, align_records[i], case_aligns[i]));
    end

    words = 0;
    wrong = 0;
    for (int a = 0; a < 4096; a++) begin
      if (case_mask[a] == 0) continue;
      lanes = {{8{case_mask[a][3]}}, {8{case_mask[a][2]}}, {8{case_mask[a][1]}}, {8{case_mask[a][0]}}};
      ahb_read(REG_MAP + 16'(4 * a), data);
      if ((data & lanes) !== (case_map[a] & lanes)) begin
        if (wrong < 8) $display("map word %0d reads %h, the model gives %h in lanes %b", a, data, case_map[a],
                                case_mask[a]);
        wrong++;
      end
      words++;
    end
    if (wrong > 0) fail($sformatf("%0d of %0d map words differ from the model", wrong, words));

    check_counters("random start, after the case");
    read_counter(REG_SSB_DISCARDS, value);
    if (value != 0) fail($sformatf("SSB_DISCARDS %0d", value));
    $display("random start: %0d SYMBOL and %0d ALIGN records and %0d map words match the model",
             symbol_records.size(), align_records.size(), words);
  endtask


  initial begin
    real up_time;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", start_seed));

    // registers start from whatever the simulator gave them, so the RTL's assertions wait for the
    // first reset to act
    if (run_name == "random_start") begin
      $assertoff(0, dut);
      fe_rst_n = 1'b1;
    end
    #0.001;
    $display("start state: mode %b, window token %b, write pointer %h, read pointer %h", dut.u_ingress.mode_now,
             dut.u_ingress.window_token, dut.u_ingress.write_gray, dut.u_ingress.read_gray);
    clocks_on = 1;

    if (run_name == "random_start") begin
      run_random_start();
    end else if (run_name == "crossings") begin
      for (int i = 0; i < LEVELS; i++)
        for (int j = 0; j < i; j++)
          if (filler_level(i) == filler_level(j)) fail($sformatf("filler levels %0d and %0d are equal", i, j));
      #200;
      fe_rst_n = 1'b1;
      #40;
      @(posedge hclk);
      #1;
      ahb_hresetn = 1'b1;
      hclk_wait(4);
      ahb_write(REG_GROUPS, 32'(1 | (BEATS << 8)));
      wait_ingress_up("start", up_time);
      traffic_on = 1;
      #5000;
      run_crossings();
      #(4.0 * real'(BEATS) * front_period());
      traffic_on = 0;
      #3000;
      check_counters("crossings, at the end");
      check_symbols();
      if (window_open_records != window_close_records)
        $display("note: %0d WINDOW_OPEN and %0d WINDOW_CLOSE records (an hclk reset empties the report queue)",
                 window_open_records, window_close_records);
    end else begin
      fail($sformatf("no run %s", run_name));
    end

    if (errors == 0) begin
      $display("RESETS PASS %s", run_name);
    end else begin
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #20.0e6;
    fail("watchdog");
    $error("reset check failed");
    $finish;
  end

endmodule
