// bound into the estimator for the testbench runs behind the mutant proofs; the sign-off bench may not
// reach inside the design, and the rtl of this release is frozen
module wimble_group_slot_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       group_seen,
  input logic [4:0] grp_slot
);

  logic [4:0] slot_before;

  always_ff @(posedge clk) begin
    slot_before <= grp_slot;
  end

  // group_seen is set from the cycle after the estimator takes a group to the cycle of its release, so
  // the slot stays as taken over the whole hold
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && group_seen) begin
      assert (grp_slot == slot_before)
      else $error("group slot changed from %0d to %0d while the estimator holds a group", slot_before, grp_slot);
    end
  end

endmodule

bind wimble_estimator wimble_group_slot_check u_group_slot_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .group_seen (active),
  .grp_slot   (grp_slot)
);
