module wimble_tracker_branch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_lookup,
  input  logic [6:0]  in_hypothesis,
  input  logic [4:0]  in_slot,

  input  logic [27:0] observed_class,
  input  logic [13:0] observed_present,
  input  logic [15:0] best_metric,
  input  logic [15:0] penalty,

  output logic [6:0]  hyp_index,
  input  logic [4:0]  hyp_offset,
  input  logic [2:0]  hyp_pattern,
  output logic [2:0]  pat_index,
  output logic [4:0]  pat_slot,
  input  logic [3:0]  pat_format,
  output logic [3:0]  fmt_index,
  input  logic [27:0] fmt_classes,

  output logic        read_valid,
  output logic [6:0]  read_hypothesis,

  output logic        lookup_valid,
  output logic [27:0] lookup_classes,

  output logic        out_valid,
  output logic [6:0]  out_hypothesis,
  output logic [17:0] out_stay_base,
  output logic [15:0] out_take_metric
);

  // stage 1: hypothesis entry
  logic       valid_1;
  logic       lookup_1;
  logic [6:0] hypothesis_1;
  logic [4:0] slot_1;
  logic [4:0] offset_1;
  logic [2:0] pattern_1;

  assign hyp_index = in_hypothesis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1      <= 1'b0;
      lookup_1     <= 1'b0;
      hypothesis_1 <= '0;
      slot_1       <= '0;
      offset_1     <= '0;
      pattern_1    <= '0;
    end else begin
      valid_1      <= in_valid;
      lookup_1     <= in_lookup;
      hypothesis_1 <= in_hypothesis;
      slot_1       <= in_slot;
      offset_1     <= hyp_offset;
      pattern_1    <= hyp_pattern;
    end
  end

  // stage 2: format code of the shifted slot
  logic [5:0] shifted_slot;
  logic       valid_2;
  logic       lookup_2;
  logic [6:0] hypothesis_2;
  logic [3:0] format_2;

  assign shifted_slot = {1'b0, slot_1} + {1'b0, offset_1};
  assign pat_index    = pattern_1;
  assign pat_slot     = 5'(shifted_slot % 6'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2      <= 1'b0;
      lookup_2     <= 1'b0;
      hypothesis_2 <= '0;
      format_2     <= '0;
    end else begin
      valid_2      <= valid_1;
      lookup_2     <= lookup_1;
      hypothesis_2 <= hypothesis_1;
      format_2     <= pat_format;
    end
  end

  // stage 3: expected classes
  logic        valid_3;
  logic [6:0]  hypothesis_3;
  logic [27:0] expected_3;

  assign fmt_index = format_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3        <= 1'b0;
      lookup_valid   <= 1'b0;
      hypothesis_3   <= '0;
      expected_3     <= '0;
    end else begin
      valid_3        <= valid_2;
      lookup_valid   <= lookup_2;
      hypothesis_3   <= hypothesis_2;
      expected_3     <= fmt_classes;
    end
  end

  // the metric read is issued here so that old[h] arrives with stage 5
  assign read_valid      = valid_3;
  assign read_hypothesis = hypothesis_3;
  assign lookup_classes  = expected_3;

  // stage 4: branch metric
  logic [3:0] mismatches;
  logic       valid_4;
  logic [6:0] hypothesis_4;
  logic [3:0] branch_4;

  always_comb begin
    mismatches = '0;
    for (int i = 0; i < 14; i++) begin
      if (observed_present[i] && expected_3[2 * i +: 2] != 2'd3 && expected_3[2 * i +: 2] != observed_class[2 * i +: 2]) begin
        mismatches = mismatches + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4      <= 1'b0;
      hypothesis_4 <= '0;
      branch_4     <= '0;
    end else begin
      valid_4      <= valid_3;
      hypothesis_4 <= hypothesis_3;
      branch_4     <= mismatches;
    end
  end

  // stage 5: operands for the compare-select
  logic [16:0] take_sum;

  assign take_sum = {13'd0, branch_4} + {1'b0, penalty};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_hypothesis  <= '0;
      out_stay_base   <= '0;
      out_take_metric <= '0;
    end else begin
      out_valid       <= valid_4;
      out_hypothesis  <= hypothesis_4;
      out_stay_base   <= {14'd0, branch_4} - {2'b00, best_metric};
      out_take_metric <= take_sum[16] ? 16'hFFFF : take_sum[15:0];
    end
  end

endmodule
