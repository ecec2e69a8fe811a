module wimble_sram_512x32 (
  input  logic        clk,
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

`ifdef USE_POWER_PINS
  supply1 vccd1;
  supply0 vssd1;
`endif

  logic [31:0] macro_dout0;

  // port 1 is unused: deselected, address tied, clock kept on the tree
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (clk),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (mask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // the macro drives dout after the falling edge, so it is caught on the next rising edge
  always_ff @(posedge clk) begin
    rdata0 <= macro_dout0;
  end

endmodule
