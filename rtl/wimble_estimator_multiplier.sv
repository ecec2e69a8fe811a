module wimble_estimator_multiplier (
  input  logic               clk,
  input  logic signed [32:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [41:0] low_part,
  output logic signed [40:0] high_part
);

  // split multiplier into two bytes; the parts are added with the other lanes' in the pass sum
  always_ff @(posedge clk) begin
    low_part <= 42'(multiplicand) * 42'($signed({1'b0, multiplier[7:0]}));
    high_part <= 41'(multiplicand) * 41'($signed(multiplier[15:8]));
  end

endmodule
