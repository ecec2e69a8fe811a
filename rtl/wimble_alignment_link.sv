module wimble_alignment_link (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ssb_valid,
  output logic       ssb_ready,
  input  logic [9:0] ssb_frame,
  input  logic [4:0] ssb_slot,
  input  logic [3:0] ssb_symbol,

  input  logic       symbol_start,
  input  logic       gap,
  input  logic       record_busy,

  output logic       apply,
  output logic [9:0] pending_frame,
  output logic [4:0] pending_slot,
  output logic [3:0] pending_symbol,
  output logic [8:0] pending_frame_symbol,
  output logic [7:0] pending_half_symbol,
  output logic [15:0] discards
);

  logic started;
  logic held;
  logic pending;
  logic accept;
  logic in_range;
  logic take;
  logic cancel;
  logic discard;
  logic pending_next;

  // symbol in frame and in half frame of the payload
  logic [4:0] half_slot;

  assign half_slot = (ssb_slot >= 5'd10) ? ssb_slot - 5'd10 : ssb_slot;

  assign accept   = ssb_valid && ssb_ready;
  assign in_range = (ssb_slot <= 5'd19) && (ssb_symbol <= 4'd13);
  assign take     = accept && !held && in_range;

  // a gap comes first, so it cancels a transfer that was waiting for this start
  assign cancel = pending && gap;
  assign apply  = pending && !gap && symbol_start;

  assign discard      = cancel || (accept && (held || !in_range));
  assign pending_next = take || (pending && !cancel && !apply);

  // A transfer already offered in the first cycle out of reset was held
  // through it. Ready is still low then, so it is taken one cycle later and
  // dropped, because its position belongs to the old stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      held    <= 1'b0;
    end else begin
      started <= 1'b1;
      held    <= !started && ssb_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ssb_ready      <= 1'b0;
      pending        <= 1'b0;
      pending_frame  <= '0;
      pending_slot   <= '0;
      pending_symbol <= '0;
      pending_frame_symbol <= '0;
      pending_half_symbol  <= '0;
      discards       <= '0;
    end else begin
      ssb_ready <= !pending_next && !record_busy;
      pending   <= pending_next;
      if (take) begin
        pending_frame  <= ssb_frame;
        pending_slot   <= ssb_slot;
        pending_symbol <= ssb_symbol;
        pending_frame_symbol <= 9'(ssb_slot) * 9'd14 + 9'(ssb_symbol);
        pending_half_symbol  <= 8'(half_slot) * 8'd14 + 8'(ssb_symbol);
      end
      if (discard && discards != 16'hFFFF) begin
        discards <= discards + 16'd1;
      end
    end
  end

endmodule
