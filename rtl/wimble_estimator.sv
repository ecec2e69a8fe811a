module wimble_estimator #(
  parameter int PAIRS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grp_valid,
  output logic         grp_release,
  input  logic [4:0]   grp_index,
  input  logic         grp_last,
  input  logic         grp_aligned,
  input  logic [9:0]   grp_frame,
  input  logic [4:0]   grp_slot,
  input  logic [3:0]   grp_symbol,
  input  logic [11:0]  grp_map_base,
  input  logic         grp_ssb,
  input  logic [2:0]   grp_ssb_index,
  input  logic [1:0]   grp_ssb_sub,
  input  logic [4:0]   grp_ssb_first,
  input  logic [4:0]   grp_ssb_last,
  input  logic [511:0] grp_values,
  output logic         grp_rotate,
  output logic         release_soon,

  input  logic         close_valid,
  input  logic [4:0]   close_index,
  input  logic         close_aligned,
  input  logic [11:0]  close_map_base,
  input  logic [127:0] close_powers,

  input  logic [2:0]   cfg_serving,
  input  logic [4:0]   cfg_groups,
  input  logic [7:0]   cfg_thr_d,
  input  logic [7:0]   cfg_thr_u,

  output logic         wr_valid,
  output logic [11:0]  wr_addr,
  output logic [3:0]   wr_mask,
  output logic [31:0]  wr_data,

  output logic         sym_valid,
  output logic         sym_aligned,
  output logic [9:0]   sym_frame,
  output logic [4:0]   sym_slot,
  output logic [3:0]   sym_symbol,
  output logic [7:0]   sym_level,

  output logic [7:0]   sig_valid,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  localparam int VALUES = 4 + 2 * PAIRS;
  localparam int WORDS = 2 + PAIRS;
  localparam int LANES = 3;
  localparam int PASSES = (WORDS + LANES - 1) / LANES;
  // each group takes two map writes, so a group holds the bank for two cycles at least
  localparam int GROUP_CYCLES = PASSES < 2 ? 2 : PASSES;
  localparam int DIVIDE_STEPS = 8;

  // record fields of a group, from frame to the groups count
  typedef struct packed {
    logic [11:0] address;
    logic        lane;
    logic        aligned;
    logic        last;
    logic [9:0]  frame;
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic        ssb;
    logic [2:0]  ssb_index;
    logic [7:0]  level;
    logic [4:0]  groups;
  } group_fields_t;

  typedef struct packed {
    group_fields_t fields;
    logic [7:0]    interference;
  } removal_t;

  // group passes
  logic        active;
  logic [1:0]  pass;
  logic        can_run;
  logic        take;
  logic        in_pass;
  logic [1:0]  current_pass;
  logic        last_cycle;
  logic        lanes_on;

  // learning decision
  logic        learning;
  logic        opening;
  logic        matching;
  logic        forming;
  logic        seq_learn;
  logic        seq_clear;
  logic        seq_form;
  logic        seq_use;
  logic        learn_now;
  logic        clear_now;
  logic        occurrence_open;
  logic [2:0]  occurrence_index;
  logic [1:0]  expect_sub;
  logic [4:0]  expect_group;

  // total and level
  logic [33:0] group_total;
  logic [7:0]  log_input_power;
  logic [7:0]  level;
  logic [7:0]  level_new;
  logic [7:0]  level_after;

  // sums of the open occurrence and the serving signature
  logic [32 * VALUES - 1:0] sums;
  logic [32 * WORDS - 1:0]  cache;
  logic        [2:0]  serving_now;
  logic        [2:0]  cache_index;
  logic               cache_loaded;
  logic               cache_ready;
  logic               serving_busy;

  // removal
  logic signed [41:0] even_low [LANES];
  logic signed [40:0] even_high [LANES];
  logic signed [41:0] odd_low [LANES];
  logic signed [40:0] odd_high [LANES];
  logic signed [51:0] lane_sum [LANES];
  logic               multiply_valid [2];
  logic               multiply_first [2];
  logic               multiply_final [2];
  logic signed [51:0] pass_sum;
  logic signed [53:0] alpha_sum;
  logic               alpha_done;
  logic signed [41:0] difference;
  logic        [31:0] interference;
  logic        [7:0]  log_input_interference;
  logic               multiply_clock;

  // group fields between the last pass and the removal
  logic        [33:0] slot_total [2];
  logic               slot_use [2];
  group_fields_t      slot_fields [2];
  logic        [33:0] read_total;
  logic               read_use;
  group_fields_t      read_fields;
  logic               slot_write;
  logic               slot_read;
  group_fields_t      pass_fields;

  // removals waiting for the map port
  removal_t    queue [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  removal_t    head;
  logic        issue;
  logic        push;

  // power path
  logic        power_write;
  logic [11:0] power_address;
  logic [3:0]  power_mask;
  logic [7:0]  power_byte;

  // signature formation
  logic        form_request;
  logic [2:0]  form_index;
  logic        form_load;
  logic        form_empty;
  logic [33:0] trace;
  logic [33:0] divisor;
  logic        divide_active;
  logic [3:0]  divide_step;
  logic        divide_done;
  logic        divider_clock;
  logic signed [15:0] quotient [VALUES];

  // signature writes
  logic [32 * WORDS - 1:0] buffer;
  logic [2:0]  buffer_index;
  logic [3:0]  buffer_count;
  logic [2:0]  buffer_word;
  logic        buffer_clock;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // cache reload after a change of the serving index
  logic        reload_needed;
  logic        reload_forward;
  logic        reload_active;
  logic [3:0]  reload_step;
  logic [2:0]  reload_index;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_valid [2];
  logic [2:0]  read_word [3];
  logic        reload_start;
  logic        read_return;
  logic        handoff;
  logic        handoff_cache;
  logic [31:0] read_data;
  logic        cache_clock;

  // next state of the waits, for the promise of a release
  logic        form_request_next;
  logic [2:0]  form_index_next;
  logic        divide_active_next;
  logic        divide_done_next;
  logic [7:0]  sig_valid_next;
  logic [2:0]  cache_index_next;
  logic        cache_loaded_next;
  logic        serving_busy_next;
  logic        cache_ready_next;
  logic        can_run_next;

  // record and symbol
  logic        record_due;
  group_fields_t record_fields;
  logic [1:0]  symbol_class;
  logic [1:0]  record_class;

  // group passes: a group starts when no wait holds, turns the bank between passes and is released in
  // its last cycle, so the bank is free again GROUP_CYCLES cycles after the start
  assign can_run = !serving_busy & cache_ready & !(form_request & !form_load);
  assign take = grp_valid & !active & can_run;
  assign in_pass = take | active;
  assign current_pass = active ? pass : 2'd0;
  assign last_cycle = in_pass & (current_pass == 2'(GROUP_CYCLES - 1));
  assign lanes_on = in_pass & (current_pass < 2'(PASSES));
  assign grp_release = last_cycle;
  assign grp_rotate = in_pass & (current_pass < 2'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 2'd0;
    end else begin
      active <= in_pass & !last_cycle;
      pass <= in_pass ? current_pass + 2'd1 : 2'd0;
    end
  end

  // a bank loaded in this cycle is released within GROUP_CYCLES cycles of the next, if the wait
  // conditions are clear then; the array counts on it for a beat it takes in the next cycle
  assign release_soon = (in_pass & !last_cycle) | can_run_next;

  // learning decision at the start of a group
  assign learning = grp_aligned & grp_ssb & grp_index >= grp_ssb_first & grp_index <= grp_ssb_last;
  assign opening = learning & grp_ssb_sub == 2'd0 & grp_index == grp_ssb_first;
  assign matching = learning & occurrence_open & occurrence_index == grp_ssb_index & grp_ssb_sub == expect_sub & grp_index == expect_group;
  assign forming = matching & grp_ssb_sub == 2'd3 & grp_index == grp_ssb_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occurrence_open <= 1'b0;
      occurrence_index <= 3'd0;
      expect_sub <= 2'd0;
      expect_group <= 5'd0;
    end else if (take) begin
      if (!grp_aligned) begin
        occurrence_open <= 1'b0;
      end else if (learning) begin
        occurrence_open <= (opening | matching) & !forming;
        occurrence_index <= grp_ssb_index;
        if (grp_index == grp_ssb_last) begin
          expect_sub <= grp_ssb_sub + 2'd1;
          expect_group <= grp_ssb_first;
        end else begin
          expect_sub <= grp_ssb_sub;
          expect_group <= grp_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      seq_learn <= opening | matching;
      seq_clear <= opening;
      seq_form <= forming;
      seq_use <= sig_valid[serving_now];
      group_total <= 34'(grp_values[31:0]) + 34'(grp_values[63:32]) + 34'(grp_values[95:64]) + 34'(grp_values[127:96]);
    end
  end

  assign learn_now = take ? (opening | matching) : seq_learn;
  assign clear_now = take ? opening : seq_clear;

  // symbol level, in group order, in the second cycle of each group
  wimble_estimator_log8 u_power_log (
    .value(group_total[33:2]),
    .log_value(log_input_power)
  );

  assign level_new = (grp_index == 5'd0 || log_input_power > level) ? log_input_power : level;
  assign level_after = (active && pass == 2'd1) ? level_new : level;

  always_ff @(posedge clk) begin
    if (active && pass == 2'd1) begin
      level <= level_new;
    end
  end

  // sums of the open occurrence: word w is on lane w mod 3 in pass w / 3
  logic [PASSES - 1:0] sum_clocks;

  for (genvar step = 0; step < PASSES; step++) begin : g_sum_gate
    wimble_clock_gate #(.TEST(1)) u_gate_sum (
      .clk(clk),
      .enable(in_pass & current_pass == 2'(step) & learn_now),
      .test_enable(scan_en),
      .gclk(sum_clocks[step])
    );
  end

  for (genvar value = 0; value < VALUES; value++) begin : g_sum
    localparam int WORD = value / 2;
    localparam int LANE = WORD % LANES;
    localparam int PASS = WORD / LANES;
    logic signed [31:0] increment;
    logic signed [31:0] total;

    assign increment = $signed(grp_values[64 * LANE + 32 * (value % 2) +: 32]) >>> 4;

    always_ff @(posedge sum_clocks[PASS]) begin
      total <= clear_now ? increment : total + increment;
    end

    assign sums[32 * value +: 32] = total;
  end

  // removal: three words a pass, two values a word, against the cached serving signature
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [32:0] even_operand;
    logic signed [32:0] odd_operand;
    logic        [31:0] coefficients;

    always_comb begin
      coefficients = '0;
      for (int step = 0; step < PASSES; step++) begin
        if (current_pass == 2'(step) && LANES * step + lane < WORDS) begin
          coefficients = cache[32 * (LANES * step + lane) +: 32];
        end
      end
    end

    // the first two words hold the powers, the others the cross values, which count twice
    always_comb begin
      if (current_pass == 2'd0 && lane < 2) begin
        even_operand = $signed({1'b0, grp_values[64 * lane +: 32]});
        odd_operand = $signed({1'b0, grp_values[64 * lane + 32 +: 32]});
      end else begin
        even_operand = $signed({grp_values[64 * lane +: 32], 1'b0});
        odd_operand = $signed({grp_values[64 * lane + 32 +: 32], 1'b0});
      end
    end

    wimble_estimator_multiplier u_even_multiplier (
      .clk(multiply_clock),
      .multiplicand(even_operand),
      .multiplier(coefficients[15:0]),
      .low_part(even_low[lane]),
      .high_part(even_high[lane])
    );

    wimble_estimator_multiplier u_odd_multiplier (
      .clk(multiply_clock),
      .multiplicand(odd_operand),
      .multiplier(coefficients[31:16]),
      .low_part(odd_low[lane]),
      .high_part(odd_high[lane])
    );

    assign lane_sum[lane] = (52'(even_high[lane]) <<< 8) + 52'(even_low[lane]) + (52'(odd_high[lane]) <<< 8) + 52'(odd_low[lane]);
  end

  wimble_clock_gate #(.TEST(1)) u_gate_multiply (
    .clk(clk),
    .enable(lanes_on),
    .test_enable(scan_en),
    .gclk(multiply_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid[0] <= 1'b0;
      multiply_valid[1] <= 1'b0;
      alpha_done <= 1'b0;
    end else begin
      multiply_valid[0] <= lanes_on;
      multiply_valid[1] <= multiply_valid[0];
      alpha_done <= multiply_valid[1] & multiply_final[1];
    end
  end

  always_ff @(posedge clk) begin
    multiply_first[0] <= current_pass == 2'd0;
    multiply_final[0] <= current_pass == 2'(PASSES - 1);
    multiply_first[1] <= multiply_first[0];
    multiply_final[1] <= multiply_final[0];
    if (multiply_valid[0]) begin
      pass_sum <= lane_sum[0] + lane_sum[1] + lane_sum[2];
    end
    if (multiply_valid[1]) begin
      alpha_sum <= multiply_first[1] ? 54'(pass_sum) : alpha_sum + 54'(pass_sum);
    end
  end

  // group fields, written in the last cycle and read with the removal, two groups apart at most
  assign pass_fields = '{
    address: grp_map_base + 12'(grp_index[4:1]),
    lane: grp_index[0],
    aligned: grp_aligned,
    last: grp_last,
    frame: grp_frame,
    slot: grp_slot,
    symbol: grp_symbol,
    ssb: grp_ssb,
    ssb_index: grp_ssb_index,
    level: level_after,
    groups: grp_index + 5'd1
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (last_cycle) begin
        slot_write <= !slot_write;
      end
      if (alpha_done) begin
        slot_read <= !slot_read;
      end
    end
  end

  // the slots and the queue entries load on an enable rather than behind a clock gate, since each gate, of
  // under a hundred registers, took a chain of its own from the centre of the hclk trunk
  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic [33:0]   total;
    logic          use_signature;
    group_fields_t fields;

    always_ff @(posedge clk) begin
      if (last_cycle && slot_write == 1'(index)) begin
        total <= group_total;
        use_signature <= seq_use;
        fields <= pass_fields;
      end
    end

    assign slot_total[index] = total;
    assign slot_use[index] = use_signature;
    assign slot_fields[index] = fields;
  end

  assign read_total = slot_total[slot_read];
  assign read_use = slot_use[slot_read];
  assign read_fields = slot_fields[slot_read];

  // interference, limited to 0 .. 2^34-1
  assign difference = $signed({8'd0, read_total}) - 42'(alpha_sum >>> 14);

  always_comb begin
    if (!read_use) begin
      interference = read_total[33:2];
    end else if (difference < 0) begin
      interference = 32'd0;
    end else if (difference[41:34] != 8'd0) begin
      interference = {32{1'b1}};
    end else begin
      interference = difference[33:2];
    end
  end

  wimble_estimator_log8 u_interference_log (
    .value(interference),
    .log_value(log_input_interference)
  );

  // removal queue in front of the map port, where a power write goes first
  assign push = alpha_done;
  assign head = queue[queue_head];
  assign issue = queue_count != 2'd0 & !power_write & (!head.fields.last | (!record_due & (!rec_valid | rec_ready)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(issue);
      if (push) begin
        queue_tail <= !queue_tail;
      end
      if (issue) begin
        queue_head <= !queue_head;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_queue
    removal_t entry;

    always_ff @(posedge clk) begin
      if (push && queue_tail == 1'(index)) begin
        entry <= '{fields: read_fields, interference: log_input_interference};
      end
    end

    assign queue[index] = entry;
  end

  // power path
  wimble_estimator_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .close_valid(close_valid),
    .close_index(close_index),
    .close_aligned(close_aligned),
    .close_map_base(close_map_base),
    .close_powers(close_powers),
    .power_write(power_write),
    .power_address(power_address),
    .power_mask(power_mask),
    .power_byte(power_byte)
  );

  // map write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= power_write | (issue & head.fields.aligned);
    end
  end

  always_ff @(posedge clk) begin
    if (power_write) begin
      wr_addr <= power_address;
      wr_mask <= power_mask;
      wr_data <= {4{power_byte}};
    end else begin
      wr_addr <= head.fields.address;
      wr_mask <= head.fields.lane ? 4'b1000 : 4'b0010;
      wr_data <= {4{head.interference}};
    end
  end

  // signature formation after the last group of an occurrence: the dividers take the sums in the cycle
  // after its last pass, when the next group may already change them
  assign trace = 34'(sums[31:0]) + 34'(sums[63:32]) + 34'(sums[95:64]) + 34'(sums[127:96]);
  assign form_load = form_request & !divide_active & !divide_done;
  assign form_empty = trace == 34'd0;

  always_comb begin
    form_request_next = form_request;
    form_index_next = form_index;
    if (form_load) begin
      form_request_next = 1'b0;
    end
    if (last_cycle && seq_form) begin
      form_request_next = 1'b1;
      form_index_next = occurrence_index;
    end
  end

  always_comb begin
    divide_active_next = divide_active;
    divide_done_next = divide_done;
    if (form_load && !form_empty) begin
      divide_active_next = 1'b1;
    end else if (divide_active && divide_step == 4'(DIVIDE_STEPS - 1)) begin
      divide_active_next = 1'b0;
      divide_done_next = 1'b1;
    end
    if (handoff) begin
      divide_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_request <= 1'b0;
      form_index <= 3'd0;
      divide_active <= 1'b0;
      divide_step <= 4'd0;
      divide_done <= 1'b0;
    end else begin
      form_request <= form_request_next;
      form_index <= form_index_next;
      divide_active <= divide_active_next;
      divide_done <= divide_done_next;
      if (form_load) begin
        divide_step <= 4'd0;
      end else if (divide_active) begin
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form_load) begin
      divisor <= trace;
    end
  end

  wimble_clock_gate #(.TEST(1)) u_gate_divider (
    .clk(clk),
    .enable(form_load | divide_active),
    .test_enable(scan_en),
    .gclk(divider_clock)
  );

  for (genvar value = 0; value < VALUES; value++) begin : g_divider
    wimble_estimator_divider u_divider (
      .clk(divider_clock),
      .load(form_load),
      .numerator(sums[32 * value +: 32]),
      .shift(divide_active),
      .divisor(divisor),
      .quotient(quotient[value])
    );
  end

  // the quotients go to the write buffer and, for the serving index or the cached one, to the cache
  always_comb begin
    sig_valid_next = sig_valid;
    if (form_load && form_empty) begin
      sig_valid_next[form_index] = 1'b0;
    end
    if (handoff) begin
      sig_valid_next[form_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_valid <= 8'd0;
      buffer_count <= 4'd0;
      buffer_word <= 3'd0;
      buffer_index <= 3'd0;
    end else begin
      sig_valid <= sig_valid_next;
      if (handoff) begin
        buffer_count <= 4'(WORDS);
        buffer_word <= 3'd0;
        buffer_index <= form_index;
      end else if (buffer_count != 4'd0) begin
        buffer_count <= buffer_count - 4'd1;
        buffer_word <= buffer_word + 3'd1;
      end
    end
  end

  wimble_clock_gate #(.TEST(1)) u_gate_buffer (
    .clk(clk),
    .enable(handoff),
    .test_enable(scan_en),
    .gclk(buffer_clock)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_buffer
    logic [31:0] data;

    always_ff @(posedge buffer_clock) begin
      data <= {quotient[2 * word + 1], quotient[2 * word]};
    end

    assign buffer[32 * word +: 32] = data;
  end

  assign write_enable = buffer_count != 4'd0;
  assign write_address = {buffer_index, 2'b10, buffer_word};

  always_comb begin
    write_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (buffer_word == 3'(word)) begin
        write_data = buffer[32 * word +: 32];
      end
    end
  end

  // serving signature cache; a reload waits for the group in its passes, which reads the cache
  assign serving_busy = (form_request | divide_active | divide_done) & form_index == serving_now;
  assign cache_ready = !sig_valid[serving_now] | (cache_loaded & cache_index == serving_now);
  assign reload_needed = !cache_ready & !serving_busy & !active;
  assign reload_forward = reload_needed & buffer_count != 4'd0 & buffer_index == serving_now;
  assign reload_start = reload_needed & !reload_forward & !(reload_active & reload_index == serving_now);
  assign handoff = divide_done & buffer_count == 4'd0;
  assign handoff_cache = handoff & (form_index == serving_now | form_index == cache_index);
  assign read_return = read_valid[1] & reload_active & reload_index == serving_now & reload_needed;

  always_comb begin
    cache_index_next = cache_index;
    cache_loaded_next = cache_loaded;
    if (handoff_cache) begin
      cache_index_next = form_index;
      cache_loaded_next = 1'b1;
    end else if (reload_forward) begin
      cache_index_next = serving_now;
      cache_loaded_next = 1'b1;
    end else if (reload_start) begin
      cache_index_next = serving_now;
      cache_loaded_next = 1'b0;
    end else if (read_return && read_word[2] == 3'(WORDS - 1) && reload_index == cache_index) begin
      cache_loaded_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving_now <= 3'd0;
      cache_index <= 3'd0;
      cache_loaded <= 1'b0;
      reload_active <= 1'b0;
      reload_step <= 4'd0;
      reload_index <= 3'd0;
      read_enable <= 1'b0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      serving_now <= cfg_serving;
      cache_index <= cache_index_next;
      cache_loaded <= cache_loaded_next;
      read_enable <= 1'b0;
      if (reload_start) begin
        reload_active <= 1'b1;
        reload_index <= serving_now;
        reload_step <= 4'd0;
      end else if (reload_active && !reload_needed) begin
        reload_active <= 1'b0;
      end else if (reload_active && reload_step != 4'(WORDS)) begin
        read_enable <= 1'b1;
        reload_step <= reload_step + 4'd1;
      end else if (read_return && read_word[2] == 3'(WORDS - 1)) begin
        reload_active <= 1'b0;
      end
      read_valid[0] <= read_enable;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {reload_index, 2'b10, 3'(reload_step)};
    read_word[0] <= 3'(reload_step);
    read_word[1] <= read_word[0];
    read_word[2] <= read_word[1];
  end

  wimble_clock_gate #(.TEST(1)) u_gate_cache (
    .clk(clk),
    .enable(handoff_cache | reload_forward | read_return),
    .test_enable(scan_en),
    .gclk(cache_clock)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_cache
    logic [31:0] data;

    always_ff @(posedge cache_clock) begin
      if (handoff_cache) begin
        data <= {quotient[2 * word + 1], quotient[2 * word]};
      end else if (reload_forward) begin
        data <= buffer[32 * word +: 32];
      end else if (read_word[2] == 3'(word)) begin
        data <= read_data;
      end
    end

    assign cache[32 * word +: 32] = data;
  end

  wimble_sram_256x32 u_signature (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .cs0(write_enable),
    .we0(write_enable),
    .mask0(4'hf),
    .addr0(write_address),
    .wdata0(write_data),
    .cs1(read_enable),
    .addr1(read_address),
    .rdata1(read_data)
  );

  // next state of the conditions that let a group start
  assign serving_busy_next = (form_request_next | divide_active_next | divide_done_next) & form_index_next == cfg_serving;
  assign cache_ready_next = !sig_valid_next[cfg_serving] | (cache_loaded_next & cache_index_next == cfg_serving);
  assign can_run_next = !serving_busy_next & cache_ready_next & !form_request_next;

  // record and symbol, after the interference of a symbol's last group
  always_ff @(posedge clk) begin
    if (issue && head.fields.last) begin
      record_fields <= head.fields;
    end
  end

  always_comb begin
    if (record_fields.level >= cfg_thr_d) begin
      symbol_class = 2'd2;
    end else if (record_fields.level >= cfg_thr_u) begin
      symbol_class = 2'd1;
    end else begin
      symbol_class = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_due <= 1'b0;
      rec_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= 1'b0;
      if (issue && head.fields.last) begin
        record_due <= 1'b1;
      end else if (record_due && !rec_valid) begin
        record_due <= 1'b0;
      end
      if (record_due && !rec_valid) begin
        rec_valid <= 1'b1;
        sym_valid <= 1'b1;
      end else if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // the fields hold while the record waits, since the next record is due only once it has left
  always_ff @(posedge clk) begin
    if (record_due && !rec_valid) begin
      record_class <= symbol_class;
    end
  end

  assign rec_data = {4'd2, 8'd0, 2'd0, record_fields.frame, record_fields.slot, record_fields.symbol, record_fields.aligned,
                     record_fields.ssb, record_fields.ssb_index, record_fields.level, record_class, 11'd0, record_fields.groups};
  assign sym_aligned = record_fields.aligned;
  assign sym_frame = record_fields.frame;
  assign sym_slot = record_fields.slot;
  assign sym_symbol = record_fields.symbol;
  assign sym_level = record_fields.level;

  // hazards the sequence rules out
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (queue_count != 2'd2 || issue) else $error("removal queue full at a push");
    end
    if (rst_n && last_cycle && seq_form) begin
      assert (!form_request || form_load) else $error("second formation before the first was taken");
    end
    if (rst_n && handoff) begin
      assert (!form_load) else $error("dividers loaded while their quotients wait");
    end
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address) else $error("signature read and write at one address");
    end
  end

endmodule
