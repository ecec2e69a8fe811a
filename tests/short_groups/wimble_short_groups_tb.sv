module wimble_short_groups_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wimble_tb_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam int  EDGE_MAX = 16384;
  localparam int  GROUP_MAX = 4096;
  localparam int  RECORD_MAX = 1024;
  localparam int  MAP_WORDS = 4096;
  localparam int  ACTION_MAX = 64;
  localparam int  PHASE_MAX = 8;

  // the array takes a beat in the cycle after its FIFO read, and the macro takes a write at the end of
  // the cycle in which it is at the pins, so pins 8 cycles after the accept are written 10 after the read
  localparam int  ACCEPT_BOUND_CYCLES = 8;
  // a beat captured this long ago has had the time to reach the FIFO read in mode W
  localparam int  FIFO_ARRIVAL_CYCLES = 7;

  localparam int  TRANSFER_LIMIT_CYCLES = 3;
  // which group first uses a SERVING write is free within a few cycles of the write, so interference
  // bytes of groups whose last beat is taken this close to a write are not compared with the model
  localparam int  SERVING_SKIP_CYCLES = 30;
  localparam int  SERVING_MAX = 16;
  localparam logic [3:0] WRITE_WHEN_VALID = 4'd1;
  localparam logic [3:0] WRITE_AFTER_CYCLES = 4'd2;
  localparam logic [3:0] WRITE_AT_EDGE = 4'd3;
  localparam logic [15:0] NO_GROUP = 16'hFFFF;
  localparam logic [3:0] ACTION_QUIET = 4'd1;
  localparam logic [3:0] ACTION_WAIT_VALID = 4'd2;
  localparam logic [3:0] ACTION_WRITE = 4'd3;
  localparam logic [3:0] ACTION_FRONT_RESET = 4'd4;
  localparam int  RUN_MODE_N = 0;
  localparam int  RUN_LOSSES = 1;
  localparam int  POLL_READS = 300;
  localparam int  VALID_READS = 2000;
  localparam real FRONT_RESET_NS = 100.0;
  // fields of a SYMBOL record that do not depend on the position or alignment: level, class and groups
  localparam logic [63:0] RECORD_DATA = 64'h0000_0000_03FF_001F;
  localparam int  RECORD_LIMIT_CYCLES = 20000;
  localparam int  QUIET_CYCLES = 200;
  localparam int  FAILURES_SHOWN = 40;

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

  string setting_name;
  string case_folder;
  int    errors = 0;
  bit    probe = 0;

  // a probe run reports its findings and gives no verdict
  task automatic fail(input string reason);
    if (errors < FAILURES_SHOWN)
      $display("%s: %s: %s (at %0.1f ns)", probe ? "short groups probe finding" : "SHORT GROUPS FAIL", setting_name,
               reason, $realtime);
    errors++;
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

  // the front end drives the ingress clock in force
  bit  front_on_n = 0;
  wire front_clk = front_on_n ? clk_n : clk_w;

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // case files
  logic [47:0]  case_config [0:255];
  logic [195:0] case_edges [0:EDGE_MAX-1];
  logic [39:0]  case_ssb [0:15];
  logic [47:0]  case_groups [0:GROUP_MAX-1];
  logic [31:0]  case_map [0:MAP_WORDS-1];
  logic [3:0]   case_mask [0:MAP_WORDS-1];
  logic [63:0]  case_symbols [0:RECORD_MAX-1];
  logic [39:0]  case_serving [0:SERVING_MAX-1];
  logic [71:0]  case_actions [0:ACTION_MAX-1];
  logic [3:0]   case_run [0:0];
  int config_count = -1;
  int edge_count = -1;
  int transfer_count = -1;
  int group_count = -1;
  int symbol_count = -1;
  int serving_count = -1;
  int action_count = -1;
  bit mode_n = 0;
  bit losses = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case();
    need_file({case_folder, "/config.hex"});
    for (int i = 0; i < 256; i++) case_config[i] = 'x;
    $readmemh({case_folder, "/config.hex"}, case_config);
    for (int i = 0; i < 256; i++)
      if (case_config[i][47:32] === 16'hFFFF) begin
        config_count = i;
        break;
      end

    need_file({case_folder, "/edges.hex"});
    for (int i = 0; i < EDGE_MAX; i++) case_edges[i] = 'x;
    $readmemh({case_folder, "/edges.hex"}, case_edges);
    for (int i = 0; i < EDGE_MAX; i++)
      if (case_edges[i][195:192] === 4'hF) begin
        edge_count = i;
        break;
      end

    need_file({case_folder, "/ssb.hex"});
    for (int i = 0; i < 16; i++) case_ssb[i] = 'x;
    $readmemh({case_folder, "/ssb.hex"}, case_ssb);
    for (int i = 0; i < 16; i++)
      if (case_ssb[i][39:24] === 16'hFFFF) begin
        transfer_count = i;
        break;
      end

    need_file({case_folder, "/groups.hex"});
    for (int i = 0; i < GROUP_MAX; i++) case_groups[i] = 'x;
    $readmemh({case_folder, "/groups.hex"}, case_groups);
    for (int i = 0; i < GROUP_MAX; i++)
      if (case_groups[i] === 48'hFFFF_FFFF_FFFF) begin
        group_count = i;
        break;
      end

    need_file({case_folder, "/map.hex"});
    need_file({case_folder, "/map_mask.hex"});
    for (int i = 0; i < MAP_WORDS; i++) begin
      case_map[i] = 'x;
      case_mask[i] = 'x;
    end
    $readmemh({case_folder, "/map.hex"}, case_map);
    $readmemh({case_folder, "/map_mask.hex"}, case_mask);
    for (int i = 0; i < MAP_WORDS; i++)
      if ($isunknown(case_mask[i]) || (case_mask[i] != 0 && $isunknown(case_map[i]))) begin
        fail($sformatf("map.hex or map_mask.hex is short at word %0d", i));
        break;
      end

    need_file({case_folder, "/symbols.hex"});
    for (int i = 0; i < RECORD_MAX; i++) case_symbols[i] = 'x;
    $readmemh({case_folder, "/symbols.hex"}, case_symbols);
    for (int i = 0; i < RECORD_MAX; i++)
      if (case_symbols[i] === LIST_END) begin
        symbol_count = i;
        break;
      end

    need_file({case_folder, "/serving.hex"});
    for (int i = 0; i < SERVING_MAX; i++) case_serving[i] = 'x;
    $readmemh({case_folder, "/serving.hex"}, case_serving);
    for (int i = 0; i < SERVING_MAX; i++)
      if (case_serving[i] === 40'hFF_FFFF_FFFF) begin
        serving_count = i;
        break;
      end

    need_file({case_folder, "/actions.hex"});
    for (int i = 0; i < ACTION_MAX; i++) case_actions[i] = 'x;
    $readmemh({case_folder, "/actions.hex"}, case_actions);
    for (int i = 0; i < ACTION_MAX; i++)
      if (case_actions[i] === {72{1'b1}}) begin
        action_count = i;
        break;
      end

    need_file({case_folder, "/run.hex"});
    case_run[0] = 'x;
    $readmemh({case_folder, "/run.hex"}, case_run);
    mode_n = case_run[0][RUN_MODE_N] === 1'b1;
    losses = case_run[0][RUN_LOSSES] === 1'b1;

    // an unaligned run has no transfer and no aligned group
    if (config_count < 1 || edge_count < 1 || transfer_count < 0 || group_count < 0 || symbol_count < 1 ||
        serving_count < 0 || action_count < 0 || $isunknown(case_run[0]))
      fail($sformatf("case files incomplete: %0d config writes, %0d edges, %0d transfers, %0d groups, %0d SYMBOL records, %0d SERVING writes, %0d actions, run flags %h",
                     config_count, edge_count, transfer_count, group_count, symbol_count, serving_count,
                     action_count, case_run[0]));
  endtask

  // ahb master, one transfer at a time
  bit ahb_error = 0;
  real ahb_data_edge = 0.0;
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
    ahb_data_edge = $realtime;
    #1;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bus.get();
    ahb_transfer(1'b1, addr, data, ignored);
    bus.put();
    if (ahb_error) fail($sformatf("ERROR response to the write of %h", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    bus.get();
    ahb_transfer(1'b0, addr, 32'd0, data);
    bus.put();
    if (ahb_error) fail($sformatf("ERROR response to the read of %h", addr));
  endtask

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    case (addr)
      REG_GROUPS: return 32'h0000_7F1F;
      REG_SSB_CFG: return 32'h1F07_01FF;
      REG_SSB_MASK: return 32'h0000_00FF;
      REG_SERVING: return 32'h0000_0007;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // phases of the case, each begun once the block is quiet
  int phase = 0;

  // report stream
  bit         records_on = 0;
  logic [63:0] symbol_records [$];
  int         record_phase [$];
  int         overflow_records = 0;
  int         overflow_lost = 0;
  real        last_record_time = 0.0;

  always @(negedge hclk)
    if (records_on && rpt_valid === 1'b1) begin
      last_record_time = $realtime;
      if ($isunknown(rpt_data)) begin
        fail("report record with unknown bits");
      end else if (rpt_data[63:60] == REC_SYMBOL) begin
        symbol_records.push_back(rpt_data);
        record_phase.push_back(phase);
      end else if (rpt_data[63:60] == REC_OVERFLOW) begin
        overflow_records++;
        overflow_lost += int'(rpt_data[15:0]);
      end
    end

  // beats at the pins: the ingress edge that captures each beat, and the writer's drops
  int  pin_serial = -1;
  int  pin_symbol = -1;
  int  captured = 0;
  int  dropped = 0;
  int  first_drop = -1;
  int  backlog_max = 0;
  real capture_time [0:EDGE_MAX-1];
  int  symbol_of [0:EDGE_MAX-1];
  bit  lost [0:EDGE_MAX-1];

  // beats taken by the array, oldest first
  int  taken = 0;
  int  oldest = 0;
  int  last_taken = -1;
  real accept_time [0:EDGE_MAX-1];
  real last_accept_time = -1.0;
  int  output_waits = 0;
  int  stall = 0;
  int  stall_max = 0;
  real stall_end = 0.0;

  // an accept is recorded half a cycle before its edge, so one that is still to come is added back
  always @(posedge front_clk)
    if (ing_valid === 1'b1 && pin_serial >= 0) begin
      automatic int backlog;

      capture_time[pin_serial] = $realtime;
      symbol_of[pin_serial] = pin_symbol;
      captured = pin_serial + 1;
      backlog = captured - dropped - taken + int'(last_accept_time > $realtime);
      if (backlog > backlog_max) backlog_max = backlog;
    end

  // the writer decides between edges whether the beat in its capture register is written
  always @(negedge front_clk)
    if (captured > 0 && dut.u_ingress.u_writer.valid_q === 1'b1 && dut.u_ingress.u_writer.write !== 1'b1) begin
      lost[captured - 1] = 1;
      dropped++;
      if (first_drop < 0) first_drop = captured - 1;
    end

  // map writes at the bank pins, sampled between edges. The macro takes each write at the next edge.
  bit  written [0:GROUP_MAX-1];
  bit  interfered [0:GROUP_MAX-1];
  logic [7:0] interference_pin [0:GROUP_MAX-1];
  real latency [0:GROUP_MAX-1];
  real pin_latency [0:GROUP_MAX-1];
  int  stray_writes = 0;
  int  wrong_pin_bytes = 0;
  real last_write_time = 0.0;

  function automatic int group_serial(input int g);
    return int'(case_groups[g][47:32]);
  endfunction

  function automatic int group_word(input int g);
    return int'(case_groups[g][31:20]);
  endfunction

  function automatic int group_lane(input int g);
    return int'(case_groups[g][17:16]);
  endfunction

  // with losses counted, the writes of each phase to each word, power in lane 0 and interference in lane 1,
  // with the bytes of the first two
  int         phase_writes [0:PHASE_MAX*MAP_WORDS-1][0:1];
  logic [7:0] phase_bytes [0:PHASE_MAX*MAP_WORDS-1][0:1][0:1];

  task automatic counted_write(input int word, input logic [3:0] mask, input logic [31:0] data);
    int key;
    key = MAP_WORDS * phase + word;
    if (phase >= PHASE_MAX || mask[3:2] != 2'b00) begin
      stray_writes++;
      fail($sformatf("write to map word %0d with mask %b in phase %0d, one group a symbol writes only lanes 0 and 1",
                     word, mask, phase));
      return;
    end
    for (int lane = 0; lane < 2; lane++)
      if (mask[lane]) begin
        if (phase_writes[key][lane] < 2) phase_bytes[key][lane][phase_writes[key][lane]] = data[8 * lane +: 8];
        phase_writes[key][lane]++;
      end
  endtask

  task automatic bank_write(input int word, input logic [3:0] mask, input logic [31:0] data, input real edge_time);
    int g;
    last_write_time = edge_time;
    if (losses) begin
      counted_write(word, mask, data);
      return;
    end
    if ((mask & ~case_mask[word]) != 4'b0000) begin
      stray_writes++;
      fail($sformatf("write to map word %0d with mask %b, the model writes only lanes %b", word, mask,
                     case_mask[word]));
    end
    for (int lane = 0; lane < 4; lane += 2) begin
      if (!mask[lane]) continue;
      g = -1;
      for (int k = 0; k < group_count && g < 0; k++)
        if (!written[k] && group_word(k) == word && group_lane(k) == lane) g = k;
      if (g < 0 || accept_time[group_serial(g)] < 0.0 || accept_time[group_serial(g)] >= edge_time) begin
        stray_writes++;
        fail($sformatf("power write to map word %0d lane %0d with no group whose last beat has been taken",
                       word, lane));
        continue;
      end
      written[g] = 1;
      latency[g] = (edge_time - accept_time[group_serial(g)]) / HCLK_PERIOD;
      pin_latency[g] = (edge_time - capture_time[group_serial(g)]) / HCLK_PERIOD;
      if (data[8 * lane +: 8] !== case_groups[g][15:8]) begin
        wrong_pin_bytes++;
        fail($sformatf("group %0d power write to word %0d lane %0d is %h, expected %h", g, word, lane,
                       data[8 * lane +: 8], case_groups[g][15:8]));
      end
    end
    for (int lane = 1; lane < 4; lane += 2) begin
      if (!mask[lane]) continue;
      g = -1;
      for (int k = 0; k < group_count && g < 0; k++)
        if (!interfered[k] && group_word(k) == word && group_lane(k) + 1 == lane) g = k;
      if (g < 0 || accept_time[group_serial(g)] < 0.0 || accept_time[group_serial(g)] >= edge_time) begin
        stray_writes++;
        fail($sformatf("interference write to map word %0d lane %0d with no group whose last beat has been taken",
                       word, lane));
        continue;
      end
      interfered[g] = 1;
      interference_pin[g] = data[8 * lane +: 8];
    end
  endtask

  bit pins_on = 0;

  // accepts and stalls, sampled between edges for the edge that follows
  always @(negedge hclk)
    if (pins_on) begin
      automatic real edge_time = $realtime + HCLK_PERIOD / 2.0;
      automatic bit accept = dut.beat_valid === 1'b1 && dut.beat_ready === 1'b1;
      automatic bit waiting = oldest < captured &&
                              edge_time - capture_time[oldest] > (FIFO_ARRIVAL_CYCLES + int'(mode_n)) * HCLK_PERIOD;

      if (dut.beat_valid === 1'b1 && dut.beat_ready !== 1'b1) output_waits++;

      if (waiting && !accept) begin
        stall++;
        if (stall > stall_max) begin
          stall_max = stall;
          stall_end = edge_time;
        end
      end else begin
        stall = 0;
      end

      if (accept && oldest >= captured) begin
        fail("the array took a beat while none was captured at the pins and not yet taken");
      end else if (accept) begin
        accept_time[oldest] = edge_time;
        last_accept_time = edge_time;
        last_taken = oldest;
        taken++;
        oldest++;
        while (oldest < captured && lost[oldest]) oldest++;
      end
    end

  always @(negedge hclk)
    if (pins_on)
      for (int bank = 0; bank < 8; bank++)
        if (dut.u_map.bank_cs[bank] === 1'b1 && dut.u_map.bank_we[bank] === 1'b1)
          bank_write(512 * bank + int'(dut.u_map.bank_addr[bank]), dut.u_map.bank_mask[bank],
                     dut.u_map.bank_wdata[bank], $realtime + HCLK_PERIOD / 2.0);

  // ssb link
  real transfer_raised;
  real transfer_taken;

  task automatic ssb_send(input logic [18:0] payload);
    @(posedge hclk);
    #1;
    transfer_raised = $realtime;
    ssb_valid = 1'b1;
    {ssb_frame, ssb_slot, ssb_symbol} = payload;
    forever begin
      @(negedge hclk);
      if (ssb_ready === 1'b1) break;
    end
    @(posedge hclk);
    transfer_taken = $realtime;
    #1;
    ssb_valid = 1'b0;
    if (transfer_taken - transfer_raised > TRANSFER_LIMIT_CYCLES * HCLK_PERIOD)
      fail($sformatf("SSB transfer accepted %0.1f cycles after it was raised", (transfer_taken - transfer_raised) /
                     HCLK_PERIOD));
  endtask

  // beats on edges of the ingress clock, each transfer raised at its edge, and the actions that begin a
  // phase taken with the pins idle
  int beats_sent = 0;
  int edge_now = -1;
  bit edges_done = 0;
  int transfer_phase [0:15];

  task automatic idle_pins();
    @(posedge front_clk);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    ing_data = '0;
  endtask

  // every beat sent taken or dropped, then no accept, record or map write for a while
  task automatic wait_quiet();
    int cycles;
    real last_activity;
    cycles = 0;
    while (cycles < RECORD_LIMIT_CYCLES && taken + dropped < beats_sent) begin
      hclk_wait(1);
      cycles++;
    end
    forever begin
      last_activity = last_write_time > last_record_time ? last_write_time : last_record_time;
      if (last_accept_time > last_activity) last_activity = last_accept_time;
      if (cycles >= RECORD_LIMIT_CYCLES || $realtime - last_activity >= QUIET_CYCLES * HCLK_PERIOD) break;
      hclk_wait(1);
      cycles++;
    end
    if (cycles >= RECORD_LIMIT_CYCLES)
      fail($sformatf("not quiet %0d cycles after phase %0d: %0d beats taken and %0d dropped of %0d", cycles, phase,
                     taken, dropped, beats_sent));
  endtask

  task automatic run_action(input int a);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit          done;

    address = case_actions[a][47:32];
    value = case_actions[a][31:0];
    done = 0;
    case (case_actions[a][55:52])
      ACTION_QUIET: begin
        wait_quiet();
        phase++;
        $display("phase %s: phase %0d from %0.1f ns, %0d beats sent, %0d dropped", setting_name, phase, $realtime,
                 beats_sent, dropped);
      end
      ACTION_WAIT_VALID: begin
        for (int i = 0; i < VALID_READS && !done; i++) begin
          ahb_read(REG_SIG_VALID, data);
          done = (data & value) == value;
        end
        if (!done) fail($sformatf("SIG_VALID %h after %0d reads, bits %h expected", data, VALID_READS, value));
      end
      ACTION_WRITE: begin
        ahb_write(address, value);
        ahb_read(address, data);
        if ((data & field_mask(address)) !== (value & field_mask(address)))
          fail($sformatf("register %h reads %h after a write of %h", address, data, value));
      end
      ACTION_FRONT_RESET: begin
        fe_rst_n = 1'b0;
        #(FRONT_RESET_NS);
        fe_rst_n = 1'b1;
        hclk_wait(4);
        for (int i = 0; i < POLL_READS && !done; i++) begin
          ahb_read(REG_STATUS, data);
          done = data[ST_INGRESS_UP] === 1'b1;
        end
        if (!done) fail("ingress not up after the fe_rst_n pulse");
      end
      default: begin
        fail($sformatf("actions.hex entry %h", case_actions[a]));
      end
    endcase
  endtask

  task automatic drive_edges();
    int transfer = 0;
    int action = 0;
    for (int e = 0; e < edge_count; e++) begin
      if (action < action_count && int'(case_actions[action][71:56]) == e) begin
        idle_pins();
        while (action < action_count && int'(case_actions[action][71:56]) == e) begin
          run_action(action);
          action++;
        end
      end
      @(posedge front_clk);
      #2.0;
      edge_now = e;
      ing_valid = case_edges[e][193];
      ing_sym_start = case_edges[e][192];
      ing_data = case_edges[e][193] ? case_edges[e][191:0] : '0;
      if (case_edges[e][193]) begin
        pin_serial = beats_sent;
        pin_symbol += int'(case_edges[e][192]);
        beats_sent++;
      end
      if (transfer < transfer_count && int'(case_ssb[transfer][39:24]) == e) begin
        fork
          automatic logic [18:0] payload = case_ssb[transfer][18:0];
          ssb_send(payload);
        join_none
        transfer_phase[transfer] = phase;
        transfer++;
      end
    end
    idle_pins();
    edges_done = 1;
    if (transfer != transfer_count) fail($sformatf("%0d of %0d SSB transfers raised", transfer, transfer_count));
    if (action != action_count) fail($sformatf("%0d of %0d actions taken", action, action_count));
  endtask

  // the switch to mode N before the configuration: the symbol start that closes the window opens a symbol of
  // the mode's default GROUPS, which the first symbol of the case cuts short
  task automatic switch_to_mode_n();
    logic [31:0] status;
    bit          closed;

    ahb_write(REG_MODE, 32'd1);
    hclk_wait(100);
    front_on_n = 1'b1;
    hclk_wait(100);
    ahb_write(REG_CONFIRM, 32'd1);
    hclk_wait(100);
    @(posedge front_clk);
    #2.0;
    ing_valid = 1'b1;
    ing_sym_start = 1'b1;
    ing_data = '0;
    idle_pins();
    closed = 0;
    for (int i = 0; i < POLL_READS && !closed; i++) begin
      ahb_read(REG_STATUS, status);
      closed = status[3:0] === 4'b0001;
    end
    if (!closed) fail($sformatf("STATUS %h after the switch, mode N in force and the window closed expected", status));
  endtask

  // SERVING writes under traffic, timed at the edge that ends each data phase
  real        serving_time [0:SERVING_MAX-1];
  int         serving_edge [0:SERVING_MAX-1];
  logic [7:0] serving_valid [0:SERVING_MAX-1];
  int         serving_made = 0;
  bit         serving_finished = 0;

  task automatic write_serving();
    logic [31:0] data;
    logic [3:0]  kind;
    int          argument;

    for (int w = 0; w < serving_count; w++) begin
      kind = case_serving[w][39:36];
      argument = int'(case_serving[w][31:16]);
      if (kind == WRITE_WHEN_VALID) begin
        data = '0;
        while (!edges_done && data[argument] !== 1'b1) ahb_read(REG_SIG_VALID, data);
        if (data[argument] !== 1'b1) begin
          fail($sformatf("SERVING write %0d: SIG_VALID bit %0d not set before the last beat", w, argument));
          break;
        end
      end else if (kind == WRITE_AFTER_CYCLES && w > 0) begin
        while ($realtime < serving_time[w - 1] + argument * HCLK_PERIOD) hclk_wait(1);
      end else if (kind == WRITE_AT_EDGE) begin
        while (!edges_done && edge_now < argument) hclk_wait(1);
        if (edge_now < argument) begin
          fail($sformatf("SERVING write %0d: edge %0d not reached", w, argument));
          break;
        end
      end else begin
        fail($sformatf("SERVING write %0d: serving.hex entry %h", w, case_serving[w]));
        break;
      end
      ahb_write(REG_SERVING, 32'(case_serving[w][35:32]));
      serving_time[w] = ahb_data_edge;
      serving_edge[w] = edge_now;
      serving_valid[w] = dut.sig_valid;
      serving_made++;
    end
    serving_finished = 1;
  endtask

  function automatic bit near_serving_write(input int g, input int w);
    real taken;
    taken = accept_time[group_serial(g)];
    return taken >= 0.0 && taken > serving_time[w] - SERVING_SKIP_CYCLES * HCLK_PERIOD &&
           taken < serving_time[w] + SERVING_SKIP_CYCLES * HCLK_PERIOD;
  endfunction

  // with losses counted, every beat is a one-group symbol. Each beat not lost gives one SYMBOL record, in order,
  // with the model's level, class and groups. Its position follows the record before, since a lost symbol
  // start is never read, or is its phase's transfer for the first record of that phase. Alignment holds from
  // the transfer to the first loss, and each aligned record has one power write of its level and one
  // interference write to its word in its phase.
  int counted_aligned = 0;
  int counted_power = 0;
  int counted_interference = 0;

  function automatic logic [18:0] next_position(input logic [18:0] position);
    logic [9:0] frame;
    logic [4:0] slot;
    logic [3:0] symbol;
    {frame, slot, symbol} = position;
    if (symbol != 4'd13) begin
      symbol++;
    end else begin
      symbol = 4'd0;
      if (slot != 5'd19) begin
        slot++;
      end else begin
        slot = 5'd0;
        frame++;
      end
    end
    return {frame, slot, symbol};
  endfunction

  task automatic check_counted(input logic [7:0] signatures, input int lost_count, output int words,
                               output int wrong);
    int          kept [$];
    int          seen [0:PHASE_MAX*MAP_WORDS-1];
    logic [7:0]  levels [0:PHASE_MAX*MAP_WORDS-1][0:1];
    logic [63:0] record;
    logic [18:0] position;
    logic [18:0] expected_position;
    bit          expected_aligned;
    bit          named;
    int          key;

    words = 0;
    wrong = 0;
    for (int s = 0; s < beats_sent; s++)
      if (!lost[s]) kept.push_back(s);
    if (symbol_records.size() != kept.size() || symbol_records.size() != beats_sent - lost_count)
      fail($sformatf("%0d SYMBOL records for %0d symbols sent, %0d beats dropped at the FIFO and %0d counted lost",
                     symbol_records.size(), beats_sent, beats_sent - kept.size(), lost_count));

    for (int k = 0; k < symbol_records.size() && k < kept.size(); k++) begin
      record = symbol_records[k];
      position = record[49:31];
      if ((record & RECORD_DATA) !== (case_symbols[kept[k]] & RECORD_DATA)) begin
        wrong++;
        fail($sformatf("SYMBOL record %0d (symbol %0d) is %h, the model's level, class and groups are those of %h", k,
                       kept[k], record, case_symbols[kept[k]]));
      end

      named = 0;
      if (k == 0 || record_phase[k] != record_phase[k - 1])
        for (int n = 0; n < transfer_count; n++)
          if (transfer_phase[n] == record_phase[k]) begin
            named = 1;
            expected_position = case_ssb[n][18:0];
          end
      if (named) begin
        expected_aligned = 1;
      end else if (k > 0) begin
        expected_position = next_position(symbol_records[k - 1][49:31]);
        expected_aligned = symbol_records[k - 1][30] && kept[k] == kept[k - 1] + 1;
      end else begin
        expected_position = position;
        expected_aligned = 0;
      end
      if (position !== expected_position || record[30] !== expected_aligned) begin
        wrong++;
        fail($sformatf("SYMBOL record %0d (symbol %0d, phase %0d) at %0d/%0d/%0d aligned %b, expected %0d/%0d/%0d aligned %b",
                       k, kept[k], record_phase[k], position[18:9], position[8:4], position[3:0], record[30],
                       expected_position[18:9], expected_position[8:4], expected_position[3:0], expected_aligned));
      end

      if (record[30] === 1'b1 && record_phase[k] < PHASE_MAX) begin
        key = MAP_WORDS * record_phase[k] + 14 * int'(position[8:4]) + int'(position[3:0]);
        if (seen[key] < 2) levels[key][seen[key]] = record[25:18];
        seen[key]++;
        counted_aligned++;
      end
    end

    // writes of each phase against its aligned records, word by word
    for (key = 0; key < PHASE_MAX * MAP_WORDS; key++) begin
      if (seen[key] == 0 && phase_writes[key][0] == 0 && phase_writes[key][1] == 0) continue;
      words++;
      counted_power += phase_writes[key][0];
      counted_interference += phase_writes[key][1];
      if (phase_writes[key][0] != seen[key] || phase_writes[key][1] != seen[key]) begin
        wrong++;
        fail($sformatf("phase %0d word %0d: %0d power and %0d interference writes for %0d aligned SYMBOL records",
                       key / MAP_WORDS, key % MAP_WORDS, phase_writes[key][0], phase_writes[key][1], seen[key]));
      end
      for (int n = 0; n < 2 && n < seen[key]; n++) begin
        if (n < phase_writes[key][0] && phase_bytes[key][0][n] !== levels[key][n]) begin
          wrong++;
          fail($sformatf("phase %0d word %0d: power write %0d is %h, the record's level %h", key / MAP_WORDS,
                         key % MAP_WORDS, n, phase_bytes[key][0][n], levels[key][n]));
        end
        // with no valid signature the interference is the group's whole power
        if (signatures == 8'd0 && n < phase_writes[key][1] && phase_bytes[key][1][n] !== levels[key][n]) begin
          wrong++;
          fail($sformatf("phase %0d word %0d: interference write %0d is %h with no signature valid, the record's level %h",
                         key / MAP_WORDS, key % MAP_WORDS, n, phase_bytes[key][1][n], levels[key][n]));
        end
      end
    end
  endtask

  bit finished = 0;

  initial begin
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] overflow_count;
    logic [31:0] status;
    logic [31:0] signatures;
    bit  up;
    int  late;
    int  unwritten;
    int  words_checked;
    int  bytes_wrong;
    int  records_wrong;
    real worst;
    int  worst_group;
    real pin_worst;
    int  first_loss_symbol;
    int  reported_drops;
    bit  near_write [0:GROUP_MAX-1];
    logic [3:0] unchecked [0:MAP_WORDS-1];
    int  bytes_unchecked;
    int  first_near;
    int  last_near;
    int  switch_group;
    real distance;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("SHORT GROUPS FAIL: no +case=FOLDER");
      $error("short groups check failed");
      $finish;
    end
    if (!$value$plusargs("name=%s", setting_name)) setting_name = case_folder;
    probe = $test$plusargs("probe");
    load_case();
    for (int i = 0; i < EDGE_MAX; i++) begin
      capture_time[i] = -1.0;
      accept_time[i] = -1.0;
    end
    clocks_on = 1;

    // both resets, front end first
    #200;
    fe_rst_n = 1'b1;
    #40;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    hclk_wait(4);
    records_on = 1;

    up = 0;
    for (int i = 0; i < 300 && !up; i++) begin
      ahb_read(REG_STATUS, data);
      up = data[ST_INGRESS_UP];
    end
    if (!up) fail("ingress not up after the resets");
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS %h after the resets, mode W expected", data));
    if (mode_n) switch_to_mode_n();

    // configuration, read back
    for (int i = 0; i < config_count; i++) ahb_write(case_config[i][47:32], case_config[i][31:0]);
    for (int i = 0; i < config_count; i++) begin
      ahb_read(case_config[i][47:32], data);
      mask = field_mask(case_config[i][47:32]);
      if ((data & mask) !== (case_config[i][31:0] & mask))
        fail($sformatf("register %h reads %h after a write of %h", case_config[i][47:32], data, case_config[i][31:0]));
    end
    hclk_wait(20);

    pins_on = 1;
    fork
      write_serving();
    join_none
    drive_edges();
    wait (serving_finished);

    // every SYMBOL record, then a quiet map
    if (losses) begin
      wait_quiet();
    end else begin
      for (int i = 0; i < RECORD_LIMIT_CYCLES && symbol_records.size() < symbol_count; i++) hclk_wait(1);
      for (int i = 0; i < RECORD_LIMIT_CYCLES && $realtime - last_write_time < QUIET_CYCLES * HCLK_PERIOD; i++)
        hclk_wait(1);
    end
    pins_on = 0;

    // overflow, and every beat either taken or dropped
    ahb_read(REG_OVERFLOW_COUNT, overflow_count);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_SIG_VALID, signatures);
    if (!losses) begin
      if (overflow_count[15:0] != 0) fail($sformatf("OVERFLOW_COUNT %0d", overflow_count[15:0]));
      if (status[ST_OVERFLOW] !== 1'b0) fail($sformatf("STATUS %h, FIFO overflow set", status));
      if (overflow_records != 0) fail($sformatf("%0d OVERFLOW records", overflow_records));
    end else if (overflow_lost != int'(overflow_count[15:0])) begin
      fail($sformatf("OVERFLOW records count %0d beats lost, OVERFLOW_COUNT %0d", overflow_lost, overflow_count[15:0]));
    end
    // a loss is counted when the next written beat is read, so drops after the last beat taken are not yet
    reported_drops = 0;
    for (int i = 0; i < last_taken; i++) reported_drops += int'(lost[i]);
    if (overflow_count[15:0] != 16'(reported_drops))
      fail($sformatf("OVERFLOW_COUNT %0d, while the FIFO writer dropped %0d beats before the last beat taken",
                     overflow_count[15:0], reported_drops));
    if (taken + dropped != beats_sent)
      fail($sformatf("%0d beats taken by the array and %0d dropped, of %0d sent", taken, dropped, beats_sent));
    if (output_waits != 0)
      fail($sformatf("%0d cycles with a beat waiting in the ingress output register", output_waits));

    late = 0;
    unwritten = 0;
    worst = -1.0;
    worst_group = -1;
    pin_worst = -1.0;
    words_checked = 0;
    bytes_wrong = 0;
    bytes_unchecked = 0;
    records_wrong = 0;
    if (losses) begin
      check_counted(signatures[7:0], int'(overflow_count[15:0]), words_checked, records_wrong);
    end else begin
      // latency from the accept of the last beat, and from the pins as a figure
      for (int g = 0; g < group_count; g++) begin
        if (!written[g]) begin
          unwritten++;
          fail($sformatf("group %0d (word %0d lane %0d, beat %0d): no power write at the map pins", g, group_word(g),
                         group_lane(g), group_serial(g)));
          continue;
        end
        if (latency[g] > worst) begin
          worst = latency[g];
          worst_group = g;
        end
        if (pin_latency[g] > pin_worst) pin_worst = pin_latency[g];
        if (latency[g] > ACCEPT_BOUND_CYCLES) begin
          late++;
          fail($sformatf("group %0d (word %0d lane %0d): power written %0.1f cycles after the array took its last beat, bound %0d",
                         g, group_word(g), group_lane(g), latency[g], ACCEPT_BOUND_CYCLES));
        end
      end

      // groups near a SERVING write, and the group from which the model takes each write
      if (serving_count >= 0 && serving_made != serving_count)
        fail($sformatf("%0d of %0d SERVING writes made", serving_made, serving_count));
      for (int g = 0; g < group_count; g++) begin
        near_write[g] = 0;
        for (int w = 0; w < serving_made; w++)
          if (near_serving_write(g, w)) near_write[g] = 1;
      end
      for (int w = 0; w < serving_made; w++) begin
        first_near = -1;
        last_near = -1;
        for (int g = 0; g < group_count; g++)
          if (near_serving_write(g, w)) begin
            if (first_near < 0) first_near = g;
            last_near = g;
          end
        switch_group = int'(case_serving[w][15:0]);
        if (case_serving[w][15:0] == NO_GROUP) begin
          $display("serving %s: write %0d of SERVING %0d at %0.1f ns (clk_w edge %0d, SIG_VALID %h), taken by the model while no aligned group follows",
                   setting_name, w, case_serving[w][35:32], serving_time[w], serving_edge[w], serving_valid[w]);
          continue;
        end
        $display("serving %s: write %0d of SERVING %0d at %0.1f ns (clk_w edge %0d, SIG_VALID %h), taken by the model from group %0d; interference bytes of groups %0d to %0d not checked",
                 setting_name, w, case_serving[w][35:32], serving_time[w], serving_edge[w], serving_valid[w], switch_group,
                 first_near, last_near);
        if (switch_group >= group_count || accept_time[group_serial(switch_group)] < 0.0) begin
          fail($sformatf("SERVING write %0d: the model takes it from group %0d, whose last beat was not taken", w,
                         switch_group));
        end else if (!near_write[switch_group]) begin
          distance = (accept_time[group_serial(switch_group)] - serving_time[w]) / HCLK_PERIOD;
          fail($sformatf("SERVING write %0d: the model takes it from group %0d, whose last beat was taken %0.1f cycles from the write, beyond %0d",
                         w, switch_group, distance, SERVING_SKIP_CYCLES));
        end
      end
      for (int word = 0; word < MAP_WORDS; word++) unchecked[word] = 4'b0000;
      for (int g = 0; g < group_count; g++)
        unchecked[group_word(g)][group_lane(g) + 1] = near_write[g];

      // one interference write for every group, of the model's byte away from SERVING writes
      for (int g = 0; g < group_count; g++)
        if (!interfered[g]) begin
          fail($sformatf("group %0d (word %0d lane %0d, beat %0d): no interference write at the map pins", g,
                         group_word(g), group_lane(g), group_serial(g)));
        end else if (!near_write[g] && interference_pin[g] !== case_groups[g][7:0]) begin
          wrong_pin_bytes++;
          fail($sformatf("group %0d interference write to word %0d lane %0d is %h, expected %h", g, group_word(g),
                         group_lane(g) + 1, interference_pin[g], case_groups[g][7:0]));
        end

      // map against the model, power and interference bytes
      for (int word = 0; word < MAP_WORDS; word++) begin
        if (case_mask[word] == 4'b0000) continue;
        ahb_read(REG_MAP + 16'(4 * word), data);
        words_checked++;
        for (int lane = 0; lane < 4; lane++)
          if (case_mask[word][lane] && unchecked[word][lane]) begin
            bytes_unchecked++;
          end else if (case_mask[word][lane] && data[8 * lane +: 8] !== case_map[word][8 * lane +: 8]) begin
            bytes_wrong++;
            fail($sformatf("map word %0d byte %0d is %h, expected %h", word, lane, data[8 * lane +: 8],
                           case_map[word][8 * lane +: 8]));
          end
      end

      // SYMBOL records in order
      for (int i = 0; i < symbol_records.size() && i < symbol_count; i++)
        if ((symbol_records[i] & ~DROP_FIELD) !== (case_symbols[i] & ~DROP_FIELD)) begin
          records_wrong++;
          fail($sformatf("SYMBOL record %0d is %h, expected %h", i, symbol_records[i], case_symbols[i]));
        end
      if (symbol_records.size() != symbol_count)
        fail($sformatf("%0d SYMBOL records, %0d expected", symbol_records.size(), symbol_count));
    end

    first_loss_symbol = first_drop < 0 ? -1 : symbol_of[first_drop];
    if (losses)
      $display("setting %s: %0d beats, %0d lost (OVERFLOW_COUNT, %0d OVERFLOW records), first in symbol %0d; SYMBOL records %0d, %0d aligned, %0d wrong; %0d power and %0d interference writes to %0d words of the phases, %0d stray; backlog at most %0d beats, FIFO stall at most %0d cycles; %0d cycles waiting in the output register; SIG_VALID %h, STATUS %h",
               setting_name, beats_sent, overflow_count[15:0], overflow_records, first_loss_symbol, symbol_records.size(),
               counted_aligned, records_wrong, counted_power, counted_interference, words_checked, stray_writes,
               backlog_max, stall_max, output_waits, signatures[7:0], status);
    else
      $display("setting %s: %0d beats, %0d groups, power at most %0.1f cycles after the array took the last beat (group %0d, bound %0d), %0d late, %0d not written, %0d stray writes, %0d wrong at the pins; at most %0.1f cycles after the last beat at the pins; %0d cycles waiting in the output register; backlog at most %0d beats, FIFO stall at most %0d cycles%s; map %0d words, %0d bytes wrong%s; OVERFLOW_COUNT %0d, %0d OVERFLOW records, STATUS %h; SYMBOL records %0d of %0d, %0d wrong",
               setting_name, beats_sent, group_count, worst, worst_group, ACCEPT_BOUND_CYCLES, late, unwritten,
               stray_writes, wrong_pin_bytes, pin_worst, output_waits, backlog_max, stall_max,
               stall_max > 0 ? $sformatf(" (ending at %0.1f ns)", stall_end) : "", words_checked,
               bytes_wrong, serving_count > 0 ? $sformatf(", %0d interference bytes near %0d SERVING writes not checked",
               bytes_unchecked, serving_made) : "", overflow_count[15:0], overflow_records, status,
               symbol_records.size(), symbol_count, records_wrong);
    $display("figures %s: backlog %0d stall %0d accept %0.1f pins %0.1f waits %0d lost %0d dropped %0d first_loss_symbol %0d written %0d groups %0d findings %0d",
             setting_name, backlog_max, stall_max, worst, pin_worst, output_waits, overflow_count[15:0], dropped,
             first_loss_symbol, group_count - unwritten, group_count, errors);
    finished = 1;
    if (probe) begin
      $display("SHORT GROUPS PROBE DONE: %s", setting_name);
    end else if (errors == 0) begin
      $display("SHORT GROUPS PASS: %s", setting_name);
    end else begin
      $display("SHORT GROUPS FAIL: %s: %0d errors", setting_name, errors);
      $error("short groups check failed");
    end
    $finish;
  end

  initial begin
    #5.0e6;
    if (!finished) begin
      fail("watchdog: the run did not reach its end");
      $error("short groups check failed");
      $finish;
    end
  end

endmodule
