// power path: forms the power byte of every group from the accumulating bank in the cycle after the
// group closes, whether the group went to the hold bank or waits there, and offers its map write at
// the third edge, so that no group's power waits for the estimator
module wimble_estimator_power (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         close_valid,
  input  logic [4:0]   close_index,
  input  logic         close_aligned,
  input  logic [11:0]  close_map_base,
  input  logic [127:0] close_powers,

  output logic         power_write,
  output logic [11:0]  power_address,
  output logic [3:0]   power_mask,
  output logic [7:0]   power_byte
);

  logic        total_valid;
  logic [33:0] total;
  logic [11:0] total_address;
  logic        total_lane;
  logic        total_aligned;
  logic [7:0]  log_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      power_write <= 1'b0;
    end else begin
      total_valid <= close_valid;
      power_write <= total_valid & total_aligned;
    end
  end

  // T = P_0 + P_1 + P_2 + P_3 and the group's map word
  always_ff @(posedge clk) begin
    if (close_valid) begin
      total <= 34'(close_powers[31:0]) + 34'(close_powers[63:32]) + 34'(close_powers[95:64]) + 34'(close_powers[127:96]);
      total_address <= close_map_base + 12'(close_index[4:1]);
      total_lane <= close_index[0];
      total_aligned <= close_aligned;
    end
  end

  wimble_estimator_log8 u_power_log (
    .value(total[33:2]),
    .log_value(log_total)
  );

  // a second group may close in the next cycle, so the write keeps its own copy of the word and lane
  always_ff @(posedge clk) begin
    if (total_valid) begin
      power_byte <= log_total;
      power_address <= total_address;
      power_mask <= total_lane ? 4'b0100 : 4'b0001;
    end
  end

endmodule
