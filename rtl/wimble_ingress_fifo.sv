module wimble_ingress_fifo #(
  parameter int WIDTH = 211
) (
  input  logic             write_clk,
  input  logic             scan_en,
  input  logic [15:0]      entry_write,
  input  logic [WIDTH-1:0] write_data,
  input  logic [3:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [16];

  // entries carry no reset because none is read before it is written
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    wimble_clock_gate u_gate (
      .clk(write_clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  assign read_data = storage[read_index];

endmodule
