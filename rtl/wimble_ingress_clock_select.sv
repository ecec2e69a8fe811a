module wimble_ingress_clock_select (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic want,
  input  logic other_enable,
  output logic enable,
  output logic other_seen
);

  logic local_rst_n;
  logic want_seen;

  wimble_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(local_rst_n)
  );

  wimble_sync u_want_sync (
    .clk(clk),
    .rst_n(local_rst_n),
    .d(want),
    .q(want_seen)
  );

  wimble_sync u_other_sync (
    .clk(clk),
    .rst_n(local_rst_n),
    .d(other_enable),
    .q(other_seen)
  );

  // open only once the other gate is seen closed
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= want_seen && !other_seen;
    end
  end

endmodule
