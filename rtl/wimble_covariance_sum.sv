module wimble_covariance_sum #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               bin_clock,
  input  logic               clk,
  input  logic signed [23:0] first_bin_a,
  input  logic signed [23:0] first_bin_b,
  input  logic signed [23:0] second_bin_a,
  input  logic signed [23:0] second_bin_b,
  output logic signed [25:0] value
);

  logic signed [24:0] first_bin;
  logic signed [24:0] second_bin;

  always_ff @(posedge bin_clock) begin
    if (SUBTRACT) begin
      first_bin <= 25'(first_bin_a) - 25'(first_bin_b);
      second_bin <= 25'(second_bin_a) - 25'(second_bin_b);
    end else begin
      first_bin <= 25'(first_bin_a) + 25'(first_bin_b);
      second_bin <= 25'(second_bin_a) + 25'(second_bin_b);
    end
  end

  always_ff @(posedge clk) begin
    value <= 26'(first_bin) + 26'(second_bin);
  end

endmodule
