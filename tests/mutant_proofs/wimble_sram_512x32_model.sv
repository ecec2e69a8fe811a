// a memory model of wimble_sram_512x32 for the map's mutant proof, with the wrapper's ports and cycle
// timing: an access registered at the map's edge is taken at the next edge, and its read data reach
// rdata0 at the edge after. An edge without a select changes nothing, which is what the macro does at
// the park edges; the clock gates are left out. Two words a bank (address bit 0) with full byte
// masks stand in for the 512, so that the proof holds the memory in registers
module wimble_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] words [2];
  logic [31:0] dout0;

  always_ff @(posedge clk) begin
    if (cs0) begin
      if (we0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (mask0[lane]) begin
            words[addr0[0]][8*lane +: 8] <= wdata0[8*lane +: 8];
          end
        end
      end else begin
        dout0 <= words[addr0[0]];
      end
    end
    rdata0 <= dout0;
  end

endmodule
