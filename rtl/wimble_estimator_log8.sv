module wimble_estimator_log8 (
  input  logic [31:0] value,
  output logic [7:0]  log_value
);

  logic [4:0]  exponent;
  logic [31:0] normalized;

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 5'(bit_index);
      end
    end
  end

  assign normalized = value << (5'd31 - exponent);
  assign log_value = (value == 32'd0) ? 8'd0 : {exponent, normalized[30:28]};

endmodule
