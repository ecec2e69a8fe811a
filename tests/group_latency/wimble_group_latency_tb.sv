module wimble_group_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wimble_tb_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam int  GROUP_BEATS = 72;
  localparam int  GROUPS_FIRST = 2;
  localparam int  GROUPS_LAST = 5;
  localparam int  LAST_BEATS_FIRST = 1;
  localparam int  LAST_BEATS_LAST = 10;
  localparam int  GROUPS_MAX = 23;

  // pin to output register (7 edges in mode W at most) plus the latency budget (10)
  localparam int  PIN_BOUND_CYCLES = 17;

  localparam int  POLL_LIMIT_CYCLES = 60;
  localparam int  RECORD_TIMEOUT_CYCLES = 3000;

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

  function automatic string run_argument();
    string name;
    if (!$value$plusargs("run=%s", name)) name = "default";
    return name;
  endfunction

  string run_name = run_argument();

  task automatic fail(input string reason);
    $display("GROUP LATENCY FAIL: %s (at %0.1f ns)", reason, $realtime);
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

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // ahb master, one transfer at a time
  bit  ahb_error = 0;
  real ahb_address_edge;
  semaphore bus = new(1);

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(posedge hclk);
    ahb_address_edge = $realtime;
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
    bus.get();
    ahb_transfer(1'b1, addr, data, ignored);
    bus.put();
    if (ahb_error) fail($sformatf("ERROR response to the write of %h", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output real address_edge);
    bus.get();
    ahb_transfer(1'b0, addr, 32'd0, data);
    address_edge = ahb_address_edge;
    bus.put();
    if (ahb_error) fail($sformatf("ERROR response to the read of %h", addr));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    real ignored;
    ahb_read(addr, data, ignored);
  endtask

  // report stream
  bit probe_on = 0;
  int overflow_records = 0;

  logic [63:0] symbol_records [$];
  logic [63:0] align_records [$];

  always @(negedge hclk)
    if (ahb_hresetn === 1'b1 && rpt_valid === 1'b1) begin
      if ($isunknown(rpt_data)) fail("report record with unknown bits");
      case (rpt_data[63:60])
        REC_SYMBOL: symbol_records.push_back(rpt_data);
        REC_ALIGN: align_records.push_back(rpt_data);
        REC_OVERFLOW: begin
          if (probe_on) overflow_records++;
          else fail($sformatf("OVERFLOW record %h", rpt_data));
        end
        REC_WINDOW_OPEN, REC_WINDOW_CLOSE: fail($sformatf("switch window record %h", rpt_data));
        default: ;
      endcase
    end

  // beat data: every group gets its own amplitude, and the last group stands well above the others
  function automatic int group_amplitude(input int serial, input int groups, input int last_beats, input int group);
    if (group == groups - 1) return 1200 + 10 * last_beats + serial;
    return 20 + 24 * group + serial % 4;
  endfunction

  function automatic logic [191:0] beat_data(input int serial, input int groups, input int last_beats, input int group,
                                             input int beat);
    logic [191:0] data;
    int amplitude;
    int i;
    int q;
    amplitude = group_amplitude(serial, groups, last_beats, group);
    for (int bin = 0; bin < 2; bin++)
      for (int antenna = 0; antenna < 4; antenna++) begin
        i = amplitude + (beat * 3 + antenna * 5 + bin * 7) % 9 - 4;
        q = (beat * 11 + antenna * 3 + bin) % 17 - 8;
        if (antenna % 2 == 1) i = -i;
        data[24 * (4 * bin + antenna) +: 24] = {12'(q), 12'(i)};
      end
    return data;
  endfunction

  // T = P0 + P1 + P2 + P3 over the group's beats, both bins
  function automatic logic [33:0] beat_power(input logic [191:0] data);
    logic [33:0] total;
    int i;
    int q;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      i = $signed(data[24 * k +: 12]);
      q = $signed(data[24 * k + 12 +: 12]);
      total += 34'(i * i + q * q);
    end
    return total;
  endfunction

  function automatic int group_length(input int groups, input int last_beats, input int group);
    return group == groups - 1 ? last_beats : GROUP_BEATS;
  endfunction

  // symbol under test, shared by the driver, the pin monitor and the poller
  int          symbol_serial = -1;
  int          symbol_groups;
  int          symbol_last_beats;
  int          symbol_position;
  logic [7:0]  expected_byte [0:GROUPS_MAX-1];
  real         pin_capture [0:GROUPS_MAX-1];
  int          pin_group = -1;
  int          pin_beat = -1;

  // last beat of each group at the pins: the ingress edge that captures it
  always @(posedge clk_w)
    if (ing_valid === 1'b1 && pin_group >= 0 && pin_beat == group_length(symbol_groups, symbol_last_beats, pin_group) - 1)
      pin_capture[pin_group] = $realtime;

  task automatic drive_symbol();
    for (int g = 0; g < symbol_groups; g++)
      for (int j = 0; j < group_length(symbol_groups, symbol_last_beats, g); j++) begin
        @(posedge clk_w);
        #2.0;
        ing_valid = 1'b1;
        ing_sym_start = g == 0 && j == 0;
        ing_data = beat_data(symbol_serial, symbol_groups, symbol_last_beats, g, j);
        pin_group = g;
        pin_beat = j;
      end
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    ing_data = '0;
    pin_group = -1;
    pin_beat = -1;
  endtask

  function automatic int map_word(input int group);
    return symbol_position * ((symbol_groups + 1) / 2) + group / 2;
  endfunction

  function automatic logic [7:0] power_lane(input logic [31:0] word, input int group);
    return group % 2 == 0 ? word[7:0] : word[23:16];
  endfunction

  // map polling: once a group's last beat is at the pins, its word is read until the power byte shows.
  // A read whose address phase is at least PIN_BOUND_CYCLES after that beat must see it.
  bit  stale [0:GROUPS_MAX-1];
  bit  resolved [0:GROUPS_MAX-1];
  real last_old [0:GROUPS_MAX-1];
  real first_new [0:GROUPS_MAX-1];
  int  groups_measured = 0;
  real worst_seen_cycles = 0.0;
  real worst_unseen_cycles = 0.0;

  task automatic poll_map();
    logic [31:0] data;
    real address_edge;
    int pending;
    int target;
    pending = symbol_groups;
    for (int g = 0; g < symbol_groups; g++) begin
      resolved[g] = stale[g];
      last_old[g] = -1.0;
      first_new[g] = -1.0;
      if (stale[g]) pending--;
    end
    while (pending > 0) begin
      target = -1;
      for (int g = symbol_groups - 1; g >= 0; g--)
        if (!resolved[g] && pin_capture[g] >= 0.0) target = g;
      if (target < 0) begin
        @(posedge hclk);
        continue;
      end
      ahb_read(REG_MAP + 16'(4 * map_word(target)), data, address_edge);
      for (int g = 0; g < symbol_groups; g++) begin
        if (resolved[g] || pin_capture[g] < 0.0 || pin_capture[g] >= address_edge) continue;
        if (map_word(g) != map_word(target)) continue;
        if (power_lane(data, g) === expected_byte[g]) begin
          first_new[g] = address_edge;
          resolved[g] = 1;
          pending--;
        end else begin
          last_old[g] = address_edge;
          if (address_edge - pin_capture[g] >= PIN_BOUND_CYCLES * HCLK_PERIOD) begin
            fail($sformatf("G %0d L %0d group %0d: map word %0d lane reads %h, not %h, in a read %0.0f cycles after the last beat at the pins",
                           symbol_groups, symbol_last_beats, g, map_word(g), power_lane(data, g), expected_byte[g],
                           (address_edge - pin_capture[g]) / HCLK_PERIOD));
            resolved[g] = 1;
            pending--;
          end else if (address_edge - pin_capture[g] >= POLL_LIMIT_CYCLES * HCLK_PERIOD) begin
            resolved[g] = 1;
            pending--;
          end
        end
      end
    end
  endtask

  task automatic wait_symbol_record(input int count);
    for (int i = 0; i < RECORD_TIMEOUT_CYCLES && symbol_records.size() < count; i++) hclk_wait(1);
    if (symbol_records.size() < count)
      fail($sformatf("G %0d L %0d: no SYMBOL record %0d cycles after the symbol", symbol_groups, symbol_last_beats,
                     RECORD_TIMEOUT_CYCLES));
  endtask

  int groups_checked = 0;
  int symbols_checked = 0;

  task automatic run_symbol(input int groups, input int last_beats);
    logic [31:0] data;
    logic [63:0] record;
    logic [7:0]  level;
    logic [33:0] total;
    real         ignored;
    int          records_before;

    symbol_serial++;
    symbol_groups = groups;
    symbol_last_beats = last_beats;
    symbol_position = symbol_serial;

    // expected bytes, distinct within the symbol so that a swapped group shows
    level = 8'd0;
    for (int g = 0; g < groups; g++) begin
      total = '0;
      for (int j = 0; j < group_length(groups, last_beats, g); j++)
        total += beat_power(beat_data(symbol_serial, groups, last_beats, g, j));
      expected_byte[g] = power_byte(total);
      if (expected_byte[g] > level) level = expected_byte[g];
      for (int h = 0; h < g; h++)
        if (expected_byte[h] == expected_byte[g])
          fail($sformatf("test data: G %0d L %0d groups %0d and %0d have the same power byte", groups, last_beats, h, g));
      pin_capture[g] = -1.0;
    end

    ahb_write(REG_GROUPS, 32'(groups | (last_beats << 8)));
    read_register(REG_GROUPS, data);
    if ((data & 32'h7F1F) != 32'(groups | (last_beats << 8)))
      fail($sformatf("GROUPS reads %h after a write of G %0d L %0d", data, groups, last_beats));

    // a word that already holds the expected byte gives no latency figure
    for (int g = 0; g < groups; g++) begin
      ahb_read(REG_MAP + 16'(4 * map_word(g)), data, ignored);
      stale[g] = power_lane(data, g) === expected_byte[g];
    end

    records_before = symbol_records.size();
    $display("symbol %0d: G %0d L %0d, position %0d, from %0.1f ns", symbol_serial, groups, last_beats,
             symbol_position, $realtime);
    fork
      drive_symbol();
      poll_map();
    join
    wait_symbol_record(records_before + 1);
    hclk_wait(100);
    $display("symbol %0d: done at %0.1f ns", symbol_serial, $realtime);

    // power bytes against the log8 arithmetic
    for (int g = 0; g < groups; g++) begin
      ahb_read(REG_MAP + 16'(4 * map_word(g)), data, ignored);
      if (power_lane(data, g) !== expected_byte[g])
        fail($sformatf("G %0d L %0d group %0d: power byte %h in map word %0d, expected %h", groups, last_beats, g,
                       power_lane(data, g), map_word(g), expected_byte[g]));
      groups_checked++;
    end

    // symbol record: position, aligned, level and groups
    if (symbol_records.size() > records_before) begin
      record = symbol_records[records_before];
      if (record[49:40] != 10'd0 || record[39:35] != 5'(symbol_position / 14) || record[34:31] != 4'(symbol_position % 14)
          || !record[30] || record[25:18] != level || record[4:0] != 5'(groups))
        fail($sformatf("G %0d L %0d: SYMBOL record %h, expected position %0d, aligned, level %h, %0d groups", groups,
                       last_beats, record, symbol_position, level, groups));
    end
    if (symbol_records.size() != records_before + 1)
      fail($sformatf("G %0d L %0d: %0d SYMBOL records for one symbol", groups, last_beats,
                     symbol_records.size() - records_before));

    // latency seen at the pins, last group only
    for (int g = 0; g < groups; g++) begin
      if (stale[g] || first_new[g] < 0.0) continue;
      groups_measured++;
      if (g != groups - 1) continue;
      $display("symbol %0d: G %0d L %0d last group: power byte absent %0.1f and present %0.1f cycles after its last beat at the pins",
               symbol_serial, groups, last_beats, last_old[g] < 0.0 ? 0.0 : (last_old[g] - pin_capture[g]) / HCLK_PERIOD,
               (first_new[g] - pin_capture[g]) / HCLK_PERIOD);
    end
    for (int g = 0; g < groups; g++) begin
      if (stale[g]) continue;
      if (last_old[g] >= 0.0 && (last_old[g] - pin_capture[g]) / HCLK_PERIOD > worst_unseen_cycles)
        worst_unseen_cycles = (last_old[g] - pin_capture[g]) / HCLK_PERIOD;
      if (first_new[g] >= 0.0 && (first_new[g] - pin_capture[g]) / HCLK_PERIOD > worst_seen_cycles)
        worst_seen_cycles = (first_new[g] - pin_capture[g]) / HCLK_PERIOD;
    end
    symbols_checked++;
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

  // burst run (+run=burst): groups that close in quick succession, so that a last beat can wait in
  // the ingress output register. The run reads the core's beat handshake and the map macro pins,
  // measures each group's latency as the RTL check defines it and prints a table, not a verdict.
  localparam int LATENCY_BUDGET = 10;
  localparam int PROBE_DRAIN_CYCLES = 800;
  localparam int FAMILIES = 4;

  int         probe_groups [$];
  int         probe_last_beats [$];
  int         probe_serial [$];
  int         probe_taken = 0;
  int         probe_base = 0;
  int         probe_position = 0;
  longint     probe_edge = 0;
  int         probe_wait = 0;
  bit         probe_counting = 0;
  bit         probe_context_due = 0;
  int         probe_symbol;
  int         probe_group;
  int         probe_beat;

  // groups whose last beat was accepted and whose power write has not been seen
  int         open_symbol [$];
  int         open_group [$];
  longint     open_edge [$];
  int         open_wait [$];
  int         open_address [$];
  logic [7:0] open_power [$];

  // figures of the burst in progress
  int burst_measured;
  int burst_late;
  int burst_worst;
  int burst_worst_symbol;
  int burst_worst_group;
  int burst_worst_wait;
  int burst_stall;
  int burst_closed;
  int burst_stray;
  int burst_wrong_byte;
  int burst_config;
  int burst_ssb;
  int burst_aligned;

  function automatic logic [7:0] group_power(input int serial, input int groups, input int last_beats, input int group);
    logic [33:0] total;
    total = '0;
    for (int j = 0; j < group_length(groups, last_beats, group); j++)
      total += beat_power(beat_data(serial, groups, last_beats, group, j));
    return power_byte(total);
  endfunction

  function automatic void probe_accept(input int wait_cycles);
    int groups;
    if (dut.beat_sym_start === 1'b1) begin
      probe_counting = probe_taken < probe_groups.size();
      probe_symbol = probe_taken;
      probe_group = 0;
      probe_beat = 0;
      probe_context_due = probe_counting;
      if (probe_counting) begin
        probe_taken++;
        if (dut.cfg_groups !== 5'(probe_groups[probe_symbol]) || dut.cfg_last_beats !== 7'(probe_last_beats[probe_symbol]))
          burst_config++;
      end
    end
    if (!probe_counting) return;

    groups = probe_groups[probe_symbol];
    if (probe_beat < group_length(groups, probe_last_beats[probe_symbol], probe_group) - 1) begin
      probe_beat++;
      return;
    end

    // last beat of a group
    open_symbol.push_back(probe_symbol - probe_base);
    open_group.push_back(probe_group);
    open_edge.push_back(probe_edge + 1);
    open_wait.push_back(wait_cycles);
    open_address.push_back((probe_position + probe_symbol - probe_base) * ((groups + 1) / 2) + probe_group / 2);
    open_power.push_back(group_power(probe_serial[probe_symbol], groups, probe_last_beats[probe_symbol], probe_group));
    burst_closed++;
    probe_group++;
    probe_beat = 0;
    if (probe_group == groups) probe_counting = 0;
  endfunction

  function automatic void probe_write(input int address, input logic [3:0] mask, input logic [31:0] data);
    int latency;
    for (int i = 0; i < open_address.size(); i++) begin
      if (open_address[i] != address || (open_group[i] % 2 == 1) != (mask == 4'b0100)) continue;
      latency = int'(probe_edge + 1 - open_edge[i]) + open_wait[i];
      if (power_lane(data, open_group[i]) !== open_power[i]) burst_wrong_byte++;
      burst_measured++;
      if (latency > LATENCY_BUDGET) burst_late++;
      if (latency > burst_worst) begin
        burst_worst = latency;
        burst_worst_symbol = open_symbol[i];
        burst_worst_group = open_group[i];
        burst_worst_wait = open_wait[i];
      end
      $display("probe group: symbol %0d group %0d, waited %0d, power write %0d cycles after its last beat",
               open_symbol[i], open_group[i], open_wait[i], latency);
      open_symbol.delete(i);
      open_group.delete(i);
      open_edge.delete(i);
      open_wait.delete(i);
      open_address.delete(i);
      open_power.delete(i);
      return;
    end
    burst_stray++;
  endfunction

  always @(posedge hclk) probe_edge++;

  // one sample a cycle, between edges: the handshake and the write at the macro pins both act at the
  // next edge, probe_edge + 1
  always @(negedge hclk)
    if (probe_on) begin
      if (probe_context_due) begin
        burst_ssb += dut.ctx_ssb === 1'b1;
        burst_aligned += dut.ctx_aligned === 1'b1;
        probe_context_due = 0;
      end

      if (dut.beat_valid === 1'b1 && dut.beat_ready === 1'b1) begin
        probe_accept(probe_wait);
        probe_wait = 0;
      end else if (dut.beat_valid === 1'b1) begin
        probe_wait++;
        if (probe_wait > burst_stall) burst_stall = probe_wait;
      end else begin
        probe_wait = 0;
      end

      for (int bank = 0; bank < 8; bank++)
        if (dut.u_map.bank_cs[bank] === 1'b1 && dut.u_map.bank_we[bank] === 1'b1
            && (dut.u_map.bank_mask[bank] == 4'b0001 || dut.u_map.bank_mask[bank] == 4'b0100))
          probe_write(512 * bank + int'(dut.u_map.bank_addr[bank]), dut.u_map.bank_mask[bank],
                      dut.u_map.bank_wdata[bank]);
    end

  task automatic drive_burst(input int first, input int count);
    int groups;
    int last_beats;
    for (int k = first; k < first + count; k++) begin
      groups = probe_groups[k];
      last_beats = probe_last_beats[k];
      for (int g = 0; g < groups; g++)
        for (int j = 0; j < group_length(groups, last_beats, g); j++) begin
          @(posedge clk_w);
          #2.0;
          ing_valid = 1'b1;
          ing_sym_start = g == 0 && j == 0;
          ing_data = beat_data(probe_serial[k], groups, last_beats, g, j);
        end
    end
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    ing_data = '0;
  endtask

  // family figures, by the length of the run's G = 1 symbols
  string family_name [FAMILIES] = '{"a", "b", "c-a", "c-b"};
  int    family_bursts [FAMILIES];
  int    family_groups [FAMILIES];
  int    family_late [FAMILIES];
  int    family_late_bursts [FAMILIES];
  int    family_worst [FAMILIES];
  string family_worst_at [FAMILIES];
  int    family_overflow [FAMILIES];
  int    family_unwritten [FAMILIES];
  bit    run_tried [FAMILIES][0:72];
  bit    run_late [FAMILIES][0:72];
  bit    run_lost [FAMILIES][0:72];
  int    burst_serial = 0;
  int    probe_faults = 0;

  task automatic run_burst(input int family, input int position, input int first_groups, input int first_last,
                           input int run_last, input int count);
    logic [31:0] data;
    int overflow_before;
    int overflow_beats;
    int records_before;
    int unwritten;
    int lost;
    string shape;

    burst_measured = 0;
    burst_late = 0;
    burst_worst = -1;
    burst_worst_symbol = -1;
    burst_worst_group = -1;
    burst_worst_wait = 0;
    burst_stall = 0;
    burst_closed = 0;
    burst_stray = 0;
    burst_wrong_byte = 0;
    burst_config = 0;
    burst_ssb = 0;
    burst_aligned = 0;

    probe_base = probe_groups.size();
    probe_position = position;
    for (int k = 0; k < count; k++) begin
      probe_groups.push_back(k == 0 ? first_groups : 1);
      probe_last_beats.push_back(k == 0 ? first_last : run_last);
      probe_serial.push_back((burst_serial + k) % 40);
    end
    shape = $sformatf("%0d/%0d + %0d x 1/%0d", first_groups, first_last, count - 1, run_last);
    if (first_groups == 1 && first_last == run_last) shape = $sformatf("%0d x 1/%0d", count, run_last);

    // position and size of the first symbol
    read_register(REG_OVERFLOW_COUNT, data);
    overflow_before = data[15:0];
    ahb_write(REG_GROUPS, 32'(first_groups | (first_last << 8)));
    ssb_send({10'd0, 5'(position / 14), 4'(position % 14)});
    hclk_wait(8);

    records_before = symbol_records.size();
    $display("probe burst %0d start: %s %s", burst_serial, family_name[family], shape);
    fork
      drive_burst(probe_base, count);
      if (count > 1 && (first_groups != 1 || first_last != run_last)) begin
        wait (probe_taken > probe_base);
        ahb_write(REG_GROUPS, 32'(1 | (run_last << 8)));
      end
    join
    for (int i = 0; i < PROBE_DRAIN_CYCLES && (symbol_records.size() < records_before + count || open_address.size() > 0); i++)
      hclk_wait(1);
    hclk_wait(40);

    // a beat lost to a full FIFO is counted with the next beat written, so one beat outside any
    // symbol follows the burst to bring a loss at its tail into this burst's figures
    probe_counting = 0;
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b1;
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    hclk_wait(40);

    read_register(REG_OVERFLOW_COUNT, data);
    overflow_beats = int'(data[15:0]) - overflow_before;
    unwritten = open_address.size();
    lost = first_groups + count - 1 - burst_closed;
    open_symbol.delete();
    open_group.delete();
    open_edge.delete();
    open_wait.delete();
    open_address.delete();
    open_power.delete();
    probe_counting = 0;
    probe_taken = probe_groups.size();

    $display("probe row | %-3s | %-16s | ssb %0d/%0d | %2d | %2d | symbol %0d group %0d | %2d | %2d | %0d | %0d | %0d | %0d",
             family_name[family], shape, burst_ssb, count, burst_measured, burst_worst, burst_worst_symbol,
             burst_worst_group, burst_worst_wait, burst_stall, burst_late, unwritten, lost, overflow_beats);

    // a fault of the probe itself: a write it cannot place, a wrong byte or a size not taken. A beat
    // lost to overflow shifts the probe's beat count, so a burst with overflow is not judged.
    if (overflow_beats == 0 && (burst_stray != 0 || burst_wrong_byte != 0 || burst_config != 0)) begin
      $display("probe fault: burst %0d, %0d unplaced power writes, %0d wrong power bytes, %0d symbols with another size",
               burst_serial, burst_stray, burst_wrong_byte, burst_config);
      probe_faults++;
    end
    if (overflow_beats == 0 && (burst_aligned != count || burst_ssb != (family >= 2 ? count : 0))) begin
      $display("probe fault: burst %0d, %0d aligned and %0d SSB symbols of %0d", burst_serial, burst_aligned, burst_ssb,
               count);
      probe_faults++;
    end

    family_bursts[family]++;
    family_groups[family] += burst_measured;
    family_late[family] += burst_late + unwritten + lost;
    family_overflow[family] += overflow_beats;
    family_unwritten[family] += unwritten + lost;
    if (burst_late + unwritten + lost > 0) family_late_bursts[family]++;
    if (burst_worst > family_worst[family]) begin
      family_worst[family] = burst_worst;
      family_worst_at[family] = $sformatf("%s, symbol %0d group %0d, waited %0d", shape, burst_worst_symbol,
                                          burst_worst_group, burst_worst_wait);
    end
    run_tried[family][run_last] = 1;
    if (burst_late > 0) run_late[family][run_last] = 1;
    if (unwritten + lost > 0) run_lost[family][run_last] = 1;
    burst_serial++;
  endtask

  task automatic run_probe();
    int run_lengths [6] = '{1, 2, 5, 10, 20, 30};
    int safe;
    string late_at;
    string lost_at;
    // one symbol takes the alignment transfer that still waits, so that each burst can send its own
    for (int j = 0; j < 8; j++) begin
      @(posedge clk_w);
      #2.0;
      ing_valid = 1'b1;
      ing_sym_start = j == 0;
      ing_data = {8{24'h010_040}};
    end
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    ing_data = '0;
    wait_symbol_record(1);
    hclk_wait(20);

    probe_taken = 0;
    probe_on = 1;
    for (int family = 0; family < FAMILIES; family++) family_worst[family] = -1;

    // a: 72 + L beats, then one symbol of one short group at the next clk_w edge
    for (int last_beats = 1; last_beats <= 10; last_beats++)
      foreach (run_lengths[i]) run_burst(0, 14, 2, last_beats, run_lengths[i], 2);

    // b: sixteen symbols of one group in a row
    for (int last_beats = 1; last_beats <= 40; last_beats++) run_burst(1, 14, 1, last_beats, last_beats, 16);

    // c: as a and b, on the four symbols of SSB 0 (half-frame symbols 2 to 5)
    for (int last_beats = 1; last_beats <= 10; last_beats++)
      foreach (run_lengths[i]) run_burst(2, 2, 2, last_beats, run_lengths[i], 2);
    for (int last_beats = 1; last_beats <= 40; last_beats++) run_burst(3, 2, 1, last_beats, last_beats, 4);

    probe_on = 0;
    $display("probe overflow records: %0d", overflow_records);
    for (int family = 0; family < FAMILIES; family++) begin
      safe = -1;
      late_at = "";
      lost_at = "";
      for (int length = 72; length >= 1; length--) begin
        if (!run_tried[family][length]) continue;
        if (run_late[family][length] || run_lost[family][length]) break;
        safe = length;
      end
      for (int length = 1; length <= 72; length++) begin
        if (run_late[family][length]) late_at = {late_at, $sformatf(" %0d", length)};
        if (run_lost[family][length]) lost_at = {lost_at, $sformatf(" %0d", length)};
      end
      $display("probe summary %-3s | %0d bursts | %0d groups written | %0d late or not written, in %0d bursts | worst %0d cycles (%s) | late at run lengths:%s | not written at run lengths:%s | every run length from %s up is clean | %0d beats lost to overflow | %0d groups not written",
               family_name[family], family_bursts[family], family_groups[family], family_late[family],
               family_late_bursts[family], family_worst[family], family_worst_at[family],
               late_at == "" ? " none" : late_at, lost_at == "" ? " none" : lost_at,
               safe < 0 ? "none" : $sformatf("%0d", safe), family_overflow[family], family_unwritten[family]);
    end
    if (probe_faults != 0) $display("GROUP LATENCY PROBE FAIL: %0d probe faults", probe_faults);
    else $display("GROUP LATENCY PROBE DONE: %0d bursts, simulated time %0.1f us", burst_serial, $realtime / 1000.0);
  endtask

  bit finished = 0;

  initial begin
    logic [31:0] data;
    bit up;
    int value;
    clocks_on = 1;

    // both resets, front end first
    #200;
    fe_rst_n = 1'b1;
    #40;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    hclk_wait(4);

    up = 0;
    for (int i = 0; i < 300 && !up; i++) begin
      read_register(REG_STATUS, data);
      up = data[ST_INGRESS_UP];
    end
    if (!up) fail("ingress not up after the resets");
    if (data[0] !== 1'b0 || data[1] !== 1'b0) fail($sformatf("STATUS %h after the resets, mode W expected", data));

    // the first beat after the resets opens a new stream, and that gap would cancel a waiting
    // transfer, so an unaligned symbol goes first
    ahb_write(REG_GROUPS, 32'(1 | (8 << 8)));
    for (int j = 0; j < 8; j++) begin
      @(posedge clk_w);
      #2.0;
      ing_valid = 1'b1;
      ing_sym_start = j == 0;
      ing_data = {8{24'h010_040}};
    end
    @(posedge clk_w);
    #2.0;
    ing_valid = 1'b0;
    ing_sym_start = 1'b0;
    wait_symbol_record(1);
    symbol_records.delete();

    // alignment: frame 0, slot 0, symbol 0 for the first symbol
    ssb_send(19'd0);
    hclk_wait(20);

    if (run_name == "burst") begin
      run_probe();
      finished = 1;
      $finish;
    end

    for (int groups = GROUPS_FIRST; groups <= GROUPS_LAST; groups++)
      for (int last_beats = LAST_BEATS_FIRST; last_beats <= LAST_BEATS_LAST; last_beats++)
        run_symbol(groups, last_beats);

    if (align_records.size() != 1 || (align_records[0] & ~DROP_FIELD & ~(64'hF << 60)) != 64'd0)
      fail($sformatf("%0d ALIGN records, one at frame 0, slot 0, symbol 0 expected", align_records.size()));
    read_register(REG_STATUS, data);
    if (!data[4] || data[ST_OVERFLOW]) fail($sformatf("STATUS %h at the end, aligned and no overflow expected", data));
    read_register(REG_SHORT_SYMBOLS, data);
    if (data[15:0] != 0) fail($sformatf("SHORT_SYMBOLS %0d", data[15:0]));
    read_register(REG_EXTRA_BEATS, data);
    if (data[15:0] != 0) fail($sformatf("EXTRA_BEATS %0d", data[15:0]));
    read_register(REG_SSB_DISCARDS, data);
    if (data[15:0] != 0) fail($sformatf("SSB_DISCARDS %0d", data[15:0]));

    $display("pins to map: %0d groups measured, power byte present at most %0.1f cycles and absent at most %0.1f cycles after the last beat at the pins (bound %0d)",
             groups_measured, worst_seen_cycles, worst_unseen_cycles, PIN_BOUND_CYCLES);
    finished = 1;
    if (errors == 0) begin
      $display("GROUP LATENCY PASS: %0d groups checked in %0d symbols", groups_checked, symbols_checked);
    end else begin
      $display("GROUP LATENCY FAIL: %0d errors, %0d groups checked", errors, groups_checked);
      $error("group latency check failed");
    end
    $finish;
  end

  initial begin
    if (run_name == "burst") #20.0e6;
    else #2.0e6;
    if (!finished) begin
      fail($sformatf("watchdog: the run did not reach its end, %0d groups checked", groups_checked));
      $error("group latency check failed");
      $finish;
    end
  end

endmodule
