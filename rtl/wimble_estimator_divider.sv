module wimble_estimator_divider (
  input  logic               clk,
  input  logic               load,
  input  logic signed [31:0] numerator,
  input  logic               compare,
  input  logic               shift,
  input  logic        [33:0] divisor,
  output logic signed [15:0] quotient
);

  logic        negative;
  logic        low_bit;
  logic        overflow;
  logic [34:0] remainder;
  logic [14:0] quotient_bits;
  logic [31:0] magnitude;
  logic [34:0] shifted;
  logic [35:0] difference;
  logic [14:0] result;

  assign magnitude = numerator[31] ? 32'(-numerator) : 32'(numerator);
  assign shifted = {remainder[33:0], low_bit};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  // restoring division, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      negative <= numerator[31];
      remainder <= {4'd0, magnitude[31:1]};
      low_bit <= magnitude[0];
    end else if (compare) begin
      overflow <= remainder >= {1'b0, divisor};
    end else if (shift) begin
      low_bit <= 1'b0;
      remainder <= difference[35] ? shifted : difference[34:0];
      quotient_bits <= {quotient_bits[13:0], !difference[35]};
    end
  end

  // a quotient of 2^15 or more only comes from near-zero powers
  assign result = overflow ? 15'h7fff : quotient_bits;
  assign quotient = negative ? -$signed({1'b0, result}) : $signed({1'b0, result});

endmodule
