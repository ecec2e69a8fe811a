module wimble_ingress_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   write_phase,
  input  logic [4:0]   write_gray,
  output logic [1:0]   read_phase,
  output logic [4:0]   read_gray,
  output logic [3:0]   read_index,
  input  logic [210:0] entry_data,
  input  logic         window_open,
  input  logic [1:0]   window_token,
  output logic         writer_up,
  output logic         discard,
  output logic         close,
  output logic         loss,
  output logic [15:0]  loss_count,
  output logic         beat_valid,
  input  logic         beat_ready,
  input  logic         beat_ready_next,
  output logic         beat_sym_start,
  output logic [191:0] beat_data,
  output logic         beat_gap
);

  logic [1:0] write_phase_seen;
  logic [4:0] write_gray_seen;
  logic [4:0] read_binary;
  logic [4:0] binary_next;
  logic       run;
  logic       clear;
  logic       start;
  logic       empty;
  logic [1:0] entry_token;
  logic       entry_closes;
  logic       pop;
  logic       load;
  logic       gap_pending;
  logic       close_hold;
  logic       output_clk;

  wimble_sync #(.WIDTH(2)) u_phase_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_phase),
    .q(write_phase_seen)
  );

  wimble_sync #(.WIDTH(5)) u_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  wimble_ingress_phase u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .other_phase(write_phase_seen),
    .other_empty(write_gray_seen == 5'd0),
    .phase(read_phase),
    .clear(clear),
    .run(run),
    .start(start)
  );

  assign writer_up = run && (write_phase_seen == 2'b00);

  // head entry
  assign empty = (write_gray_seen == read_gray);
  assign entry_token = entry_data[210:209];
  assign loss_count = entry_data[208:193];
  assign entry_closes = window_open && (entry_token == window_token) && (window_token[0] ^ window_token[1]);

  // entries read inside a switch window are dropped without waiting for beat_ready; any other entry is
  // read only when the array will take it at the next edge, so a beat never waits in the output register
  assign pop = run && !empty && !close_hold && ((window_open && !entry_closes) || ((!beat_valid || beat_ready) && beat_ready_next));
  assign load = pop && (!window_open || entry_closes);
  assign discard = pop && window_open && !entry_closes;
  assign close = pop && entry_closes;
  assign loss = pop && (loss_count != 16'd0);

  // read pointer
  assign binary_next = clear ? 5'd0 : read_binary + {4'd0, pop};

  always_ff @(posedge clk) begin
    read_binary <= binary_next;
    read_gray <= binary_next ^ (binary_next >> 1);
  end

  assign read_index = read_binary[3:0];

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_gap <= 1'b0;
      gap_pending <= 1'b1;
      close_hold <= 1'b0;
    end else begin
      // the closing beat waits one cycle in the register, so that the group sizes
      // reloaded for the new mode are in force when the array takes it
      close_hold <= close;
      if ((load && !close) || close_hold) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
      beat_gap <= (load && !close && (gap_pending || loss_count != 16'd0)) || close_hold;
      if (start) begin
        gap_pending <= 1'b1;
      end else if (load) begin
        gap_pending <= 1'b0;
      end
    end
  end

  wimble_clock_gate u_gate_output (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sym_start <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_sym_start <= entry_data[192];
      beat_data <= entry_data[191:0];
    end
  end

endmodule
