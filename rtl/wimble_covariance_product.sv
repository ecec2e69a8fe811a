module wimble_covariance_product (
  input  logic               clk,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [23:0] product
);

  always_ff @(posedge clk) begin
    product <= multiplicand * multiplier;
  end

endmodule
