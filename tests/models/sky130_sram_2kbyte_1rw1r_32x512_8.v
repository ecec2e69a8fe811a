module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter DELAY  = 3;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input             clk0;
  input             csb0;
  input             web0;
  input      [3:0]  wmask0;
  input      [8:0]  addr0;
  input      [31:0] din0;
  output reg [31:0] dout0;
  input             clk1;
  input             csb1;
  input      [8:0]  addr1;
  output reg [31:0] dout1;

  reg [31:0] storage [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  lanes0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer lane;

  // inputs taken at the rising edge
  always @(posedge clk0) begin
    select0  = !csb0;
    write0   = !web0;
    lanes0   = wmask0;
    address0 = addr0;
    data0    = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  always @(posedge clk1) begin
    select1  = !csb1;
    address1 = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  // write, then reads, at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (lanes0[lane]) begin
          storage[address0][8*lane +: 8] = data0[8*lane +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= #(DELAY) storage[address0];
    end
  end

  always @(negedge clk1) begin
    #0;
    if (select1) begin
      dout1 <= #(DELAY) storage[address1];
    end
  end

endmodule
