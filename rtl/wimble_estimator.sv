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
  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_SIGNATURE = 2'd1;
  localparam logic [1:0] READ_SUM = 2'd2;

  // group arrival
  logic        group_seen;
  logic        group_new;
  logic        group_pending;
  logic [33:0] total;
  logic [4:0]  group_index;
  logic        group_last;
  logic        group_aligned;
  logic [9:0]  group_frame;
  logic [4:0]  group_slot;
  logic [3:0]  group_symbol;
  logic [11:0] group_address;
  logic        group_ssb;
  logic [2:0]  group_ssb_index;
  logic [1:0]  group_ssb_sub;
  logic [4:0]  group_ssb_first;
  logic [4:0]  group_ssb_last;

  // power path and symbol level
  logic        power_stage;
  logic        power_write;
  logic [11:0] power_address;
  logic [3:0]  power_mask;
  logic [7:0]  power_byte;
  logic [7:0]  level;

  // sequencer
  logic        busy;
  logic [5:0]  step;
  logic        sequence_start;
  logic        learning;
  logic        opening;
  logic        matching;
  logic        forming;
  logic        seq_learn;
  logic        seq_clear;
  logic        seq_form;
  logic        seq_use;
  logic [2:0]  seq_serving;
  logic [2:0]  seq_index;
  logic        occurrence_open;
  logic [2:0]  occurrence_index;
  logic [1:0]  expect_sub;
  logic [4:0]  expect_group;

  // signature memory ports
  logic        read_enable;
  logic [7:0]  read_address;
  logic [1:0]  read_kind [3];
  logic [3:0]  read_item [3];
  logic        read_final [3];
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_item;
  logic        write_sum;

  // removal
  logic signed [32:0] even_operand;
  logic signed [32:0] odd_operand;
  logic signed [48:0] even_product;
  logic signed [48:0] odd_product;
  logic               multiply_valid [3];
  logic               multiply_first [3];
  logic               multiply_final [3];
  logic signed [49:0] pair_sum;
  logic signed [53:0] alpha_sum;
  logic               alpha_done;
  logic signed [41:0] difference;
  logic        [31:0] interference;
  logic               interference_ready;
  logic               interference_waiting;
  logic               interference_offer;
  logic               interference_issue;
  logic        [7:0]  interference_byte;
  logic               interference_written;

  // learning
  logic signed [31:0] increment;
  logic signed [31:0] old_sum;
  logic        [33:0] trace;
  logic               learn_done;

  // signature division
  logic               divide_active;
  logic [4:0]         divide_step;
  logic               divide_done;
  logic               sign_writing;
  logic [3:0]         sign_word;
  logic               form_done;
  logic [31:0]        signature_word;
  logic               divider_clock;
  logic               multiply_clock;
  logic signed [15:0] quotient [VALUES];

  // record and release
  logic        record_due;
  logic        released;
  logic [1:0]  symbol_class;
  logic [7:0]  log_input_power;
  logic [7:0]  log_input_interference;
  logic [3:0]  interference_lane_mask;

  // group arrival
  assign group_new = grp_valid & !group_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_seen <= 1'b0;
      group_pending <= 1'b0;
      power_stage <= 1'b0;
    end else begin
      if (group_new) begin
        group_seen <= 1'b1;
      end else if (grp_release) begin
        group_seen <= 1'b0;
      end
      if (group_new) begin
        group_pending <= 1'b1;
      end else if (sequence_start) begin
        group_pending <= 1'b0;
      end
      power_stage <= group_new;
    end
  end

  always_ff @(posedge clk) begin
    if (group_new) begin
      total <= 34'(grp_values[31:0]) + 34'(grp_values[63:32]) + 34'(grp_values[95:64]) + 34'(grp_values[127:96]);
      group_index <= grp_index;
      group_last <= grp_last;
      group_aligned <= grp_aligned;
      group_frame <= grp_frame;
      group_slot <= grp_slot;
      group_symbol <= grp_symbol;
      group_address <= grp_map_base + 12'(grp_index[4:1]);
      group_ssb <= grp_ssb;
      group_ssb_index <= grp_ssb_index;
      group_ssb_sub <= grp_ssb_sub;
      group_ssb_first <= grp_ssb_first;
      group_ssb_last <= grp_ssb_last;
    end
  end

  // the power byte of every group, written from its close without waiting for the hold bank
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

  // symbol level, from the held group in group order
  wimble_estimator_log8 u_power_log (
    .value(total[33:2]),
    .log_value(log_input_power)
  );

  always_ff @(posedge clk) begin
    if (power_stage && (group_index == 5'd0 || log_input_power > level)) begin
      level <= log_input_power;
    end
  end

  // map write port: a power write goes first, and an interference write that meets it waits a cycle
  assign interference_lane_mask = group_index[0] ? 4'b1000 : 4'b0010;
  assign interference_offer = interference_ready | interference_waiting;
  assign interference_issue = interference_offer & !power_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interference_waiting <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      interference_waiting <= interference_offer & power_write;
      wr_valid <= power_write | (interference_issue & group_aligned);
    end
  end

  always_ff @(posedge clk) begin
    if (power_write) begin
      wr_addr <= power_address;
      wr_mask <= power_mask;
      wr_data <= {4{power_byte}};
    end else begin
      wr_addr <= group_address;
      wr_mask <= interference_lane_mask;
      wr_data <= {4{interference_byte}};
    end
  end

  // learning decision at sequence start
  assign sequence_start = group_pending & !busy;
  assign learning = group_aligned & group_ssb & group_index >= group_ssb_first & group_index <= group_ssb_last;
  assign opening = learning & group_ssb_sub == 2'd0 & group_index == group_ssb_first;
  assign matching = learning & occurrence_open & occurrence_index == group_ssb_index & group_ssb_sub == expect_sub & group_index == expect_group;
  assign forming = matching & group_ssb_sub == 2'd3 & group_index == group_ssb_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occurrence_open <= 1'b0;
      occurrence_index <= 3'd0;
      expect_sub <= 2'd0;
      expect_group <= 5'd0;
    end else if (sequence_start) begin
      if (!group_aligned) begin
        occurrence_open <= 1'b0;
      end else if (learning) begin
        occurrence_open <= (opening | matching) & !forming;
        occurrence_index <= group_ssb_index;
        if (group_index == group_ssb_last) begin
          expect_sub <= group_ssb_sub + 2'd1;
          expect_group <= group_ssb_first;
        end else begin
          expect_sub <= group_ssb_sub;
          expect_group <= group_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      seq_learn <= learning;
      seq_clear <= opening;
      seq_form <= forming;
      seq_use <= sig_valid[cfg_serving];
      seq_serving <= cfg_serving;
      seq_index <= group_ssb_index;
    end
  end

  // sequencer: signature words, then sums when learning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else begin
      if (sequence_start) begin
        busy <= 1'b1;
      end else if (released && (!seq_form || form_done)) begin
        busy <= 1'b0;
      end
      if (sequence_start) begin
        step <= 6'd0;
      end else if (busy && step != 6'd63) begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_kind[0] <= READ_NONE;
      read_kind[1] <= READ_NONE;
      read_kind[2] <= READ_NONE;
    end else begin
      read_enable <= 1'b0;
      read_kind[0] <= READ_NONE;
      if (busy && !released && step < 6'(WORDS)) begin
        read_enable <= 1'b1;
        read_kind[0] <= READ_SIGNATURE;
      end else if (busy && !released && seq_learn && step >= 6'(WORDS) && step < 6'(WORDS + VALUES)) begin
        read_enable <= 1'b1;
        read_kind[0] <= READ_SUM;
      end
      read_kind[1] <= read_kind[0];
      read_kind[2] <= read_kind[1];
    end
  end

  always_ff @(posedge clk) begin
    if (step < 6'(WORDS)) begin
      read_address <= {seq_serving, 2'b10, step[2:0]};
      read_item[0] <= step[3:0];
      read_final[0] <= step == 6'(WORDS - 1);
    end else begin
      read_address <= {seq_index, 1'b0, 4'(step - 6'(WORDS))};
      read_item[0] <= 4'(step - 6'(WORDS));
      read_final[0] <= step == 6'(WORDS + VALUES - 1);
    end
    read_item[1] <= read_item[0];
    read_item[2] <= read_item[1];
    read_final[1] <= read_final[0];
    read_final[2] <= read_final[1];
  end

  // the hold bank turns by one word, two values, after each read stage that has used its first word:
  // every signature read, and every second sum read. A signature pass and a sum pass each turn it by
  // WORDS words, so the bank stands as loaded again before the next pass and at the release, and the
  // removal operands and the sum increment always come from its first word
  assign grp_rotate = (read_kind[2] == READ_SIGNATURE) | (read_kind[2] == READ_SUM & read_item[2][0]);

  // removal operands, two values a word; the first two words hold the powers
  always_comb begin
    if (read_item[2] < 4'd2) begin
      even_operand = $signed({1'b0, grp_values[31:0]});
      odd_operand = $signed({1'b0, grp_values[63:32]});
    end else begin
      even_operand = $signed({grp_values[31:0], 1'b0});
      odd_operand = $signed({grp_values[63:32], 1'b0});
    end
  end

  wimble_estimator_multiplier u_even_multiplier (
    .clk(multiply_clock),
    .multiplicand(even_operand),
    .multiplier(read_data[15:0]),
    .product(even_product)
  );

  wimble_estimator_multiplier u_odd_multiplier (
    .clk(multiply_clock),
    .multiplicand(odd_operand),
    .multiplier(read_data[31:16]),
    .product(odd_product)
  );

  wimble_clock_gate #(.TEST(1)) u_gate_multiply (
    .clk(clk),
    .enable(read_kind[2] == READ_SIGNATURE || multiply_valid[0]),
    .test_enable(scan_en),
    .gclk(multiply_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid[0] <= 1'b0;
      multiply_valid[1] <= 1'b0;
      multiply_valid[2] <= 1'b0;
      alpha_done <= 1'b0;
      interference_ready <= 1'b0;
    end else begin
      multiply_valid[0] <= read_kind[2] == READ_SIGNATURE;
      multiply_valid[1] <= multiply_valid[0];
      multiply_valid[2] <= multiply_valid[1];
      alpha_done <= multiply_valid[2] & multiply_final[2];
      interference_ready <= alpha_done;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first[0] <= read_item[2] == 4'd0;
    multiply_final[0] <= read_final[2];
    multiply_first[1] <= multiply_first[0];
    multiply_final[1] <= multiply_final[0];
    multiply_first[2] <= multiply_first[1];
    multiply_final[2] <= multiply_final[1];
    if (multiply_valid[1]) begin
      pair_sum <= 50'(even_product) + 50'(odd_product);
    end
    if (multiply_valid[2]) begin
      alpha_sum <= multiply_first[2] ? 54'(pair_sum) : alpha_sum + 54'(pair_sum);
    end
  end

  // interference, clamped to 0 .. 2^34-1
  assign difference = $signed({8'd0, total}) - 42'(alpha_sum >>> 14);

  always_ff @(posedge clk) begin
    if (alpha_done) begin
      if (!seq_use) begin
        interference <= total[33:2];
      end else if (difference < 0) begin
        interference <= 32'd0;
      end else if (difference[41:34] != 8'd0) begin
        interference <= {32{1'b1}};
      end else begin
        interference <= difference[33:2];
      end
    end
  end

  wimble_estimator_log8 u_interference_log (
    .value(interference),
    .log_value(log_input_interference)
  );

  assign interference_byte = log_input_interference;

  // sums of the serving-cell covariance
  assign increment = $signed(read_item[2][0] ? grp_values[63:32] : grp_values[31:0]) >>> 4;
  assign old_sum = $signed(read_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_sum <= 1'b0;
    end else begin
      write_enable <= read_kind[2] == READ_SUM || sign_writing;
      write_sum <= read_kind[2] == READ_SUM;
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind[2] == READ_SUM) begin
      write_address <= {seq_index, 1'b0, read_item[2]};
      write_item <= read_item[2];
      write_data <= seq_clear ? increment : old_sum + increment;
    end else begin
      write_address <= {seq_index, 2'b10, sign_word[2:0]};
      write_data <= signature_word;
    end
    if (write_sum && write_item == 4'd0) begin
      trace <= {2'b00, write_data};
    end else if (write_sum && write_item < 4'd4) begin
      trace <= trace + {2'b00, write_data};
    end
  end

  always_comb begin
    signature_word = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (sign_word == 4'(word)) begin
        signature_word = {quotient[2 * word + 1], quotient[2 * word]};
      end
    end
  end

  // signature division after the last group of an occurrence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_done <= 1'b0;
      divide_active <= 1'b0;
      divide_step <= 5'd0;
      divide_done <= 1'b0;
      sign_writing <= 1'b0;
      sign_word <= 4'd0;
      form_done <= 1'b0;
      sig_valid <= 8'd0;
    end else begin
      if (sequence_start) begin
        learn_done <= 1'b0;
        divide_done <= 1'b0;
        form_done <= 1'b0;
      end else if (write_sum && write_item == 4'(VALUES - 1)) begin
        learn_done <= 1'b1;
      end
      if (seq_form && learn_done && !divide_active && !divide_done && !form_done) begin
        if (trace == 34'd0) begin
          sig_valid[seq_index] <= 1'b0;
          form_done <= 1'b1;
        end else begin
          divide_active <= 1'b1;
          divide_step <= 5'd0;
        end
      end else if (divide_active) begin
        divide_step <= divide_step + 5'd1;
        if (divide_step == 5'd15) begin
          divide_active <= 1'b0;
          divide_done <= 1'b1;
          sign_writing <= 1'b1;
          sign_word <= 4'd0;
        end
      end
      if (sign_writing) begin
        sign_word <= sign_word + 4'd1;
        if (sign_word == 4'(WORDS - 1)) begin
          sign_writing <= 1'b0;
          sig_valid[seq_index] <= 1'b1;
          form_done <= 1'b1;
        end
      end
    end
  end

  wimble_clock_gate #(.TEST(1)) u_gate_divider (
    .clk(clk),
    .enable((write_sum & seq_form) | divide_active),
    .test_enable(scan_en),
    .gclk(divider_clock)
  );

  for (genvar value = 0; value < VALUES; value++) begin : g_divider
    wimble_estimator_divider u_divider (
      .clk(divider_clock),
      .load(write_sum && write_item == 4'(value)),
      .numerator(write_data),
      .compare(divide_active && divide_step == 5'd0),
      .shift(divide_active && divide_step != 5'd0),
      .divisor(trace),
      .quotient(quotient[value])
    );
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

  // release and symbol record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interference_written <= 1'b0;
      record_due <= 1'b0;
      released <= 1'b0;
      grp_release <= 1'b0;
      rec_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      grp_release <= 1'b0;
      sym_valid <= 1'b0;
      if (sequence_start) begin
        interference_written <= 1'b0;
        released <= 1'b0;
      end else if (interference_issue) begin
        interference_written <= 1'b1;
        record_due <= group_last;
      end
      if (record_due && !rec_valid) begin
        record_due <= 1'b0;
        rec_valid <= 1'b1;
        sym_valid <= 1'b1;
      end else if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (busy && !released && interference_written && !record_due && (!seq_learn || learn_done)) begin
        released <= 1'b1;
        grp_release <= 1'b1;
      end
    end
  end

  always_comb begin
    if (level >= cfg_thr_d) begin
      symbol_class = 2'd2;
    end else if (level >= cfg_thr_u) begin
      symbol_class = 2'd1;
    end else begin
      symbol_class = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_due && !rec_valid) begin
      rec_data <= {4'd2, 8'd0, 2'd0, group_frame, group_slot, group_symbol, group_aligned, group_ssb, group_ssb_index, level, symbol_class, 11'd0, group_index + 5'd1};
      sym_aligned <= group_aligned;
      sym_frame <= group_frame;
      sym_slot <= group_slot;
      sym_symbol <= group_symbol;
      sym_level <= level;
    end
  end

  // turns of the hold bank since its load, for the assertions below only
  logic [3:0] bank_turns;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_turns <= 4'd0;
    end else if (grp_rotate) begin
      bank_turns <= bank_turns == 4'(WORDS - 1) ? 4'd0 : bank_turns + 4'd1;
    end
  end

  // hazards the sequence rules out
  always_ff @(posedge clk) begin
    if (rst_n && (group_new || grp_release)) begin
      assert (bank_turns == 4'd0 && !grp_rotate) else $error("hold bank not as loaded at a new group or a release");
    end
    if (rst_n && grp_rotate) begin
      assert (busy && grp_valid) else $error("hold bank turned outside a sequence");
    end
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address) else $error("signature read and write at one address");
    end
    if (rst_n && interference_ready) begin
      assert (!interference_waiting) else $error("interference write offered while another waits");
    end
  end

endmodule
