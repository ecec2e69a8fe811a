module wimble_covariance_product (
  input  logic               half_clock,
  input  logic               product_clock,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [23:0] product
);

  logic signed [17:0] low_part;
  logic signed [17:0] high_part;

  // split multiplier into two 6-bit halves
  always_ff @(posedge half_clock) begin
    low_part <= multiplicand * $signed({1'b0, multiplier[5:0]});
    high_part <= multiplicand * $signed(multiplier[11:6]);
  end

  always_ff @(posedge product_clock) begin
    product <= (24'(high_part) <<< 6) + 24'(low_part);
  end

endmodule
