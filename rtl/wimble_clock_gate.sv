module wimble_clock_gate #(
  parameter bit TEST = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (TEST) begin : g_scan
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .GATE(enable),
      .SCE(test_enable),
      .CLK(clk),
      .GCLK(gclk)
    );
  end else begin : g_plain
    sky130_fd_sc_hd__dlclkp_4 u_cell (
      .GATE(enable),
      .CLK(clk),
      .GCLK(gclk)
    );
  end

endmodule
