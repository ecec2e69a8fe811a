module wimble_ingress (
  input  logic         clk_w,
  input  logic         clk_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         fe_rst_n,
  input  logic         ing_valid,
  input  logic         ing_sym_start,
  input  logic [191:0] ing_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mode_write,
  input  logic         mode_value,
  input  logic         confirm_write,
  output logic         mode_now,
  output logic         switch_busy,
  output logic         switch_pending,
  output logic         window_open,
  output logic         ingress_up,
  output logic         overflow_sticky,
  input  logic         overflow_clear,
  output logic [15:0]  overflow_count,
  output logic [15:0]  window_drops,
  output logic         mode_switched,
  output logic         beat_valid,
  input  logic         beat_ready,
  input  logic         beat_ready_next,
  output logic         beat_sym_start,
  output logic [191:0] beat_data,
  output logic         beat_gap,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  logic raw_w_clk;
  logic raw_n_clk;
  logic gated_w_clk;
  logic gated_n_clk;
  logic gated_w_clk_n;
  logic gated_n_clk_n;
  logic or_clk;
  logic ingress_clk;

  logic select_rst_n;
  logic want_w;
  logic want_n;
  logic enable_w;
  logic enable_n;
  logic w_sees_n;
  logic n_sees_w;

  logic [1:0]   write_phase;
  logic [4:0]   write_gray;
  logic [1:0]   read_phase;
  logic [4:0]   read_gray;
  logic [3:0]   read_index;
  logic [1:0]   window_token;
  logic [15:0]  entry_write;
  logic [210:0] write_data;
  logic [210:0] read_data;
  logic         discard;
  logic         close;
  logic         loss;
  logic [15:0]  loss_count;

  // raw roots
  wimble_clock_mux2 u_raw_w_mux (
    .clk0(clk_w),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(raw_w_clk)
  );

  wimble_clock_mux2 u_raw_n_mux (
    .clk0(clk_n),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(raw_n_clk)
  );

  // either reset stops both gates and restarts the mux, and resets the write side of the fifo
  assign select_rst_n = fe_rst_n & rst_n;

  wimble_ingress_clock_select u_select_w (
    .clk(raw_w_clk),
    .rst_n(select_rst_n),
    .test_mode(test_mode),
    .want(want_w),
    .other_enable(enable_n),
    .enable(enable_w),
    .other_seen(w_sees_n)
  );

  wimble_ingress_clock_select u_select_n (
    .clk(raw_n_clk),
    .rst_n(select_rst_n),
    .test_mode(test_mode),
    .want(want_n),
    .other_enable(enable_w),
    .enable(enable_n),
    .other_seen(n_sees_w)
  );

  // glitch-free mux
  wimble_clock_gate #(.TEST(1'b0)) u_gate_w (
    .clk(raw_w_clk),
    .enable(enable_w),
    .test_enable(1'b0),
    .gclk(gated_w_clk)
  );

  wimble_clock_gate #(.TEST(1'b0)) u_gate_n (
    .clk(raw_n_clk),
    .enable(enable_n),
    .test_enable(1'b0),
    .gclk(gated_n_clk)
  );

  sky130_fd_sc_hd__clkinv_2 u_or_inv_w (
    .A(gated_w_clk),
    .Y(gated_w_clk_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_or_inv_n (
    .A(gated_n_clk),
    .Y(gated_n_clk_n)
  );

  sky130_fd_sc_hd__nand2_4 u_or_nand (
    .A(gated_w_clk_n),
    .B(gated_n_clk_n),
    .Y(or_clk)
  );

  wimble_clock_mux2 u_root_mux (
    .clk0(or_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(ingress_clk)
  );

  // write side
  wimble_ingress_writer u_writer (
    .clk(ingress_clk),
    .rst_in_n(select_rst_n),
    .test_mode(test_mode),
    .ing_valid(ing_valid),
    .ing_sym_start(ing_sym_start),
    .ing_data(ing_data),
    .read_phase(read_phase),
    .read_gray(read_gray),
    .close_token(window_token),
    .write_phase(write_phase),
    .write_gray(write_gray),
    .entry_write(entry_write),
    .entry_data(write_data)
  );

  wimble_ingress_fifo u_fifo (
    .write_clk(ingress_clk),
    .scan_en(scan_en),
    .entry_write(entry_write),
    .write_data(write_data),
    .read_index(read_index),
    .read_data(read_data)
  );

  // read side
  wimble_ingress_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_phase(write_phase),
    .write_gray(write_gray),
    .read_phase(read_phase),
    .read_gray(read_gray),
    .read_index(read_index),
    .entry_data(read_data),
    .window_open(window_open),
    .window_token(window_token),
    .writer_up(ingress_up),
    .discard(discard),
    .close(close),
    .loss(loss),
    .loss_count(loss_count),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_ready_next(beat_ready_next),
    .beat_sym_start(beat_sym_start),
    .beat_data(beat_data),
    .beat_gap(beat_gap)
  );

  wimble_ingress_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .mode_write(mode_write),
    .mode_value(mode_value),
    .confirm_write(confirm_write),
    .enable_w(enable_w),
    .enable_n(enable_n),
    .w_sees_n(w_sees_n),
    .n_sees_w(n_sees_w),
    .want_w(want_w),
    .want_n(want_n),
    .window_token(window_token),
    .discard(discard),
    .close(close),
    .loss(loss),
    .loss_count(loss_count),
    .mode_now(mode_now),
    .switch_busy(switch_busy),
    .switch_pending(switch_pending),
    .window_open(window_open),
    .overflow_sticky(overflow_sticky),
    .overflow_clear(overflow_clear),
    .overflow_count(overflow_count),
    .window_drops(window_drops),
    .mode_switched(mode_switched),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data)
  );

endmodule
