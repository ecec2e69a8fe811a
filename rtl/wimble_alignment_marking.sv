module wimble_alignment_marking (
  input  logic [9:0]  frame,
  input  logic        second_half,
  input  logic [8:0]  frame_symbol,
  input  logic [7:0]  half_symbol,

  input  logic [4:0]  cfg_groups,
  input  logic [8:0]  cfg_ssb_first_rb,
  input  logic [2:0]  cfg_ssb_period,
  input  logic [4:0]  cfg_ssb_offset,
  input  logic [7:0]  cfg_ssb_mask,
  input  logic [63:0] cfg_ssb_pos,

  output logic [11:0] map_base,
  output logic        ssb,
  output logic [2:0]  ssb_index,
  output logic [1:0]  ssb_sub,
  output logic [4:0]  ssb_first,
  output logic [4:0]  ssb_last
);

  // map base, words per symbol times symbol in frame
  logic [4:0]  words;
  logic [13:0] base_product;

  assign words        = 5'((6'(cfg_groups) + 6'd1) >> 1);
  assign base_product = 14'(frame_symbol) * 14'(words);
  assign map_base     = base_product[11:0];

  // half frames carrying the burst
  logic [10:0] half_frame;
  logic [10:0] period_mask;
  logic        burst_half;

  assign half_frame  = {frame, second_half};
  assign period_mask = 11'((12'd1 << cfg_ssb_period) - 12'd1);
  assign burst_half  = ((half_frame & period_mask) == (11'(cfg_ssb_offset) & period_mask));

  // lowest enabled block whose four symbols hold this one
  logic [8:0] distance [8];

  always_comb begin
    ssb       = 1'b0;
    ssb_index = '0;
    ssb_sub   = '0;
    for (int i = 7; i >= 0; i--) begin
      distance[i] = {1'b0, half_symbol} - {1'b0, cfg_ssb_pos[8 * i +: 8]};
      if (burst_half && cfg_ssb_mask[i] && distance[i] <= 9'd3) begin
        ssb       = 1'b1;
        ssb_index = 3'(i);
        ssb_sub   = distance[i][1:0];
      end
    end
  end

  // groups covered by the 20 RB of the block
  logic [5:0] first_group;
  logic [5:0] last_group;
  logic [4:0] top_group;

  assign first_group = 6'(cfg_ssb_first_rb / 9'd12);
  assign last_group  = 6'((10'(cfg_ssb_first_rb) + 10'd19) / 10'd12);
  assign top_group   = (cfg_groups == '0) ? '0 : cfg_groups - 5'd1;
  assign ssb_first   = (first_group > 6'd31) ? 5'd31 : first_group[4:0];
  assign ssb_last    = (last_group > 6'(top_group)) ? top_group : last_group[4:0];

endmodule
