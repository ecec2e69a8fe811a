module wimble_tracker_acs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [16:0] stay_limit,

  input  logic        in_valid,
  input  logic [6:0]  in_hypothesis,
  input  logic [15:0] old_metric,
  input  logic [17:0] stay_base,
  input  logic [15:0] take_metric,

  output logic        out_valid,
  output logic [6:0]  out_hypothesis,
  output logic [15:0] out_metric,
  output logic        out_survivor,

  output logic [15:0] best_metric,
  output logic [6:0]  best_hypothesis
);

  // stay or take from the best
  logic        stay;
  logic [17:0] stay_sum;
  logic [15:0] stay_metric;

  assign stay        = ({1'b0, old_metric} <= stay_limit);
  assign stay_sum    = {2'b00, old_metric} + stay_base;
  assign stay_metric = stay_sum[16] ? 16'hFFFF : stay_sum[15:0];

  // The compare against the running minimum does not wait for stay_sum. The
  // three operands are reduced by one carry-save row so that the recursion
  // holds a single carry chain.
  logic [17:0] operand_a;
  logic [17:0] operand_c;
  logic [17:0] save_sum;
  logic [17:0] save_carry;
  logic [18:0] difference;
  logic        stay_lower;
  logic        take_lower;

  assign operand_a  = {2'b00, old_metric};
  assign operand_c  = ~{2'b00, best_metric};
  assign save_sum   = operand_a ^ stay_base ^ operand_c;
  assign save_carry = {(operand_a[16:0] & stay_base[16:0]) | (operand_a[16:0] & operand_c[16:0]) | (stay_base[16:0] & operand_c[16:0]), 1'b0};
  assign difference = {save_sum, 1'b1} + {save_carry, 1'b1};
  assign stay_lower = difference[18];
  assign take_lower = (take_metric < best_metric);

  // select and running minimum
  logic [15:0] new_metric;
  logic        new_lower;

  assign new_metric = stay ? stay_metric : take_metric;
  assign new_lower  = stay ? stay_lower : take_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric     <= 16'hFFFF;
      best_hypothesis <= '0;
    end else if (clear) begin
      best_metric     <= 16'hFFFF;
      best_hypothesis <= '0;
    end else if (in_valid && new_lower) begin
      best_metric     <= new_metric;
      best_hypothesis <= in_hypothesis;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_hypothesis <= '0;
      out_metric     <= '0;
      out_survivor   <= 1'b0;
    end else begin
      out_valid      <= in_valid;
      out_hypothesis <= in_hypothesis;
      out_metric     <= new_metric;
      out_survivor   <= ~stay;
    end
  end

endmodule
