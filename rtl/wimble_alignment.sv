module wimble_alignment (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ssb_valid,
  output logic        ssb_ready,
  input  logic [9:0]  ssb_frame,
  input  logic [4:0]  ssb_slot,
  input  logic [3:0]  ssb_symbol,

  input  logic        beat_valid,
  input  logic        beat_ready,
  input  logic        beat_sym_start,
  input  logic        beat_gap,

  input  logic [4:0]  cfg_groups,
  input  logic [8:0]  cfg_ssb_first_rb,
  input  logic [2:0]  cfg_ssb_period,
  input  logic [4:0]  cfg_ssb_offset,
  input  logic [7:0]  cfg_ssb_mask,
  input  logic [63:0] cfg_ssb_pos,

  output logic        ctx_aligned,
  output logic [9:0]  ctx_frame,
  output logic [4:0]  ctx_slot,
  output logic [3:0]  ctx_symbol,
  output logic [11:0] ctx_map_base,
  output logic        ctx_ssb,
  output logic [2:0]  ctx_ssb_index,
  output logic [1:0]  ctx_ssb_sub,
  output logic [4:0]  ctx_ssb_first,
  output logic [4:0]  ctx_ssb_last,

  output logic        aligned,
  output logic [9:0]  pos_frame,
  output logic [4:0]  pos_slot,
  output logic [3:0]  pos_symbol,
  output logic [15:0] ssb_discards,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  logic symbol_start;

  assign symbol_start = beat_valid && beat_ready && beat_sym_start;

  // ALIGN record register
  logic apply;
  logic record_busy;

  assign record_busy = apply || (rec_valid && !rec_ready);

  // SSB link
  logic [9:0] pending_frame;
  logic [4:0] pending_slot;
  logic [3:0] pending_symbol;
  logic [8:0] pending_frame_symbol;
  logic [7:0] pending_half_symbol;
  logic [8:0] pos_frame_symbol;
  logic [7:0] pos_half_symbol;

  wimble_alignment_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .ssb_valid      (ssb_valid),
    .ssb_ready      (ssb_ready),
    .ssb_frame      (ssb_frame),
    .ssb_slot       (ssb_slot),
    .ssb_symbol     (ssb_symbol),
    .symbol_start   (symbol_start),
    .gap            (beat_gap),
    .record_busy    (record_busy),
    .apply          (apply),
    .pending_frame  (pending_frame),
    .pending_slot   (pending_slot),
    .pending_symbol (pending_symbol),
    .pending_frame_symbol (pending_frame_symbol),
    .pending_half_symbol  (pending_half_symbol),
    .discards       (ssb_discards)
  );

  // position of the next symbol, counted on
  logic [9:0] count_frame;
  logic [4:0] count_slot;
  logic [3:0] count_symbol;
  logic [8:0] count_frame_symbol;
  logic [7:0] count_half_symbol;

  assign count_frame_symbol = (pos_frame_symbol >= 9'd279) ? 9'd0 : pos_frame_symbol + 9'd1;
  assign count_half_symbol  = (pos_half_symbol >= 8'd139) ? 8'd0 : pos_half_symbol + 8'd1;

  always_comb begin
    count_frame  = pos_frame;
    count_slot   = pos_slot;
    count_symbol = pos_symbol + 4'd1;
    if (pos_symbol >= 4'd13) begin
      count_symbol = '0;
      count_slot   = pos_slot + 5'd1;
      if (pos_slot >= 5'd19) begin
        count_slot  = '0;
        count_frame = pos_frame + 10'd1;
      end
    end
  end

  // The marks are formed for both candidate positions and chosen last, to
  // keep the beat handshake off the long multiply and compare paths.
  logic [11:0] count_map_base;
  logic        count_ssb;
  logic [2:0]  count_ssb_index;
  logic [1:0]  count_ssb_sub;
  logic [4:0]  ssb_first;
  logic [4:0]  ssb_last;

  wimble_alignment_marking u_count_marking (
    .frame            (count_frame),
    .second_half      (count_slot >= 5'd10),
    .frame_symbol     (count_frame_symbol),
    .half_symbol      (count_half_symbol),
    .cfg_groups       (cfg_groups),
    .cfg_ssb_first_rb (cfg_ssb_first_rb),
    .cfg_ssb_period   (cfg_ssb_period),
    .cfg_ssb_offset   (cfg_ssb_offset),
    .cfg_ssb_mask     (cfg_ssb_mask),
    .cfg_ssb_pos      (cfg_ssb_pos),
    .map_base         (count_map_base),
    .ssb              (count_ssb),
    .ssb_index        (count_ssb_index),
    .ssb_sub          (count_ssb_sub),
    .ssb_first        (ssb_first),
    .ssb_last         (ssb_last)
  );

  logic [11:0] sent_map_base;
  logic        sent_ssb;
  logic [2:0]  sent_ssb_index;
  logic [1:0]  sent_ssb_sub;

  wimble_alignment_marking u_sent_marking (
    .frame            (pending_frame),
    .second_half      (pending_slot >= 5'd10),
    .frame_symbol     (pending_frame_symbol),
    .half_symbol      (pending_half_symbol),
    .cfg_groups       (cfg_groups),
    .cfg_ssb_first_rb (cfg_ssb_first_rb),
    .cfg_ssb_period   (cfg_ssb_period),
    .cfg_ssb_offset   (cfg_ssb_offset),
    .cfg_ssb_mask     (cfg_ssb_mask),
    .cfg_ssb_pos      (cfg_ssb_pos),
    .map_base         (sent_map_base),
    .ssb              (sent_ssb),
    .ssb_index        (sent_ssb_index),
    .ssb_sub          (sent_ssb_sub),
    .ssb_first        (),
    .ssb_last         ()
  );

  logic [9:0]  next_frame;
  logic [4:0]  next_slot;
  logic [3:0]  next_symbol;
  logic [11:0] map_base;
  logic        ssb;
  logic [2:0]  ssb_index;
  logic [1:0]  ssb_sub;
  logic        next_aligned;

  assign next_frame   = apply ? pending_frame : count_frame;
  assign next_slot    = apply ? pending_slot : count_slot;
  assign next_symbol  = apply ? pending_symbol : count_symbol;
  assign map_base     = apply ? sent_map_base : count_map_base;
  assign ssb          = apply ? sent_ssb : count_ssb;
  assign ssb_index    = apply ? sent_ssb_index : count_ssb_index;
  assign ssb_sub      = apply ? sent_ssb_sub : count_ssb_sub;
  assign next_aligned = apply || (aligned && !beat_gap);

  // counters and alignment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      pos_frame  <= '0;
      pos_slot   <= '0;
      pos_symbol <= '0;
      pos_frame_symbol <= '0;
      pos_half_symbol  <= '0;
    end else begin
      if (symbol_start) begin
        aligned    <= next_aligned;
        pos_frame  <= next_frame;
        pos_slot   <= next_slot;
        pos_symbol <= next_symbol;
        pos_frame_symbol <= apply ? pending_frame_symbol : count_frame_symbol;
        pos_half_symbol  <= apply ? pending_half_symbol : count_half_symbol;
      end else if (beat_gap) begin
        aligned <= 1'b0;
      end
    end
  end

  // context of the symbol under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_aligned   <= 1'b0;
      ctx_frame     <= '0;
      ctx_slot      <= '0;
      ctx_symbol    <= '0;
      ctx_map_base  <= '0;
      ctx_ssb       <= 1'b0;
      ctx_ssb_index <= '0;
      ctx_ssb_sub   <= '0;
      ctx_ssb_first <= '0;
      ctx_ssb_last  <= '0;
    end else if (symbol_start) begin
      ctx_aligned   <= next_aligned;
      ctx_frame     <= next_frame;
      ctx_slot      <= next_slot;
      ctx_symbol    <= next_symbol;
      ctx_map_base  <= map_base;
      ctx_ssb       <= next_aligned && ssb;
      ctx_ssb_index <= (next_aligned && ssb) ? ssb_index : 3'd0;
      ctx_ssb_sub   <= (next_aligned && ssb) ? ssb_sub : 2'd0;
      ctx_ssb_first <= ssb_first;
      ctx_ssb_last  <= ssb_last;
    end
  end

  // ALIGN record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else if (apply) begin
      rec_valid <= 1'b1;
      rec_data  <= {4'd6, 8'd0, 2'd0, pending_frame, pending_slot, pending_symbol, 31'd0};
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

endmodule
