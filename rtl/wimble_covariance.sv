module wimble_covariance #(
  parameter int PAIRS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  output logic         beat_ready_next,
  input  logic         beat_sym_start,
  input  logic [191:0] beat_data,
  input  logic         beat_gap,

  input  logic [4:0]   cfg_groups,
  input  logic [6:0]   cfg_last_beats,

  input  logic         ctx_aligned,
  input  logic [9:0]   ctx_frame,
  input  logic [4:0]   ctx_slot,
  input  logic [3:0]   ctx_symbol,
  input  logic [11:0]  ctx_map_base,
  input  logic         ctx_ssb,
  input  logic [2:0]   ctx_ssb_index,
  input  logic [1:0]   ctx_ssb_sub,
  input  logic [4:0]   ctx_ssb_first,
  input  logic [4:0]   ctx_ssb_last,

  output logic         grp_valid,
  input  logic         grp_release,
  output logic [4:0]   grp_index,
  output logic         grp_last,
  output logic         grp_aligned,
  output logic [9:0]   grp_frame,
  output logic [4:0]   grp_slot,
  output logic [3:0]   grp_symbol,
  output logic [11:0]  grp_map_base,
  output logic         grp_ssb,
  output logic [2:0]   grp_ssb_index,
  output logic [1:0]   grp_ssb_sub,
  output logic [4:0]   grp_ssb_first,
  output logic [4:0]   grp_ssb_last,
  output logic [511:0] grp_values,
  input  logic         grp_rotate,
  input  logic         release_soon,
  output logic         close_in_flight,

  output logic         close_valid,
  output logic [4:0]   close_index,
  output logic         close_aligned,
  output logic [11:0]  close_map_base,
  output logic [127:0] close_powers,

  output logic [15:0]  short_symbols,
  output logic [15:0]  extra_beats
);

  localparam int VALUES = 4 + 2 * PAIRS;
  localparam int CONTEXT_BITS = 48;
  // the estimator takes four words of the hold bank a cycle
  localparam int LANES = 4;
  // positions in the context of the aligned flag and the map base
  localparam int CONTEXT_ALIGNED = 47;
  localparam int CONTEXT_MAP_BASE = 16;
  localparam logic [1:0] INTAKE_IDLE = 2'd0;
  localparam logic [1:0] INTAKE_ACTIVE = 2'd1;
  localparam logic [1:0] INTAKE_DONE = 2'd2;

  // antennas of pair k in the fixed order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_left(input int pair);
    if (pair < 3) return 0;
    if (pair < 5) return 1;
    return 2;
  endfunction

  function automatic int pair_right(input int pair);
    if (pair == 0) return 1;
    if (pair == 1 || pair == 3) return 2;
    return 3;
  endfunction

  // bit offset in one bin of the multiplicand and multiplier of a term
  function automatic int left_offset(input int value, input int term);
    int antenna;
    int imaginary;
    if (value < 4) return 24 * value + 12 * term;
    antenna = pair_left((value - 4) / 2);
    imaginary = (value - 4) % 2;
    if (imaginary == 0) return 24 * antenna + 12 * term;
    return 24 * antenna + 12 * (1 - term);
  endfunction

  function automatic int right_offset(input int value, input int term);
    int antenna;
    if (value < 4) return 24 * value + 12 * term;
    antenna = pair_right((value - 4) / 2);
    return 24 * antenna + 12 * term;
  endfunction

  logic [1:0]  intake_state;
  logic [4:0]  group_count;
  logic [6:0]  beat_count;
  logic [4:0]  symbol_final_group;
  logic [6:0]  symbol_final_beat;

  logic        accept;
  logic        start;
  logic        counted;
  logic [4:0]  config_final_group;
  logic [6:0]  config_final_beat;
  logic [4:0]  head_group;
  logic [6:0]  head_beat;
  logic [4:0]  head_final_group;
  logic [6:0]  head_final_beat;
  logic        head_last;
  logic        head_close;

  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage2_close;
  logic        stage3_close;
  logic        stage2_first;
  logic        stage3_first;
  logic        stage2_start;
  logic        stage3_start;
  logic        stage2_last;
  logic        stage3_last;
  logic [4:0]  stage2_group;
  logic [4:0]  stage3_group;
  logic [1:0]  closes_next;
  logic [2:0]  places_taken;
  logic        hold_next;
  logic        bank_full_next;

  logic        bank_full;
  logic [4:0]  bank_group;
  logic        bank_last;
  logic        hold_free;
  logic        direct;
  logic        transfer;

  logic [CONTEXT_BITS-1:0] context_in;
  logic [CONTEXT_BITS-1:0] stage3_context;
  logic [CONTEXT_BITS-1:0] open_context;
  logic [CONTEXT_BITS-1:0] closing_context;
  logic [CONTEXT_BITS-1:0] hold_context;
  logic [32 * VALUES - 1:0] bank_values;

  logic [VALUES / 2 - 1:0] bin_clocks;
  logic        value_clock;
  logic        accumulate_clock;
  logic        hold_clock;
  logic        turn_clock;

  // intake
  assign accept = beat_valid & beat_ready;
  assign start = accept & beat_sym_start;
  assign counted = start | (accept & !beat_gap & intake_state == INTAKE_ACTIVE);

  // out-of-range sizes are taken as the nearest legal value
  always_comb begin
    if (cfg_groups == 5'd0) begin
      config_final_group = 5'd0;
    end else if (cfg_groups > 5'd23) begin
      config_final_group = 5'd22;
    end else begin
      config_final_group = cfg_groups - 5'd1;
    end
    if (cfg_last_beats == 7'd0 || cfg_last_beats > 7'd72) begin
      config_final_beat = 7'd71;
    end else begin
      config_final_beat = cfg_last_beats - 7'd1;
    end
  end

  assign head_group = start ? 5'd0 : group_count;
  assign head_beat = start ? 7'd0 : beat_count;
  assign head_final_group = start ? config_final_group : symbol_final_group;
  assign head_final_beat = start ? config_final_beat : symbol_final_beat;
  assign head_last = head_group == head_final_group;
  assign head_close = head_beat == (head_last ? head_final_beat : 7'd71);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_state <= INTAKE_IDLE;
      group_count <= 5'd0;
      beat_count <= 7'd0;
      symbol_final_group <= 5'd0;
      symbol_final_beat <= 7'd0;
    end else begin
      if (start) begin
        symbol_final_group <= config_final_group;
        symbol_final_beat <= config_final_beat;
      end
      if (counted) begin
        if (head_close && head_last) begin
          intake_state <= INTAKE_DONE;
        end else if (head_close) begin
          intake_state <= INTAKE_ACTIVE;
          group_count <= head_group + 5'd1;
          beat_count <= 7'd0;
        end else begin
          intake_state <= INTAKE_ACTIVE;
          group_count <= head_group;
          beat_count <= head_beat + 7'd1;
        end
      end else if (beat_gap) begin
        intake_state <= INTAKE_IDLE;
      end
    end
  end

  // symbol counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_symbols <= 16'd0;
      extra_beats <= 16'd0;
    end else begin
      if (start && !beat_gap && intake_state == INTAKE_ACTIVE && short_symbols != 16'hffff) begin
        short_symbols <= short_symbols + 16'd1;
      end
      if (accept && !beat_sym_start && !beat_gap && intake_state == INTAKE_DONE && extra_beats != 16'hffff) begin
        extra_beats <= extra_beats + 16'd1;
      end
    end
  end

  // a beat is taken in the cycle after beat_ready_next, once the reader has moved it into its output
  // register, and reaches the accumulating bank two cycles later. By then the closes ahead of it and the
  // groups in the two banks must leave the accumulating bank free, counting the release that the
  // estimator promises within that time.
  assign closes_next = 2'(counted & head_close) + 2'(stage2_valid & stage2_close);
  assign hold_next = transfer | (grp_valid & !grp_release);
  assign bank_full_next = (stage3_valid & stage3_close & !hold_free) | (bank_full & !hold_free);
  assign places_taken = 3'(hold_next) + 3'(bank_full_next) + 3'(closes_next);
  assign beat_ready_next = places_taken <= 3'(1) + 3'(hold_next & release_soon);

  // a close in the value stage or at the accumulating bank, or waiting there, needs the hold bank within two cycles
  assign close_in_flight = (stage2_valid & stage2_close) | (stage3_valid & stage3_close) | bank_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= beat_ready_next;
    end
  end

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= counted;
      stage3_valid <= stage2_valid;
    end
  end

  // pipeline tags
  always_ff @(posedge bin_clocks[0]) begin
    stage2_close <= head_close;
    stage2_first <= head_beat == 7'd0;
    stage2_start <= start;
    stage2_last <= head_last;
    stage2_group <= head_group;
  end

  always_ff @(posedge value_clock) begin
    stage3_close <= stage2_close;
    stage3_first <= stage2_first;
    stage3_start <= stage2_start;
    stage3_last <= stage2_last;
    stage3_group <= stage2_group;
  end

  // symbol context, valid from the cycle after the start beat is accepted
  assign context_in = {ctx_aligned, ctx_frame, ctx_slot, ctx_symbol, ctx_map_base, ctx_ssb, ctx_ssb_index, ctx_ssb_sub, ctx_ssb_first, ctx_ssb_last};

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_start) begin
      stage3_context <= context_in;
    end
    if (stage3_valid && stage3_start) begin
      open_context <= stage3_context;
    end
  end

  assign closing_context = stage3_start ? stage3_context : open_context;

  // bank control
  assign hold_free = !grp_valid | grp_release;
  assign direct = stage3_valid & stage3_close & hold_free;
  assign transfer = direct | (bank_full & hold_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      bank_full <= bank_full_next;
      grp_valid <= hold_next;
    end
  end

  // the estimator turns the bank only while it holds a group, when no transfer can come, and a beat
  // never finds the accumulating bank holding a closed group that stays
  always_ff @(posedge clk) begin
    if (rst_n && grp_rotate) begin
      assert (!transfer) else $error("hold bank loaded while it turns");
    end
    if (rst_n && stage3_valid && bank_full) begin
      assert (hold_free && !stage3_close) else $error("beat reached the accumulating bank while it holds a closed group");
    end
  end

  always_ff @(posedge accumulate_clock) begin
    bank_group <= stage3_group;
    bank_last <= stage3_last;
  end

  always_ff @(posedge hold_clock) begin
    grp_index <= direct ? stage3_group : bank_group;
    grp_last <= direct ? stage3_last : bank_last;
    hold_context <= direct ? closing_context : open_context;
  end

  assign {grp_aligned, grp_frame, grp_slot, grp_symbol, grp_map_base, grp_ssb, grp_ssb_index, grp_ssb_sub, grp_ssb_first, grp_ssb_last} = hold_context;

  // in the cycle after a group closes, whether it went to the hold bank or waits, the accumulating bank
  // holds its sums, bank_group its index and open_context its symbol's context, for the power path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= stage3_valid & stage3_close;
    end
  end

  assign close_index = bank_group;
  assign close_aligned = open_context[CONTEXT_ALIGNED];
  assign close_map_base = open_context[CONTEXT_MAP_BASE +: 12];
  assign close_powers = bank_values[127:0];

  // stage clock gates
  // the bin stage takes a gate for each word of two values, since one gate for the whole
  // array drove over 2,000 registers through a tree deeper than any other branch of hclk
  for (genvar word = 0; word < VALUES / 2; word++) begin : g_word
    wimble_clock_gate #(.TEST(1)) u_gate_bin (
      .clk(clk),
      .enable(counted),
      .test_enable(scan_en),
      .gclk(bin_clocks[word])
    );
  end

  wimble_clock_gate #(.TEST(1)) u_gate_value (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gclk(value_clock)
  );

  wimble_clock_gate #(.TEST(1)) u_gate_accumulator (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gclk(accumulate_clock)
  );

  wimble_clock_gate #(.TEST(1)) u_gate_hold (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gclk(hold_clock)
  );

  // the hold values also take a clock when the estimator turns the bank
  wimble_clock_gate #(.TEST(1)) u_gate_turn (
    .clk(clk),
    .enable(transfer | grp_rotate),
    .test_enable(scan_en),
    .gclk(turn_clock)
  );

  // products, beat sums and group accumulators per value
  for (genvar value = 0; value < VALUES; value++) begin : g_value
    logic signed [23:0] product [4];
    logic signed [25:0] beat_value;

    for (genvar term = 0; term < 4; term++) begin : g_term
      localparam int LEFT = 96 * (term / 2) + left_offset(value, term % 2);
      localparam int RIGHT = 96 * (term / 2) + right_offset(value, term % 2);

      wimble_covariance_product u_product (
        .multiplicand(beat_data[LEFT +: 12]),
        .multiplier(beat_data[RIGHT +: 12]),
        .product(product[term])
      );
    end

    wimble_covariance_sum #(.SUBTRACT(value >= 4 && value % 2 == 1)) u_sum (
      .bin_clock(bin_clocks[value / 2]),
      .clk(value_clock),
      .first_bin_a(product[0]),
      .first_bin_b(product[1]),
      .second_bin_a(product[2]),
      .second_bin_b(product[3]),
      .value(beat_value)
    );

    wimble_covariance_accumulator u_accumulator (
      .accumulate_clock(accumulate_clock),
      .hold_clock(turn_clock),
      .value(beat_value),
      .first(stage3_first),
      .direct(direct),
      .rotate(grp_rotate),
      .next_hold(grp_values[32 * ((value + 2 * LANES) % VALUES) +: 32]),
      .bank(bank_values[32 * value +: 32]),
      .hold(grp_values[32 * value +: 32])
    );
  end

  if (VALUES < 16) begin : g_unused
    assign grp_values[511:32 * VALUES] = '0;
  end

endmodule
