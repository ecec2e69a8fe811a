module wimble_ingress_writer (
  input  logic         clk,
  input  logic         rst_in_n,
  input  logic         test_mode,
  input  logic         ing_valid,
  input  logic         ing_sym_start,
  input  logic [191:0] ing_data,
  input  logic [1:0]   read_phase,
  input  logic [4:0]   read_gray,
  input  logic [1:0]   close_token,
  output logic [1:0]   write_phase,
  output logic [4:0]   write_gray,
  output logic [15:0]  entry_write,
  output logic [210:0] entry_data
);

  logic         sync_rst_n;
  logic         reset_q;
  logic         writer_rst_n;
  logic [1:0]   phase;
  logic [1:0]   read_phase_seen;
  logic [4:0]   read_gray_seen;
  logic [1:0]   close_token_seen;
  logic [1:0]   token_q;
  logic         valid_q;
  logic         sym_start_q;
  logic [191:0] data_q;
  logic [4:0]   write_binary;
  logic [4:0]   binary_next;
  logic [4:0]   gray_next;
  logic         full_q;
  logic [15:0]  lost_count;
  logic         run;
  logic         clear;
  logic         write;
  logic [1:0]   token_tag;

  wimble_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(sync_rst_n)
  );

  // one more flop, so that an asynchronous assertion of the reset never
  // reaches the pointer or the entry enables within the cycle
  always_ff @(posedge clk) begin
    reset_q <= sync_rst_n;
  end

  // reset_q sits in a scan chain, so scan takes the writer's reset from the pin instead
  assign writer_rst_n = test_mode ? sync_rst_n : reset_q;

  wimble_sync #(.WIDTH(2)) u_phase_sync (
    .clk(clk),
    .rst_n(writer_rst_n),
    .d(read_phase),
    .q(read_phase_seen)
  );

  wimble_sync #(.WIDTH(5)) u_pointer_sync (
    .clk(clk),
    .rst_n(writer_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  wimble_sync #(.WIDTH(2)) u_token_sync (
    .clk(clk),
    .rst_n(writer_rst_n),
    .d(close_token),
    .q(close_token_seen)
  );

  wimble_ingress_phase u_phase (
    .clk(clk),
    .rst_n(writer_rst_n),
    .other_phase(read_phase_seen),
    .other_empty(read_gray_seen == 5'd0),
    .phase(phase),
    .clear(clear),
    .run(run),
    .start()
  );

  // the phase the reader follows drops to stop with the reset itself, because the same
  // reset stops this clock before reset_q can fall
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      write_phase <= 2'b01;
    end else begin
      write_phase <= phase;
    end
  end

  // capture
  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      valid_q <= 1'b0;
      sym_start_q <= 1'b0;
      data_q <= '0;
      token_q <= 2'b00;
    end else begin
      valid_q <= ing_valid;
      sym_start_q <= ing_sym_start;
      data_q <= ing_data;
      token_q <= close_token_seen;
    end
  end

  // write pointer
  assign write = run && valid_q && !full_q;
  assign binary_next = clear ? 5'd0 : write_binary + {4'd0, write};
  assign gray_next = binary_next ^ (binary_next >> 1);

  // pointers are cleared only through the handshake, never by reset
  always_ff @(posedge clk) begin
    write_binary <= binary_next;
    write_gray <= gray_next;
  end

  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      full_q <= 1'b0;
    end else begin
      full_q <= gray_next == {~read_gray_seen[4:3], read_gray_seen[2:0]};
    end
  end

  // beats lost to a full fifo, carried by the next written beat
  always_ff @(posedge clk or negedge writer_rst_n) begin
    if (!writer_rst_n) begin
      lost_count <= 16'd0;
    end else if (!run || write) begin
      lost_count <= 16'd0;
    end else if (valid_q && lost_count != 16'hffff) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // close tag only on a symbol start while a close is armed
  assign token_tag = (sym_start_q && (token_q[0] ^ token_q[1])) ? token_q : 2'b00;

  for (genvar i = 0; i < 16; i++) begin : g_enable
    assign entry_write[i] = write && (write_binary[3:0] == i);
  end

  assign entry_data = {token_tag, lost_count, sym_start_q, data_q};

endmodule
