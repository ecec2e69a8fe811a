// the tracker's slot queue with the head's frame shown only while the head is valid. The tracker reads
// head_frame only in its TRACE state, which it reaches from IDLE with a valid head and leaves before
// it releases that head in RECORD, so a change that leaves this unit's outputs equal leaves the
// tracker's equal
module wimble_tracker_slots_framed (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  input  logic        sym_aligned,
  input  logic [9:0]  sym_frame,
  input  logic [4:0]  sym_slot,
  input  logic [3:0]  sym_symbol,
  input  logic [7:0]  sym_level,
  input  logic [7:0]  cfg_thr_d,
  input  logic [7:0]  cfg_thr_u,

  input  logic        release_head,
  output logic        head_valid,
  output logic [9:0]  head_frame,
  output logic [4:0]  head_slot,
  output logic [27:0] head_class,
  output logic [13:0] head_present,
  output logic        slot_lost
);

  logic [9:0] queue_frame;

  wimble_tracker_slots u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_valid    (sym_valid),
    .sym_aligned  (sym_aligned),
    .sym_frame    (sym_frame),
    .sym_slot     (sym_slot),
    .sym_symbol   (sym_symbol),
    .sym_level    (sym_level),
    .cfg_thr_d    (cfg_thr_d),
    .cfg_thr_u    (cfg_thr_u),
    .release_head (release_head),
    .head_valid   (head_valid),
    .head_frame   (queue_frame),
    .head_slot    (head_slot),
    .head_class   (head_class),
    .head_present (head_present),
    .slot_lost    (slot_lost)
  );

  assign head_frame = head_valid ? queue_frame : 10'd0;

endmodule
