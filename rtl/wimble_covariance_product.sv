module wimble_covariance_product (
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [23:0] product
);

  assign product = multiplicand * multiplier;

endmodule
