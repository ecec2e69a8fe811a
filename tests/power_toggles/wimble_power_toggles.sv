module wimble_power_toggles;

  localparam int VALUES = 4 + 2 * wimble_pkg::PAIRS_DEFAULT;
  localparam int STORE_DEPTH = wimble_pkg::QUEUE_DEPTH - 1;
  localparam int LANES = 4;

  // register groups
  localparam int INGRESS_CAPTURE    = 0;
  localparam int INGRESS_FIFO       = 1;
  localparam int INGRESS_OUTPUT     = 2;
  localparam int BIN_SUMS           = 3;
  localparam int BEAT_SUMS          = 4;
  localparam int ACCUMULATORS       = 5;
  localparam int HOLD_BANK          = 6;
  localparam int GROUP_ARRIVAL      = 7;
  localparam int MULTIPLIER_HALVES  = 8;
  localparam int MULTIPLIER_RESULTS = 9;
  localparam int ALPHA              = 10;
  localparam int SIGNATURE_WRITE    = 11;
  localparam int DIVIDERS           = 12;
  localparam int MAP_PORT           = 13;
  localparam int MAP_REQUESTS       = 14;
  localparam int TRACKER_TABLES     = 15;
  localparam int TRACKER_STEP       = 16;
  localparam int REPORT_QUEUE       = 17;
  localparam int GROUPS             = 18;

  // groups in the order above, with the signal that marks a beat at each
  string group_name [GROUPS] = '{"ingress capture", "ingress fifo entries", "ingress output register",
    "covariance bin sums", "covariance beat sums", "covariance accumulators",
    "hold bank", "estimator group registers", "estimator multiplier parts", "estimator occurrence sums",
    "estimator alpha sum", "estimator cache, buffer", "estimator dividers", "estimator map write port",
    "map bank requests", "tracker tables", "tracker step pipeline", "report queue"};
  string group_marker [GROUPS] = '{"valid_q", "write", "load", "counted", "stage2_valid", "stage3_valid",
    "transfer", "take", "lanes_on", "learning pass",
    "multiply_valid", "handoff|copy_now|read_return", "divider enable", "wr_valid", "bank write or read",
    "tbl_write", "step running", "push or take"};
  string group_clock [GROUPS] = '{"ingress", "ingress", "hclk", "hclk", "hclk", "hclk", "hclk",
    "hclk", "hclk", "hclk", "hclk", "hclk", "hclk", "hclk", "hclk", "hclk", "hclk", "hclk"};

  int     group_bits [GROUPS] = '{default: 0};
  longint beat_cycles [GROUPS] = '{default: 0};
  longint idle_cycles [GROUPS] = '{default: 0};
  longint beat_toggles [GROUPS] = '{default: 0};
  longint idle_toggles [GROUPS] = '{default: 0};
  longint enabled_cycles [GROUPS] = '{default: 0};
  longint enabled_unchanged [GROUPS] = '{default: 0};
  longint unknown_cycles [GROUPS] = '{default: 0};

  // a toggle is a bit known on both edges that changed, so unknown bits are left out and their cycles noted;
  // every group is widened to WIDEST bits with zeros
  localparam int WIDEST = 4096;

  function automatic void tally(input int group, input int bits, input logic [GROUPS-1:0] beat,
                                input logic [GROUPS-1:0] enabled, input logic [WIDEST-1:0] now,
                                input logic [WIDEST-1:0] previous);
    int toggles;
    toggles = $countones(now ^ previous);
    group_bits[group] = bits;
    if (beat[group] === 1'b1) begin
      beat_cycles[group]++;
      beat_toggles[group] += toggles;
    end else begin
      idle_cycles[group]++;
      idle_toggles[group] += toggles;
    end
    if (enabled[group] === 1'b1) begin
      enabled_cycles[group]++;
      if (now === previous) enabled_unchanged[group]++;
    end
    if ($isunknown(now)) unknown_cycles[group]++;
  endfunction

  // ingress write side
  wire ingress_clk = wimble_cli_tb.dut.u_ingress.ingress_clk;
  wire writer_rst_n = wimble_cli_tb.dut.u_ingress.u_writer.writer_rst_n;

  wire [195:0]      capture_now = {wimble_cli_tb.dut.u_ingress.u_writer.valid_q,
                                   wimble_cli_tb.dut.u_ingress.u_writer.sym_start_q,
                                   wimble_cli_tb.dut.u_ingress.u_writer.token_q,
                                   wimble_cli_tb.dut.u_ingress.u_writer.data_q};
  wire [16*211-1:0] fifo_now;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign fifo_now[211*entry +: 211] = wimble_cli_tb.dut.u_ingress.u_fifo.g_entry[entry].entry;
  end

  logic [195:0]      capture_before;
  logic [16*211-1:0] fifo_before;
  logic [GROUPS-1:0] ingress_beat;
  bit                ingress_counting = 0;
  longint            ingress_edges = 0;

  // sampled between edges, where every register of the edge before has settled; the capture's beat is
  // its own valid_q, and the entries' beat is the write taken before the edge
  always @(negedge ingress_clk) begin
    ingress_beat[INGRESS_CAPTURE] = capture_now[195];
    if (ingress_counting && writer_rst_n === 1'b1) begin
      ingress_edges++;
      tally(INGRESS_CAPTURE, $bits(capture_now), ingress_beat, '1, capture_now, capture_before);
      tally(INGRESS_FIFO, $bits(fifo_now), ingress_beat, ingress_beat, fifo_now, fifo_before);
    end
    ingress_counting = writer_rst_n === 1'b1;
    capture_before = capture_now;
    fifo_before = fifo_now;
    ingress_beat[INGRESS_FIFO] = wimble_cli_tb.dut.u_ingress.u_writer.write;
  end

  // hclk domain
  wire hclk_root = wimble_cli_tb.dut.clk;
  wire core_rst_n = wimble_cli_tb.dut.core_rst_n;

  wire [192:0] output_now = {wimble_cli_tb.dut.u_ingress.u_reader.beat_sym_start,
                             wimble_cli_tb.dut.u_ingress.u_reader.beat_data};

  wire [VALUES*50-1:0]   bin_now;
  wire [VALUES*26-1:0]   sum_now;
  wire [VALUES*32-1:0]   total_now;

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    assign bin_now[50*value +: 50] = {wimble_cli_tb.dut.u_covariance.g_value[value].u_sum.first_bin,
                                      wimble_cli_tb.dut.u_covariance.g_value[value].u_sum.second_bin};
    assign sum_now[26*value +: 26] = wimble_cli_tb.dut.u_covariance.g_value[value].u_sum.value;
    assign total_now[32*value +: 32] = wimble_cli_tb.dut.u_covariance.g_value[value].u_accumulator.total;
  end

  wire [565:0] hold_now = {wimble_cli_tb.dut.u_covariance.grp_index,
                           wimble_cli_tb.dut.u_covariance.grp_last,
                           wimble_cli_tb.dut.u_covariance.hold_context,
                           wimble_cli_tb.dut.u_covariance.grp_values};

  wire [45:0] arrival_now = {wimble_cli_tb.dut.u_estimator.group_total,
                             wimble_cli_tb.dut.u_estimator.seq_learn,
                             wimble_cli_tb.dut.u_estimator.seq_clear,
                             wimble_cli_tb.dut.u_estimator.seq_form,
                             wimble_cli_tb.dut.u_estimator.seq_use,
                             wimble_cli_tb.dut.u_estimator.level};

  wire [LANES*166-1:0] halves_now;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign halves_now[166*lane +: 166] = {wimble_cli_tb.dut.u_estimator.g_lane[lane].u_even_multiplier.low_part,
                                          wimble_cli_tb.dut.u_estimator.g_lane[lane].u_even_multiplier.high_part,
                                          wimble_cli_tb.dut.u_estimator.g_lane[lane].u_odd_multiplier.low_part,
                                          wimble_cli_tb.dut.u_estimator.g_lane[lane].u_odd_multiplier.high_part};
  end

  wire [32*VALUES-1:0] results_now = wimble_cli_tb.dut.u_estimator.sums;

  wire [53:0] alpha_now = wimble_cli_tb.dut.u_estimator.alpha_sum;

  wire [2*32*(2+wimble_pkg::PAIRS_DEFAULT)-1:0] signature_now = {wimble_cli_tb.dut.u_estimator.cache,
                                                                 wimble_cli_tb.dut.u_estimator.buffer};

  wire [VALUES*53-1:0] divider_now;

  for (genvar value = 0; value < VALUES; value++) begin : g_divider
    assign divider_now[53*value +: 53] = {wimble_cli_tb.dut.u_estimator.g_divider[value].u_divider.negative,
                                          wimble_cli_tb.dut.u_estimator.g_divider[value].u_divider.low_bits,
                                          wimble_cli_tb.dut.u_estimator.g_divider[value].u_divider.remainder,
                                          wimble_cli_tb.dut.u_estimator.g_divider[value].u_divider.quotient_bits};
  end

  wire [47:0] port_now = {wimble_cli_tb.dut.u_estimator.wr_addr,
                          wimble_cli_tb.dut.u_estimator.wr_mask,
                          wimble_cli_tb.dut.u_estimator.wr_data};

  wire [8*45-1:0] request_now;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign request_now[45*bank +: 45] = {wimble_cli_tb.dut.u_map.bank_addr[bank],
                                         wimble_cli_tb.dut.u_map.bank_mask[bank],
                                         wimble_cli_tb.dut.u_map.bank_wdata[bank]};
  end

  wire [128*8+8*20*4+16*28-1:0] table_now;

  for (genvar hypothesis = 0; hypothesis < 128; hypothesis++) begin : g_hypothesis
    assign table_now[8*hypothesis +: 8] = {wimble_cli_tb.dut.u_tracker.u_tables.pattern_table[hypothesis],
                                           wimble_cli_tb.dut.u_tracker.u_tables.offset_table[hypothesis]};
  end

  for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
    for (genvar slot = 0; slot < 20; slot++) begin : g_slot
      assign table_now[1024 + 4*(20*pattern+slot) +: 4] =
        wimble_cli_tb.dut.u_tracker.u_tables.slot_table[pattern][slot];
    end
  end

  for (genvar format = 0; format < 16; format++) begin : g_format
    assign table_now[1664 + 28*format +: 28] = wimble_cli_tb.dut.u_tracker.u_tables.format_table[format];
  end

  wire [258:0] step_now = {wimble_cli_tb.dut.u_tracker.u_branch.hypothesis_1,
                           wimble_cli_tb.dut.u_tracker.u_branch.slot_1,
                           wimble_cli_tb.dut.u_tracker.u_branch.offset_1,
                           wimble_cli_tb.dut.u_tracker.u_branch.pattern_1,
                           wimble_cli_tb.dut.u_tracker.u_branch.hypothesis_2,
                           wimble_cli_tb.dut.u_tracker.u_branch.format_2,
                           wimble_cli_tb.dut.u_tracker.u_branch.hypothesis_3,
                           wimble_cli_tb.dut.u_tracker.u_branch.expected_3,
                           wimble_cli_tb.dut.u_tracker.u_branch.hypothesis_4,
                           wimble_cli_tb.dut.u_tracker.u_branch.branch_4,
                           wimble_cli_tb.dut.u_tracker.u_branch.out_hypothesis,
                           wimble_cli_tb.dut.u_tracker.u_branch.out_stay_base,
                           wimble_cli_tb.dut.u_tracker.u_branch.out_take_metric,
                           wimble_cli_tb.dut.u_tracker.u_acs.out_hypothesis,
                           wimble_cli_tb.dut.u_tracker.u_acs.out_metric,
                           wimble_cli_tb.dut.u_tracker.u_acs.best_metric,
                           wimble_cli_tb.dut.u_tracker.u_acs.best_hypothesis,
                           wimble_cli_tb.dut.u_tracker.metric_write_address,
                           wimble_cli_tb.dut.u_tracker.metric_write_data,
                           wimble_cli_tb.dut.u_tracker.survivor_shift,
                           wimble_cli_tb.dut.u_tracker.survivor_write_address,
                           wimble_cli_tb.dut.u_tracker.survivor_write_data};

  wire [STORE_DEPTH*56+63:0] queue_now;

  for (genvar place = 0; place < STORE_DEPTH; place++) begin : g_place
    assign queue_now[56*place +: 56] = wimble_cli_tb.dut.u_report.store[place];
  end

  assign queue_now[STORE_DEPTH*56 +: 64] = wimble_cli_tb.dut.u_report.rpt_data;

  // beat and enable of each group at the coming edge, taken between edges
  logic [GROUPS-1:0] beat_next;
  logic [GROUPS-1:0] enable_next;

  function automatic void take_next();
    beat_next = '0;
    enable_next = '0;

    beat_next[INGRESS_OUTPUT] = wimble_cli_tb.dut.u_ingress.u_reader.load;
    beat_next[BIN_SUMS] = wimble_cli_tb.dut.u_covariance.counted;
    beat_next[BEAT_SUMS] = wimble_cli_tb.dut.u_covariance.stage2_valid;
    beat_next[ACCUMULATORS] = wimble_cli_tb.dut.u_covariance.stage3_valid;
    enable_next = beat_next;

    beat_next[HOLD_BANK] = wimble_cli_tb.dut.u_covariance.transfer;
    enable_next[HOLD_BANK] = wimble_cli_tb.dut.u_covariance.transfer | wimble_cli_tb.dut.u_covariance.grp_rotate;

    beat_next[GROUP_ARRIVAL] = wimble_cli_tb.dut.u_estimator.take;
    enable_next[GROUP_ARRIVAL] = beat_next[GROUP_ARRIVAL];

    beat_next[MULTIPLIER_HALVES] = wimble_cli_tb.dut.u_estimator.lanes_on;
    enable_next[MULTIPLIER_HALVES] = beat_next[MULTIPLIER_HALVES];

    beat_next[MULTIPLIER_RESULTS] = wimble_cli_tb.dut.u_estimator.in_pass & wimble_cli_tb.dut.u_estimator.learn_now;
    enable_next[MULTIPLIER_RESULTS] = beat_next[MULTIPLIER_RESULTS];

    beat_next[ALPHA] = wimble_cli_tb.dut.u_estimator.multiply_valid;
    enable_next[ALPHA] = beat_next[ALPHA];

    beat_next[SIGNATURE_WRITE] = wimble_cli_tb.dut.u_estimator.handoff | wimble_cli_tb.dut.u_estimator.copy_now
                               | wimble_cli_tb.dut.u_estimator.read_return;
    enable_next[SIGNATURE_WRITE] = beat_next[SIGNATURE_WRITE];

    beat_next[DIVIDERS] = wimble_cli_tb.dut.u_estimator.form_load | wimble_cli_tb.dut.u_estimator.divide_active;
    enable_next[DIVIDERS] = beat_next[DIVIDERS];

    beat_next[MAP_PORT] = wimble_cli_tb.dut.u_estimator.power_write
                        | (wimble_cli_tb.dut.u_estimator.issue & wimble_cli_tb.dut.u_estimator.head.fields.aligned);
    enable_next[MAP_PORT] = 1'b1;

    beat_next[MAP_REQUESTS] = wimble_cli_tb.dut.u_map.wr_valid | wimble_cli_tb.dut.u_map.read_issue;
    enable_next[MAP_REQUESTS] = beat_next[MAP_REQUESTS];

    beat_next[TRACKER_TABLES] = wimble_cli_tb.dut.u_tracker.u_tables.tbl_write;
    enable_next[TRACKER_TABLES] = beat_next[TRACKER_TABLES];

    // 3'd1 is the tracker's IDLE state
    beat_next[TRACKER_STEP] = wimble_cli_tb.dut.u_tracker.state != 3'd1;
    enable_next[TRACKER_STEP] = 1'b1;

    beat_next[REPORT_QUEUE] = wimble_cli_tb.dut.u_report.store_push | wimble_cli_tb.dut.u_report.take_stored
                            | wimble_cli_tb.dut.u_report.take_incoming;
    enable_next[REPORT_QUEUE] = beat_next[REPORT_QUEUE];
  endfunction

  logic [192:0]           output_before;
  logic [VALUES*50-1:0]   bin_before;
  logic [VALUES*26-1:0]   sum_before;
  logic [VALUES*32-1:0]   total_before;
  logic [565:0]           hold_before;
  logic [45:0]            arrival_before;
  logic [LANES*166-1:0]   halves_before;
  logic [32*VALUES-1:0]   results_before;
  logic [53:0]            alpha_before;
  logic [2*32*(2+wimble_pkg::PAIRS_DEFAULT)-1:0] signature_before;
  logic [VALUES*53-1:0]   divider_before;
  logic [47:0]            port_before;
  logic [8*45-1:0]        request_before;
  logic [2111:0]          table_before;
  logic [258:0]           step_before;
  logic [STORE_DEPTH*56+63:0] queue_before;
  logic [GROUPS-1:0]      beat;
  logic [GROUPS-1:0]      enable;
  bit                     hclk_counting = 0;
  longint                 hclk_cycles = 0;

  always @(negedge hclk_root) begin
    if (hclk_counting && core_rst_n === 1'b1) begin
      hclk_cycles++;
      tally(INGRESS_OUTPUT, $bits(output_now), beat, enable, output_now, output_before);
      tally(BIN_SUMS, $bits(bin_now), beat, enable, bin_now, bin_before);
      tally(BEAT_SUMS, $bits(sum_now), beat, enable, sum_now, sum_before);
      tally(ACCUMULATORS, $bits(total_now), beat, enable, total_now, total_before);
      tally(HOLD_BANK, $bits(hold_now), beat, enable, hold_now, hold_before);
      tally(GROUP_ARRIVAL, $bits(arrival_now), beat, enable, arrival_now, arrival_before);
      tally(MULTIPLIER_HALVES, $bits(halves_now), beat, enable, halves_now, halves_before);
      tally(MULTIPLIER_RESULTS, $bits(results_now), beat, enable, results_now, results_before);
      tally(ALPHA, $bits(alpha_now), beat, enable, alpha_now, alpha_before);
      tally(SIGNATURE_WRITE, $bits(signature_now), beat, enable, signature_now, signature_before);
      tally(DIVIDERS, $bits(divider_now), beat, enable, divider_now, divider_before);
      tally(MAP_PORT, $bits(port_now), beat, enable, port_now, port_before);
      tally(MAP_REQUESTS, $bits(request_now), beat, enable, request_now, request_before);
      tally(TRACKER_TABLES, $bits(table_now), beat, enable, table_now, table_before);
      tally(TRACKER_STEP, $bits(step_now), beat, enable, step_now, step_before);
      tally(REPORT_QUEUE, $bits(queue_now), beat, enable, queue_now, queue_before);
    end
    hclk_counting = core_rst_n === 1'b1;

    output_before = output_now;
    bin_before = bin_now;
    sum_before = sum_now;
    total_before = total_now;
    hold_before = hold_now;
    arrival_before = arrival_now;
    halves_before = halves_now;
    results_before = results_now;
    alpha_before = alpha_now;
    signature_before = signature_now;
    divider_before = divider_now;
    port_before = port_now;
    request_before = request_now;
    table_before = table_now;
    step_before = step_now;
    queue_before = queue_now;
    take_next();
    beat = beat_next;
    enable = enable_next;
  end

  // table
  function automatic real rate(input longint toggles, input int bits, input longint cycles);
    if (bits == 0 || cycles == 0) return 0.0;
    return real'(toggles) / (real'(bits) * real'(cycles));
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  final begin
    longint all_toggles;
    longint all_idle;
    all_toggles = 0;
    all_idle = 0;
    $display("POWER TOGGLES");
    $display("counted: %0d hclk cycles after the core reset, %0d ingress root edges after the writer reset",
             hclk_cycles, ingress_edges);
    $display("%s%s%5s  %s%7s %7s %9s %9s %9s %9s %6s %7s %9s %7s", pad("group", 30), pad("clock", 8), "bits",
             pad("beat marker", 32), "beat", "no beat", "rate beat", "rate none", "toggles", "none", "share",
             "enabled", "unchanged", "with X");
    foreach (group_name[group]) begin
      longint toggles;
      toggles = beat_toggles[group] + idle_toggles[group];
      all_toggles += toggles;
      all_idle += idle_toggles[group];
      $display("%s%s%5d  %s%7d %7d %9.5f %9.5f %9d %9d %5.1f%% %7d %9d %7d",
               pad(group_name[group], 30), pad(group_clock[group], 8), group_bits[group],
               pad(group_marker[group], 32),
               beat_cycles[group], idle_cycles[group],
               rate(beat_toggles[group], group_bits[group], beat_cycles[group]),
               rate(idle_toggles[group], group_bits[group], idle_cycles[group]),
               toggles, idle_toggles[group],
               toggles == 0 ? 0.0 : 100.0 * real'(idle_toggles[group]) / real'(toggles),
               enabled_cycles[group], enabled_unchanged[group], unknown_cycles[group]);
    end
    $display("toggles: %0d in all, %0d in cycles without a beat at their stage", all_toggles, all_idle);
    foreach (group_name[group]) begin
      if (beat_cycles[group] + idle_cycles[group] == 0) begin
        $display("POWER TOGGLES FAIL: no cycle counted for %s", group_name[group]);
      end else if (beat_toggles[group] + idle_toggles[group] == 0
                   && unknown_cycles[group] == beat_cycles[group] + idle_cycles[group]) begin
        $display("POWER TOGGLES FAIL: %s never toggled and held unknown bits in every cycle", group_name[group]);
      end
    end
    $display("POWER TOGGLES END %0d groups", GROUPS);
  end

endmodule
