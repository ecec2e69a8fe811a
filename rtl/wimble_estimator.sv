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
  input  logic         close_in_flight,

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
  localparam int LANES = 4;
  localparam int PASSES = (WORDS + LANES - 1) / LANES;
  // each group takes two map writes, so a group holds the bank for two cycles at least
  localparam int GROUP_CYCLES = PASSES < 2 ? 2 : PASSES;
  localparam int DIVIDE_STEPS = 8;
  // a group of passes holds its entry from its start to its issue, four cycles at the least, so three
  // entries keep groups starting every second cycle while a power write or a record delays an issue
  localparam int QUEUE_DEPTH = 3;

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
  logic        direct_path;
  logic        take_direct;
  logic        take_passes;
  logic        take;
  logic        in_pass;
  logic [1:0]  current_pass;
  logic        passes_done;
  logic        last_cycle;
  logic        lanes_on;
  logic [1:0]  pending;
  logic [1:0]  pending_next;
  logic        active_next;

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
  logic [33:0] take_total;
  logic [33:0] group_total;
  logic [7:0]  log_input_power;
  logic [7:0]  level;
  logic [7:0]  level_new;
  logic [7:0]  level_after;

  // sums of the open occurrence and the serving signature
  logic [32 * VALUES - 1:0] sums;
  logic [32 * WORDS - 1:0]  cache;
  logic        [2:0]  serving_now;
  logic        [2:0]  applied_index;
  logic        [2:0]  effective_index;
  logic               use_now;
  logic        [2:0]  cache_index;
  logic               cache_loaded;
  logic               serving_busy;

  // removal
  logic signed [41:0] even_low [LANES];
  logic signed [40:0] even_high [LANES];
  logic signed [41:0] odd_low [LANES];
  logic signed [40:0] odd_high [LANES];
  logic signed [53:0] alpha_base;
  logic signed [53:0] pass_sum;
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_final;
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

  // removals waiting for the map port and the record path
  removal_t    queue [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  removal_t    push_entry;
  removal_t    head;
  logic        head_valid;
  logic        issue;
  logic        push_direct;
  logic        push;
  logic        record_free;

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

  // signature writes, and the staging of a reloaded signature
  logic [32 * WORDS - 1:0] buffer;
  logic [2:0]  buffer_index;
  logic [3:0]  buffer_count;
  logic [2:0]  buffer_word;
  logic        buffer_clock;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // reload of the serving signature after a change of the serving index
  logic        reload_wanted;
  logic        reload_forward;
  logic        reload_staged;
  logic        reload_start;
  logic        reload_active;
  logic [3:0]  reload_step;
  logic [2:0]  reload_index;
  logic        staged;
  logic [2:0]  staged_index;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_valid [2];
  logic [2:0]  read_word [3];
  logic        read_return;
  logic        read_idle;
  logic        copy_allowed;
  logic        copy_now;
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
  logic        serving_busy_next;
  logic        can_run_next;

  // record and symbol
  group_fields_t record_fields;
  logic [1:0]  symbol_class;

  // An unaligned group needs no removal. While another group closes behind it, and with no group of
  // passes before it in the pipeline, it is taken and released in one cycle and its entry goes to the
  // queue at once; otherwise it takes the passes, so that entries stay in group order and a symbol's
  // record keeps the latency of an aligned one. A group of passes reserves its entry when it starts.
  assign can_run = !serving_busy & !(form_request & !form_load) & 3'(queue_count) + 3'(pending) < 3'(QUEUE_DEPTH);
  assign direct_path = !grp_aligned & pending == 2'd0 & close_in_flight;
  assign take_direct = grp_valid & !active & direct_path & queue_count < 3'(QUEUE_DEPTH);
  assign take_passes = grp_valid & !active & !direct_path & can_run;
  assign take = take_direct | take_passes;
  assign in_pass = take_passes | active;
  assign current_pass = pass;
  assign passes_done = in_pass & (current_pass == 2'(GROUP_CYCLES - 1));
  assign last_cycle = take_direct | passes_done;
  assign lanes_on = in_pass & (current_pass < 2'(PASSES));
  assign grp_release = last_cycle;
  assign grp_rotate = in_pass & (current_pass < 2'(PASSES - 1));
  assign active_next = in_pass & !passes_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 2'd0;
      pending <= 2'd0;
    end else begin
      active <= active_next;
      pass <= active_next ? current_pass + 2'd1 : 2'd0;
      pending <= pending_next;
    end
  end

  assign pending_next = pending + 2'(take_passes) - 2'(alpha_done);

  // a bank loaded in this cycle is released within GROUP_CYCLES cycles of the next, if the wait
  // conditions are clear then; the array counts on it for a beat it takes in the next cycle
  assign release_soon = active_next | can_run_next;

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
    if (take_passes) begin
      seq_learn <= opening | matching;
      seq_clear <= opening;
      seq_form <= forming;
      seq_use <= use_now;
      group_total <= take_total;
    end
  end

  assign learn_now = take_passes ? (opening | matching) : seq_learn;
  assign clear_now = take_passes ? opening : seq_clear;

  // symbol level, in group order, as each group is taken
  assign take_total = 34'(grp_values[31:0]) + 34'(grp_values[63:32]) + 34'(grp_values[95:64]) + 34'(grp_values[127:96]);

  wimble_estimator_log8 u_power_log (
    .value(take_total[33:2]),
    .log_value(log_input_power)
  );

  assign level_new = (grp_index == 5'd0 || log_input_power > level) ? log_input_power : level;
  assign level_after = take ? level_new : level;

  always_ff @(posedge clk) begin
    if (take) begin
      level <= level_new;
    end
  end

  // sums of the open occurrence: word w is on lane w mod 4 in pass w / 4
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

  // removal: four words a pass, two values a word, against the cached serving signature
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
  end

  wimble_clock_gate #(.TEST(1)) u_gate_multiply (
    .clk(clk),
    .enable(lanes_on),
    .test_enable(scan_en),
    .gclk(multiply_clock)
  );

  assign alpha_base = multiply_first ? 54'sd0 : alpha_sum;
  // the two parts of each product are summed with the other lanes' and the total so far
  assign pass_sum = alpha_base
                    + (54'(even_high[0]) <<< 8) + 54'(even_low[0]) + (54'(odd_high[0]) <<< 8) + 54'(odd_low[0])
                    + (54'(even_high[1]) <<< 8) + 54'(even_low[1]) + (54'(odd_high[1]) <<< 8) + 54'(odd_low[1])
                    + (54'(even_high[2]) <<< 8) + 54'(even_low[2]) + (54'(odd_high[2]) <<< 8) + 54'(odd_low[2])
                    + (54'(even_high[3]) <<< 8) + 54'(even_low[3]) + (54'(odd_high[3]) <<< 8) + 54'(odd_low[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      alpha_done <= 1'b0;
    end else begin
      multiply_valid <= lanes_on;
      alpha_done <= multiply_valid & multiply_final;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= current_pass == 2'd0;
    multiply_final <= current_pass == 2'(PASSES - 1);
    if (multiply_valid) begin
      alpha_sum <= pass_sum;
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
      if (passes_done) begin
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
      if (passes_done && slot_write == 1'(index)) begin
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

  // removal queue in front of the map port, where a power write goes first, and of the record path. An
  // entry pushed into the empty queue may leave in the same cycle.
  assign push_direct = take_direct & grp_last;
  assign push = push_direct | alpha_done;
  assign push_entry = push_direct ? '{fields: pass_fields, interference: 8'd0}
                                  : '{fields: read_fields, interference: log_input_interference};
  assign head = queue_count == 3'd0 ? push_entry : queue[queue_head];
  assign head_valid = queue_count != 3'd0 | push;
  assign record_free = !rec_valid | rec_ready;
  assign issue = head_valid & !(head.fields.aligned & power_write) & (!head.fields.last | record_free);
  assign queue_count_next = queue_count + 3'(push) - 3'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_tail <= queue_tail == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (issue) begin
        queue_head <= queue_head == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    removal_t entry;

    always_ff @(posedge clk) begin
      if (push && queue_tail == 3'(index)) begin
        entry <= push_entry;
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
    if (passes_done && seq_form) begin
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

  // the quotients go to the write buffer and, for the index written or the one in force, to the cache; a
  // cached copy of another index is dropped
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

  // the buffer also stages a reloaded signature, word by word, so that the cache changes between groups
  wimble_clock_gate #(.TEST(1)) u_gate_buffer (
    .clk(clk),
    .enable(handoff | read_return),
    .test_enable(scan_en),
    .gclk(buffer_clock)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_buffer
    logic [31:0] data;

    always_ff @(posedge buffer_clock) begin
      if (handoff) begin
        data <= {quotient[2 * word + 1], quotient[2 * word]};
      end else if (read_word[2] == 3'(word)) begin
        data <= read_data;
      end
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

  // Serving signature in force. A SERVING write that selects an index with a valid signature takes effect
  // once that signature is in the cache; until then the groups use the one in force. A formation of the
  // index in force, or of the index written, holds the groups until its quotients reach the cache.
  assign effective_index = (!sig_valid[serving_now] || (cache_loaded && cache_index == serving_now)) ? serving_now : applied_index;
  assign use_now = sig_valid[effective_index] & cache_loaded & cache_index == effective_index;
  assign serving_busy = (form_request | divide_active | divide_done) & (form_index == serving_now | form_index == applied_index);

  // the cache changes only where no group is between its first and last pass
  assign copy_allowed = !(in_pass & current_pass < 2'(PASSES - 1));
  assign handoff = divide_done & buffer_count == 4'd0;
  assign handoff_cache = handoff & (form_index == serving_now | form_index == applied_index);
  assign reload_wanted = sig_valid[serving_now] & !(cache_loaded & cache_index == serving_now) & !serving_busy;
  assign reload_forward = reload_wanted & buffer_count != 4'd0 & buffer_index == serving_now;
  assign reload_staged = reload_wanted & staged & staged_index == serving_now;
  assign copy_now = (reload_forward | reload_staged) & copy_allowed & !handoff_cache;
  assign read_idle = !read_enable & !read_valid[0] & !read_valid[1];
  assign reload_start = reload_wanted & !reload_forward & !reload_staged & !reload_active & read_idle & buffer_count == 4'd0 & !divide_done;
  assign read_return = read_valid[1] & reload_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving_now <= 3'd0;
      applied_index <= 3'd0;
      cache_index <= 3'd0;
      cache_loaded <= 1'b0;
      staged <= 1'b0;
      staged_index <= 3'd0;
      reload_active <= 1'b0;
      reload_step <= 4'd0;
      reload_index <= 3'd0;
      read_enable <= 1'b0;
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      serving_now <= cfg_serving;
      applied_index <= effective_index;
      if (handoff_cache) begin
        cache_index <= form_index;
        cache_loaded <= 1'b1;
      end else if (copy_now) begin
        cache_index <= serving_now;
        cache_loaded <= 1'b1;
      end else if (handoff && form_index == cache_index) begin
        cache_loaded <= 1'b0;
      end
      if (handoff || copy_now || reload_start) begin
        staged <= 1'b0;
      end else if (read_return && read_word[2] == 3'(WORDS - 1)) begin
        staged <= 1'b1;
        staged_index <= reload_index;
      end
      read_enable <= 1'b0;
      if (reload_start) begin
        reload_active <= 1'b1;
        reload_index <= serving_now;
        reload_step <= 4'd0;
      end else if (reload_active && (handoff || !reload_wanted || reload_index != serving_now)) begin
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
    .enable(handoff_cache | copy_now),
    .test_enable(scan_en),
    .gclk(cache_clock)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_cache
    logic [31:0] data;

    always_ff @(posedge cache_clock) begin
      if (handoff_cache) begin
        data <= {quotient[2 * word + 1], quotient[2 * word]};
      end else begin
        data <= buffer[32 * word +: 32];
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

  // next state of the conditions that let a group of passes start
  assign serving_busy_next = (form_request_next | divide_active_next | divide_done_next) & (form_index_next == cfg_serving | form_index_next == effective_index);
  assign can_run_next = !serving_busy_next & !form_request_next & queue_count + 3'(push) + 3'(pending_next) < 3'(QUEUE_DEPTH);

  // record and symbol, as a symbol's last entry leaves the queue; the class takes THRESH as the record
  // is offered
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
      rec_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= issue & head.fields.last;
      if (issue && head.fields.last) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  assign rec_data = {4'd2, 8'd0, 2'd0, record_fields.frame, record_fields.slot, record_fields.symbol, record_fields.aligned,
                     record_fields.ssb, record_fields.ssb_index, record_fields.level, symbol_class, 11'd0, record_fields.groups};
  assign sym_aligned = record_fields.aligned;
  assign sym_frame = record_fields.frame;
  assign sym_slot = record_fields.slot;
  assign sym_symbol = record_fields.symbol;
  assign sym_level = record_fields.level;

  // hazards the sequence rules out
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (queue_count != 3'(QUEUE_DEPTH) || issue) else $error("removal queue full at a push");
    end
    if (rst_n && push_direct) begin
      assert (!alpha_done) else $error("two removals pushed in one cycle");
    end
    if (rst_n && passes_done && seq_form) begin
      assert (!form_request || form_load) else $error("second formation before the first was taken");
    end
    if (rst_n && handoff) begin
      assert (!form_load) else $error("dividers loaded while their quotients wait");
    end
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address) else $error("signature read and write at one address");
    end
    if (rst_n && (handoff_cache || copy_now) && in_pass) begin
      assert (current_pass == 2'(PASSES - 1) || current_pass >= 2'(PASSES)) else $error("cache changed between the passes of a group");
    end
  end

endmodule
