module wimble_covariance_accumulator (
  input  logic               accumulate_clock,
  input  logic               hold_clock,
  input  logic signed [25:0] value,
  input  logic               first,
  input  logic               direct,
  input  logic               rotate,
  input  logic        [31:0] next_hold,
  output logic        [31:0] bank,
  output logic        [31:0] hold
);

  logic [31:0] total;
  logic [31:0] sum;

  assign sum = first ? 32'(value) : total + 32'(value);

  always_ff @(posedge accumulate_clock) begin
    total <= sum;
  end

  // the accumulating bank, read by the power path in the cycle after a group closes
  assign bank = total;

  // a closing beat goes straight to the hold bank when it is free; while the estimator reads the bank,
  // each turn takes the value two places on
  always_ff @(posedge hold_clock) begin
    if (rotate) begin
      hold <= next_hold;
    end else if (direct) begin
      hold <= sum;
    end else begin
      hold <= total;
    end
  end

endmodule
