// the estimator behind a register that holds grp_slot from the cycle a group is taken to its release;
// where the input already holds over that window, as the covariance array keeps it, the register
// passes grp_slot through unchanged and the unit acts as the bare estimator
module wimble_estimator_held_slot #(
  parameter int PAIRS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grp_valid,
  output logic         grp_release,
  input  logic [4:0]   grp_index,
  input  logic         grp_last,
  input  logic         grp_aligned,
  input  logic [9:0]   grp_frame,
  input  logic [4:0]   grp_slot,
  input  logic [3:0]   grp_symbol,
  input  logic [11:0]  grp_map_base,
  input  logic         grp_ssb,
  input  logic [2:0]   grp_ssb_index,
  input  logic [1:0]   grp_ssb_sub,
  input  logic [4:0]   grp_ssb_first,
  input  logic [4:0]   grp_ssb_last,
  input  logic [511:0] grp_values,
  output logic         grp_rotate,

  input  logic         close_valid,
  input  logic [4:0]   close_index,
  input  logic         close_aligned,
  input  logic [11:0]  close_map_base,
  input  logic [127:0] close_powers,

  input  logic [2:0]   cfg_serving,
  input  logic [4:0]   cfg_groups,
  input  logic [7:0]   cfg_thr_d,
  input  logic [7:0]   cfg_thr_u,

  output logic         wr_valid,
  output logic [11:0]  wr_addr,
  output logic [3:0]   wr_mask,
  output logic [31:0]  wr_data,

  output logic         sym_valid,
  output logic         sym_aligned,
  output logic [9:0]   sym_frame,
  output logic [4:0]   sym_slot,
  output logic [3:0]   sym_symbol,
  output logic [7:0]   sym_level,

  output logic [7:0]   sig_valid,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  // the estimator's own group_seen, rebuilt from its ports
  logic       holding;
  logic [4:0] taken_slot;
  logic [4:0] held_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (grp_valid && !holding) begin
      holding <= 1'b1;
    end else if (grp_release) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_valid && !holding) begin
      taken_slot <= grp_slot;
    end
  end

  assign held_slot = holding ? taken_slot : grp_slot;

  wimble_estimator #(
    .PAIRS (PAIRS)
  ) u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_release   (grp_release),
    .grp_index     (grp_index),
    .grp_last      (grp_last),
    .grp_aligned   (grp_aligned),
    .grp_frame     (grp_frame),
    .grp_slot      (held_slot),
    .grp_symbol    (grp_symbol),
    .grp_map_base  (grp_map_base),
    .grp_ssb       (grp_ssb),
    .grp_ssb_index (grp_ssb_index),
    .grp_ssb_sub   (grp_ssb_sub),
    .grp_ssb_first (grp_ssb_first),
    .grp_ssb_last  (grp_ssb_last),
    .grp_values    (grp_values),
    .grp_rotate    (grp_rotate),
    .close_valid   (close_valid),
    .close_index   (close_index),
    .close_aligned (close_aligned),
    .close_map_base(close_map_base),
    .close_powers  (close_powers),
    .cfg_serving   (cfg_serving),
    .cfg_groups    (cfg_groups),
    .cfg_thr_d     (cfg_thr_d),
    .cfg_thr_u     (cfg_thr_u),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .sym_valid     (sym_valid),
    .sym_aligned   (sym_aligned),
    .sym_frame     (sym_frame),
    .sym_slot      (sym_slot),
    .sym_symbol    (sym_symbol),
    .sym_level     (sym_level),
    .sig_valid     (sig_valid),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

endmodule
