module wimble_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic nand_0;
  logic nand_1;

  sky130_fd_sc_hd__clkinv_2 u_inv_select (
    .A(select),
    .Y(select_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_0 (
    .A(clk0),
    .B(select_n),
    .Y(nand_0)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_1 (
    .A(clk1),
    .B(select),
    .Y(nand_1)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_out (
    .A(nand_0),
    .B(nand_1),
    .Y(clk_out)
  );

endmodule
