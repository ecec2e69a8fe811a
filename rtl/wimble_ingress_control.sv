module wimble_ingress_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_write,
  input  logic        mode_value,
  input  logic        confirm_write,
  input  logic        enable_w,
  input  logic        enable_n,
  input  logic        w_sees_n,
  input  logic        n_sees_w,
  output logic        want_w,
  output logic        want_n,
  output logic [1:0]  window_token,
  input  logic        discard,
  input  logic        close,
  input  logic        loss,
  input  logic [15:0] loss_count,
  output logic        mode_now,
  output logic        switch_busy,
  output logic        switch_pending,
  output logic        window_open,
  output logic        overflow_sticky,
  input  logic        overflow_clear,
  output logic [15:0] overflow_count,
  output logic [15:0] window_drops,
  output logic        mode_switched,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  localparam logic [3:0] TYPE_WINDOW_OPEN = 4'd3;
  localparam logic [3:0] TYPE_WINDOW_CLOSE = 4'd4;
  localparam logic [3:0] TYPE_OVERFLOW = 4'd5;

  logic [3:0]  gates_seen;
  logic        settled_w;
  logic        settled_n;
  logic        select;
  logic        target;
  logic        pending_value;
  logic        confirm_seen;
  logic        start_switch;
  logic        start_value;
  logic        arm;
  logic [15:0] window_count;
  logic [16:0] overflow_sum;
  logic [16:0] overflow_record_sum;
  logic [15:0] overflow_record_count;
  logic        overflow_record;
  logic        loss_q;
  logic [15:0] loss_value;

  wimble_sync #(.WIDTH(4)) u_gate_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({n_sees_w, w_sees_n, enable_n, enable_w}),
    .q(gates_seen)
  );

  // the mux has settled once the idle side has also seen the live gate
  assign settled_w = gates_seen == 4'b1001;
  assign settled_n = gates_seen == 4'b0110;

  // switch requests
  assign start_value = mode_write ? mode_value : pending_value;
  assign start_switch = !switch_busy && ((mode_write && mode_value != mode_now) || (!mode_write && switch_pending && pending_value != mode_now));
  assign arm = switch_busy && confirm_seen && (select == target) && (target ? settled_n : settled_w) && !(window_token[0] ^ window_token[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_now <= 1'b0;
      target <= 1'b0;
      switch_busy <= 1'b0;
      switch_pending <= 1'b0;
      pending_value <= 1'b0;
      window_open <= 1'b0;
      confirm_seen <= 1'b0;
      window_token <= 2'b00;
      mode_switched <= 1'b0;
    end else begin
      mode_switched <= 1'b0;

      if (start_switch) begin
        switch_busy <= 1'b1;
        window_open <= 1'b1;
        target <= start_value;
        confirm_seen <= 1'b0;
      end else if (switch_busy && confirm_write) begin
        confirm_seen <= 1'b1;
      end

      if (switch_busy && mode_write) begin
        switch_pending <= 1'b1;
        pending_value <= mode_value;
      end else if (!switch_busy) begin
        switch_pending <= 1'b0;
      end

      // token moves one gray step to arm and one to close
      if (arm) begin
        window_token <= {window_token[0], ~window_token[1]};
      end else if (close) begin
        window_token <= {window_token[0], ~window_token[1]};
        window_open <= 1'b0;
        switch_busy <= 1'b0;
        confirm_seen <= 1'b0;
        mode_now <= target;
        mode_switched <= 1'b1;
      end
    end
  end

  // mux select moves only from a settled mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      want_w <= 1'b1;
      want_n <= 1'b0;
    end else if (switch_busy && select != target && (select ? settled_n : settled_w)) begin
      select <= target;
      want_w <= !target;
      want_n <= target;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_q <= 1'b0;
      loss_value <= 16'd0;
    end else begin
      loss_q <= loss;
      loss_value <= loss_count;
    end
  end

  assign overflow_sum = {1'b0, overflow_count} + {1'b0, loss_value};
  assign overflow_record_sum = {1'b0, overflow_record_count} + {1'b0, loss_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky <= 1'b0;
      overflow_count <= 16'd0;
      window_drops <= 16'd0;
      window_count <= 16'd0;
    end else begin
      if (loss_q) begin
        overflow_sticky <= 1'b1;
        overflow_count <= overflow_sum[16] ? 16'hffff : overflow_sum[15:0];
      end else if (overflow_clear) begin
        overflow_sticky <= 1'b0;
      end
      if (start_switch) begin
        window_count <= 16'd0;
      end else if (discard && window_count != 16'hffff) begin
        window_count <= window_count + 16'd1;
      end
      if (discard && window_drops != 16'hffff) begin
        window_drops <= window_drops + 16'd1;
      end
    end
  end

  // records
  logic [1:0]  queue_count;
  logic [18:0] queue_entry [2];
  logic        queue_push;
  logic [18:0] queue_in;
  logic        send;

  assign queue_push = start_switch || close;
  assign queue_in = close ? {1'b1, window_count, 1'b0, target} : {1'b0, 16'd0, mode_now, start_value};
  assign send = !rec_valid || rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
      overflow_record <= 1'b0;
      overflow_record_count <= 16'd0;
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      if (send && queue_count != 2'd0) begin
        rec_valid <= 1'b1;
        if (queue_entry[0][18]) begin
          rec_data <= {TYPE_WINDOW_CLOSE, 28'd0, queue_entry[0][17:2], 15'd0, queue_entry[0][0]};
        end else begin
          rec_data <= {TYPE_WINDOW_OPEN, 58'd0, queue_entry[0][1:0]};
        end
        queue_entry[0] <= queue_entry[1];
        if (queue_push) begin
          queue_entry[queue_count == 2'd2 ? 1 : 0] <= queue_in;
        end else begin
          queue_count <= queue_count - 2'd1;
        end
      end else begin
        if (send && overflow_record) begin
          rec_valid <= 1'b1;
          rec_data <= {TYPE_OVERFLOW, 44'd0, overflow_record_count};
        end else if (send) begin
          rec_valid <= 1'b0;
        end
        if (queue_push && queue_count != 2'd2) begin
          queue_entry[queue_count[0]] <= queue_in;
          queue_count <= queue_count + 2'd1;
        end
      end

      if (loss_q) begin
        overflow_record <= 1'b1;
        if (send && overflow_record && queue_count == 2'd0) begin
          overflow_record_count <= loss_value;
        end else begin
          overflow_record_count <= overflow_record_sum[16] ? 16'hffff : overflow_record_sum[15:0];
        end
      end else if (send && overflow_record && queue_count == 2'd0) begin
        overflow_record <= 1'b0;
        overflow_record_count <= 16'd0;
      end
    end
  end

endmodule
