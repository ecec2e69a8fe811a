module wimble_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // scan controls the reset directly from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage_1;

endmodule
