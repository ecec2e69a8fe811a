module wimble_cli
  import wimble_pkg::*;
#(
  parameter int PAIRS = PAIRS_DEFAULT
) (
  input  logic         clk_w,
  input  logic         clk_n,
  input  logic         fe_rst_n,
  input  logic         ing_valid,
  input  logic         ing_sym_start,
  input  logic [191:0] ing_data,

  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         ssb_valid,
  output logic         ssb_ready,
  input  logic [9:0]   ssb_frame,
  input  logic [4:0]   ssb_slot,
  input  logic [3:0]   ssb_symbol,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock root and core reset
  logic clk;
  logic core_rst_n;

  wimble_clock_mux2 u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk)
  );

  wimble_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (ahb_hresetn),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // stream from the ingress
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_ready_next;
  logic         beat_sym_start;
  logic [191:0] beat_data;
  logic         beat_gap;

  // configuration
  logic [4:0]  cfg_groups;
  logic [6:0]  cfg_last_beats;
  logic [7:0]  cfg_thr_d;
  logic [7:0]  cfg_thr_u;
  logic [8:0]  cfg_ssb_first_rb;
  logic [2:0]  cfg_ssb_period;
  logic [4:0]  cfg_ssb_offset;
  logic [7:0]  cfg_ssb_mask;
  logic [63:0] cfg_ssb_pos;
  logic [2:0]  cfg_serving;
  logic [15:0] cfg_penalty;
  logic [4:0]  cfg_depth;

  // ingress control and status
  logic        mode_write;
  logic        mode_value;
  logic        confirm_write;
  logic        mode_now;
  logic        switch_busy;
  logic        switch_pending;
  logic        window_open;
  logic        ingress_up;
  logic        overflow_sticky;
  logic        overflow_clear;
  logic [15:0] overflow_count;
  logic [15:0] window_drops;
  logic        mode_switched;

  // symbol context
  logic        ctx_aligned;
  logic [9:0]  ctx_frame;
  logic [4:0]  ctx_slot;
  logic [3:0]  ctx_symbol;
  logic [11:0] ctx_map_base;
  logic        ctx_ssb;
  logic [2:0]  ctx_ssb_index;
  logic [1:0]  ctx_ssb_sub;
  logic [4:0]  ctx_ssb_first;
  logic [4:0]  ctx_ssb_last;
  logic        aligned;
  logic [9:0]  pos_frame;
  logic [4:0]  pos_slot;
  logic [3:0]  pos_symbol;
  logic [15:0] ssb_discards;

  // closed groups
  logic         grp_valid;
  logic         grp_release;
  logic [4:0]   grp_index;
  logic         grp_last;
  logic         grp_aligned;
  logic [9:0]   grp_frame;
  logic [4:0]   grp_slot;
  logic [3:0]   grp_symbol;
  logic [11:0]  grp_map_base;
  logic         grp_ssb;
  logic [2:0]   grp_ssb_index;
  logic [1:0]   grp_ssb_sub;
  logic [4:0]   grp_ssb_first;
  logic [4:0]   grp_ssb_last;
  logic [511:0] grp_values;
  logic         grp_rotate;
  logic         release_soon;
  logic         close_in_flight;
  logic         close_valid;
  logic [4:0]   close_index;
  logic         close_aligned;
  logic [11:0]  close_map_base;
  logic [127:0] close_powers;
  logic [15:0]  short_symbols;
  logic [15:0]  extra_beats;

  // map ports
  logic        wr_valid;
  logic [11:0] wr_addr;
  logic [3:0]  wr_mask;
  logic [31:0] wr_data;
  logic        rd_req;
  logic [11:0] rd_addr;
  logic        rd_done;
  logic [31:0] rd_data;
  logic        bank_write;
  logic [3:0]  bank_write_mask;

  // symbols to the tracker
  logic        sym_valid;
  logic        sym_aligned;
  logic [9:0]  sym_frame;
  logic [4:0]  sym_slot;
  logic [3:0]  sym_symbol;
  logic [7:0]  sym_level;
  logic [7:0]  sig_valid;

  // table port
  logic        tbl_write;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        tracker_busy;
  logic        tracker_slot_lost;

  // report sources
  logic        ingress_rec_valid;
  logic        ingress_rec_ready;
  logic [63:0] ingress_rec_data;
  logic        alignment_rec_valid;
  logic        alignment_rec_ready;
  logic [63:0] alignment_rec_data;
  logic        tracker_rec_valid;
  logic        tracker_rec_ready;
  logic [63:0] tracker_rec_data;
  logic        estimator_rec_valid;
  logic        estimator_rec_ready;
  logic [63:0] estimator_rec_data;
  logic [15:0] report_drops;
  logic        drop_sticky;
  logic        drop_clear;

  wimble_ingress u_ingress (
    .clk_w           (clk_w),
    .clk_n           (clk_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .fe_rst_n        (fe_rst_n),
    .ing_valid       (ing_valid),
    .ing_sym_start   (ing_sym_start),
    .ing_data        (ing_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mode_write      (mode_write),
    .mode_value      (mode_value),
    .confirm_write   (confirm_write),
    .mode_now        (mode_now),
    .switch_busy     (switch_busy),
    .switch_pending  (switch_pending),
    .window_open     (window_open),
    .ingress_up      (ingress_up),
    .overflow_sticky (overflow_sticky),
    .overflow_clear  (overflow_clear),
    .overflow_count  (overflow_count),
    .window_drops    (window_drops),
    .mode_switched   (mode_switched),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_ready_next (beat_ready_next),
    .beat_sym_start  (beat_sym_start),
    .beat_data       (beat_data),
    .beat_gap        (beat_gap),
    .rec_valid       (ingress_rec_valid),
    .rec_ready       (ingress_rec_ready),
    .rec_data        (ingress_rec_data)
  );

  wimble_alignment u_alignment (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ssb_valid        (ssb_valid),
    .ssb_ready        (ssb_ready),
    .ssb_frame        (ssb_frame),
    .ssb_slot         (ssb_slot),
    .ssb_symbol       (ssb_symbol),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_sym_start   (beat_sym_start),
    .beat_gap         (beat_gap),
    .cfg_groups       (cfg_groups),
    .cfg_ssb_first_rb (cfg_ssb_first_rb),
    .cfg_ssb_period   (cfg_ssb_period),
    .cfg_ssb_offset   (cfg_ssb_offset),
    .cfg_ssb_mask     (cfg_ssb_mask),
    .cfg_ssb_pos      (cfg_ssb_pos),
    .ctx_aligned      (ctx_aligned),
    .ctx_frame        (ctx_frame),
    .ctx_slot         (ctx_slot),
    .ctx_symbol       (ctx_symbol),
    .ctx_map_base     (ctx_map_base),
    .ctx_ssb          (ctx_ssb),
    .ctx_ssb_index    (ctx_ssb_index),
    .ctx_ssb_sub      (ctx_ssb_sub),
    .ctx_ssb_first    (ctx_ssb_first),
    .ctx_ssb_last     (ctx_ssb_last),
    .aligned          (aligned),
    .pos_frame        (pos_frame),
    .pos_slot         (pos_slot),
    .pos_symbol       (pos_symbol),
    .ssb_discards     (ssb_discards),
    .rec_valid        (alignment_rec_valid),
    .rec_ready        (alignment_rec_ready),
    .rec_data         (alignment_rec_data)
  );

  wimble_covariance #(
    .PAIRS (PAIRS)
  ) u_covariance (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_ready_next(beat_ready_next),
    .beat_sym_start (beat_sym_start),
    .beat_data      (beat_data),
    .beat_gap       (beat_gap),
    .cfg_groups     (cfg_groups),
    .cfg_last_beats (cfg_last_beats),
    .ctx_aligned    (ctx_aligned),
    .ctx_frame      (ctx_frame),
    .ctx_slot       (ctx_slot),
    .ctx_symbol     (ctx_symbol),
    .ctx_map_base   (ctx_map_base),
    .ctx_ssb        (ctx_ssb),
    .ctx_ssb_index  (ctx_ssb_index),
    .ctx_ssb_sub    (ctx_ssb_sub),
    .ctx_ssb_first  (ctx_ssb_first),
    .ctx_ssb_last   (ctx_ssb_last),
    .grp_valid      (grp_valid),
    .grp_release    (grp_release),
    .grp_index      (grp_index),
    .grp_last       (grp_last),
    .grp_aligned    (grp_aligned),
    .grp_frame      (grp_frame),
    .grp_slot       (grp_slot),
    .grp_symbol     (grp_symbol),
    .grp_map_base   (grp_map_base),
    .grp_ssb        (grp_ssb),
    .grp_ssb_index  (grp_ssb_index),
    .grp_ssb_sub    (grp_ssb_sub),
    .grp_ssb_first  (grp_ssb_first),
    .grp_ssb_last   (grp_ssb_last),
    .grp_values     (grp_values),
    .grp_rotate     (grp_rotate),
    .release_soon   (release_soon),
    .close_in_flight(close_in_flight),
    .close_valid    (close_valid),
    .close_index    (close_index),
    .close_aligned  (close_aligned),
    .close_map_base (close_map_base),
    .close_powers   (close_powers),
    .short_symbols  (short_symbols),
    .extra_beats    (extra_beats)
  );

  wimble_estimator #(
    .PAIRS (PAIRS)
  ) u_estimator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_release   (grp_release),
    .grp_index     (grp_index),
    .grp_last      (grp_last),
    .grp_aligned   (grp_aligned),
    .grp_frame     (grp_frame),
    .grp_slot      (grp_slot),
    .grp_symbol    (grp_symbol),
    .grp_map_base  (grp_map_base),
    .grp_ssb       (grp_ssb),
    .grp_ssb_index (grp_ssb_index),
    .grp_ssb_sub   (grp_ssb_sub),
    .grp_ssb_first (grp_ssb_first),
    .grp_ssb_last  (grp_ssb_last),
    .grp_values    (grp_values),
    .grp_rotate    (grp_rotate),
    .release_soon  (release_soon),
    .close_in_flight(close_in_flight),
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
    .rec_valid     (estimator_rec_valid),
    .rec_ready     (estimator_rec_ready),
    .rec_data      (estimator_rec_data)
  );

  wimble_map u_map (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_mask         (wr_mask),
    .wr_data         (wr_data),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_done         (rd_done),
    .rd_data         (rd_data),
    .bank_write      (bank_write),
    .bank_write_mask (bank_write_mask)
  );

  wimble_tracker u_tracker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_aligned (sym_aligned),
    .sym_frame   (sym_frame),
    .sym_slot    (sym_slot),
    .sym_symbol  (sym_symbol),
    .sym_level   (sym_level),
    .cfg_thr_d   (cfg_thr_d),
    .cfg_thr_u   (cfg_thr_u),
    .cfg_penalty (cfg_penalty),
    .cfg_depth   (cfg_depth),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata),
    .busy        (tracker_busy),
    .slot_lost   (tracker_slot_lost),
    .rec_valid   (tracker_rec_valid),
    .rec_ready   (tracker_rec_ready),
    .rec_data    (tracker_rec_data)
  );

  wimble_regs u_regs (
    .clk              (clk),
    .ahb_hresetn      (ahb_hresetn),
    .core_rst_n       (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .cfg_groups       (cfg_groups),
    .cfg_last_beats   (cfg_last_beats),
    .cfg_thr_d        (cfg_thr_d),
    .cfg_thr_u        (cfg_thr_u),
    .cfg_ssb_first_rb (cfg_ssb_first_rb),
    .cfg_ssb_period   (cfg_ssb_period),
    .cfg_ssb_offset   (cfg_ssb_offset),
    .cfg_ssb_mask     (cfg_ssb_mask),
    .cfg_ssb_pos      (cfg_ssb_pos),
    .cfg_serving      (cfg_serving),
    .cfg_penalty      (cfg_penalty),
    .cfg_depth        (cfg_depth),
    .mode_now         (mode_now),
    .switch_busy      (switch_busy),
    .switch_pending   (switch_pending),
    .window_open      (window_open),
    .aligned          (aligned),
    .overflow_sticky  (overflow_sticky),
    .tracker_busy     (tracker_busy),
    .ingress_up       (ingress_up),
    .drop_sticky      (drop_sticky),
    .sig_valid        (sig_valid),
    .pos_frame        (pos_frame),
    .pos_slot         (pos_slot),
    .pos_symbol       (pos_symbol),
    .overflow_count   (overflow_count),
    .window_drops     (window_drops),
    .short_symbols    (short_symbols),
    .extra_beats      (extra_beats),
    .ssb_discards     (ssb_discards),
    .report_drops     (report_drops),
    .mode_write       (mode_write),
    .mode_value       (mode_value),
    .confirm_write    (confirm_write),
    .overflow_clear   (overflow_clear),
    .drop_clear       (drop_clear),
    .mode_switched    (mode_switched),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_done          (rd_done),
    .rd_data          (rd_data),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata)
  );

  wimble_report u_report (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .src0_valid  (ingress_rec_valid),
    .src0_ready  (ingress_rec_ready),
    .src0_data   (ingress_rec_data),
    .src1_valid  (alignment_rec_valid),
    .src1_ready  (alignment_rec_ready),
    .src1_data   (alignment_rec_data),
    .src2_valid  (tracker_rec_valid),
    .src2_ready  (tracker_rec_ready),
    .src2_data   (tracker_rec_data),
    .src3_valid  (estimator_rec_valid),
    .src3_ready  (estimator_rec_ready),
    .src3_data   (estimator_rec_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .slot_lost   (tracker_slot_lost),
    .drops       (report_drops),
    .drop_sticky (drop_sticky),
    .drop_clear  (drop_clear)
  );

  // latency check: the power byte of every aligned group is written within 10 cycles of the FIFO read
  // of its last beat, so it is at the bank pins in the tenth cycle from the read's at the latest, and
  // the macro takes it at the end of that cycle. Bit k of the pending checks stands for the cycles
  // k + 1 from the read, counting the cycles that the beat waited in the ingress output register. A
  // group is aligned when its symbol's context is, and the context is taken in the cycle after the
  // start beat is accepted, so each group is armed in the cycle after its last beat is taken, the
  // third from the read.
  localparam int LATENCY_LIMIT = 10;

  logic        check_in_symbol;
  logic [6:0]  check_next_beat;
  logic [4:0]  check_next_group;
  logic [4:0]  check_groups;
  logic [6:0]  check_last_beats;
  logic        check_start_seen;
  logic        check_end_seen;
  logic        check_symbol_aligned;
  logic [3:0]  check_wait;
  logic [3:0]  check_end_wait;
  logic [LATENCY_LIMIT-1:0] check_pending;

  logic        check_accept;
  logic        check_counted;
  logic [6:0]  check_beat;
  logic [4:0]  check_group;
  logic [4:0]  check_symbol_groups;
  logic [6:0]  check_symbol_last;
  logic        check_group_end;
  logic        check_symbol_end;
  logic        check_group_aligned;
  logic        check_armed;
  logic [LATENCY_LIMIT-1:0] check_arm_age;
  logic        check_power_write;
  logic [LATENCY_LIMIT-1:0] check_matched;

  assign check_accept        = beat_valid & beat_ready;
  assign check_counted       = check_accept & (beat_sym_start | (check_in_symbol & ~beat_gap));
  assign check_beat          = beat_sym_start ? 7'd0 : check_next_beat;
  assign check_group         = beat_sym_start ? 5'd0 : check_next_group;
  assign check_symbol_groups = beat_sym_start ? cfg_groups : check_groups;
  assign check_symbol_last   = beat_sym_start ? cfg_last_beats : check_last_beats;
  assign check_symbol_end    = (check_group == check_symbol_groups - 5'd1);
  assign check_group_end     = check_counted
                             & (check_beat == (check_symbol_end ? check_symbol_last - 7'd1 : 7'(GROUP_BEATS - 1)));
  assign check_group_aligned = check_start_seen ? ctx_aligned : check_symbol_aligned;
  assign check_armed         = check_end_seen & check_group_aligned;
  assign check_arm_age       = LATENCY_LIMIT'(8) << check_end_wait;
  assign check_power_write   = bank_write & ((bank_write_mask == 4'b0001) | (bank_write_mask == 4'b0100));

  // the oldest open check takes the write
  always_comb begin
    check_matched = '0;
    for (int age = 0; age < LATENCY_LIMIT; age++) begin
      if (check_pending[age] && check_power_write) begin
        check_matched = '0;
        check_matched[age] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_in_symbol      <= 1'b0;
      check_next_beat      <= 7'd0;
      check_next_group     <= 5'd0;
      check_groups         <= 5'd1;
      check_last_beats     <= 7'd1;
      check_start_seen     <= 1'b0;
      check_end_seen       <= 1'b0;
      check_symbol_aligned <= 1'b0;
      check_wait           <= 4'd0;
      check_end_wait       <= 4'd0;
      check_pending        <= '0;
    end else begin
      check_pending <= {check_pending[LATENCY_LIMIT-2:0] & ~check_matched[LATENCY_LIMIT-2:0], 1'b0}
                     | (check_armed ? check_arm_age : LATENCY_LIMIT'(0));
      check_start_seen <= check_accept & beat_sym_start;
      check_end_seen   <= check_group_end;
      check_end_wait   <= check_wait;
      if (!beat_valid || check_accept) begin
        check_wait <= 4'd0;
      end else if (check_wait != 4'd15) begin
        check_wait <= check_wait + 4'd1;
      end
      if (check_start_seen) begin
        check_symbol_aligned <= ctx_aligned;
      end

      if (beat_gap) begin
        check_in_symbol <= 1'b0;
      end

      if (check_counted) begin
        check_in_symbol <= 1'b1;
        if (beat_sym_start) begin
          check_groups     <= cfg_groups;
          check_last_beats <= cfg_last_beats;
        end
        if (check_group_end) begin
          check_next_beat  <= 7'd0;
          check_next_group <= check_group + 5'd1;
          if (check_symbol_end) begin
            check_in_symbol <= 1'b0;
          end
        end else begin
          check_next_beat  <= check_beat + 7'd1;
          check_next_group <= check_group;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && check_armed) begin
      assert (check_end_wait < 4'(LATENCY_LIMIT - 3))
      else $error("last beat of a group waited %0d cycles in the ingress output register", check_end_wait);
    end
    if (core_rst_n && check_pending[LATENCY_LIMIT-1]) begin
      assert (check_matched[LATENCY_LIMIT-1])
      else $error("map power write more than %0d cycles after the last beat of its group", LATENCY_LIMIT);
    end
  end

endmodule
