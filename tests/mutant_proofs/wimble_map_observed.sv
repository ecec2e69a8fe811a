// the map with its read data shown only in the cycle of rd_done. The register unit is the only reader
// of rd_data and loads it into ahb_hrdata only when rd_done is high, so a change that leaves this
// unit's outputs equal leaves the block's ports equal. The proof reads the map with the memory model
// of wimble_sram_512x32 beside this file in place of the wrapper and its macro
module wimble_map_observed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [11:0] wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,

  input  logic        rd_req,
  input  logic [11:0] rd_addr,
  output logic        rd_done,
  output logic [31:0] rd_data,

  output logic        bank_write,
  output logic [3:0]  bank_write_mask
);

  logic [31:0] map_rd_data;

  wimble_map u_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_mask         (wr_mask),
    .wr_data         (wr_data),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_done         (rd_done),
    .rd_data         (map_rd_data),
    .bank_write      (bank_write),
    .bank_write_mask (bank_write_mask)
  );

  assign rd_data = rd_done ? map_rd_data : 32'd0;

endmodule
