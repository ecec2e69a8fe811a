module wimble_estimator_divider (
  input  logic               clk,
  input  logic               load,
  input  logic signed [31:0] numerator,
  input  logic               shift,
  input  logic        [33:0] divisor,
  output logic signed [15:0] quotient
);

  logic        negative;
  logic [1:0]  low_bits;
  logic [33:0] remainder;
  logic [15:0] quotient_bits;
  logic [31:0] magnitude;
  logic [34:0] first_shifted;
  logic [35:0] first_difference;
  logic [33:0] first_remainder;
  logic [34:0] second_shifted;
  logic [35:0] second_difference;
  logic [14:0] result;

  assign magnitude = numerator[31] ? 32'(-numerator) : 32'(numerator);

  // restoring division, two quotient bits a cycle; the first bit is set when |S| / 2 >= t, which is a
  // quotient of 2^15 or more, and only near-zero powers give one
  assign first_shifted = {remainder, low_bits[1]};
  assign first_difference = {1'b0, first_shifted} - {2'b00, divisor};
  assign first_remainder = first_difference[35] ? first_shifted[33:0] : first_difference[33:0];
  assign second_shifted = {first_remainder, low_bits[0]};
  assign second_difference = {1'b0, second_shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      negative <= numerator[31];
      remainder <= {4'd0, magnitude[31:2]};
      low_bits <= magnitude[1:0];
    end else if (shift) begin
      low_bits <= 2'b00;
      remainder <= second_difference[35] ? second_shifted[33:0] : second_difference[33:0];
      quotient_bits <= {quotient_bits[13:0], !first_difference[35], !second_difference[35]};
    end
  end

  assign result = quotient_bits[15] ? 15'h7fff : quotient_bits[14:0];
  assign quotient = negative ? -$signed({1'b0, result}) : $signed({1'b0, result});

endmodule
