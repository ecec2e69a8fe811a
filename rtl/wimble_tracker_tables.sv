module wimble_tracker_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,

  input  logic [6:0]  hyp_index,
  output logic [4:0]  hyp_offset,
  output logic [2:0]  hyp_pattern,
  input  logic [2:0]  pat_index,
  input  logic [4:0]  pat_slot,
  output logic [3:0]  pat_format,
  input  logic [3:0]  fmt_index,
  output logic [27:0] fmt_classes
);

  logic [4:0]  offset_table  [128];
  logic [2:0]  pattern_table [128];
  logic [3:0]  slot_table    [8][20];
  logic [27:0] format_table  [16];

  // index decode
  logic hyp_select;
  logic pat_select;
  logic fmt_select;

  assign hyp_select = (tbl_index[7] == 1'b0);
  assign pat_select = (tbl_index[7:5] == 3'b100) && (tbl_index[1:0] != 2'b11);
  assign fmt_select = (tbl_index[7:4] == 4'b1100);

  // one gated clock per table
  logic hyp_clk;
  logic pat_clk;
  logic fmt_clk;

  wimble_clock_gate #(.TEST(1)) u_hyp_gate (
    .clk         (clk),
    .enable      (tbl_write & hyp_select),
    .test_enable (scan_en),
    .gclk        (hyp_clk)
  );

  wimble_clock_gate #(.TEST(1)) u_pat_gate (
    .clk         (clk),
    .enable      (tbl_write & pat_select),
    .test_enable (scan_en),
    .gclk        (pat_clk)
  );

  wimble_clock_gate #(.TEST(1)) u_fmt_gate (
    .clk         (clk),
    .enable      (tbl_write & fmt_select),
    .test_enable (scan_en),
    .gclk        (fmt_clk)
  );

  // table writes
  always_ff @(posedge hyp_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 128; h++) begin
        offset_table[h]  <= '0;
        pattern_table[h] <= '0;
      end
    end else begin
      offset_table[tbl_index[6:0]]  <= tbl_wdata[4:0];
      pattern_table[tbl_index[6:0]] <= tbl_wdata[10:8];
    end
  end

  always_ff @(posedge pat_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int s = 0; s < 20; s++) begin
          slot_table[p][s] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int s = 0; s < 20; s++) begin
          if (tbl_index[4:2] == p[2:0] && tbl_index[1:0] == s[4:3]) begin
            slot_table[p][s] <= tbl_wdata[4 * (s % 8) +: 4];
          end
        end
      end
    end
  end

  always_ff @(posedge fmt_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 16; f++) begin
        format_table[f] <= '0;
      end
    end else begin
      format_table[tbl_index[3:0]] <= tbl_wdata[27:0];
    end
  end

  // lookups for the step
  assign hyp_offset  = offset_table[hyp_index];
  assign hyp_pattern = pattern_table[hyp_index];
  assign fmt_classes = format_table[fmt_index];

  always_comb begin
    pat_format = '0;
    for (int s = 0; s < 20; s++) begin
      if (pat_slot == s[4:0]) begin
        pat_format = slot_table[pat_index][s];
      end
    end
  end

  // host read, registered
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (hyp_select) begin
      read_word[4:0]  = offset_table[tbl_index[6:0]];
      read_word[10:8] = pattern_table[tbl_index[6:0]];
    end else if (pat_select) begin
      for (int s = 0; s < 20; s++) begin
        if (tbl_index[1:0] == s[4:3]) begin
          read_word[4 * (s % 8) +: 4] = slot_table[tbl_index[4:2]][s];
        end
      end
    end else if (fmt_select) begin
      read_word[27:0] = format_table[tbl_index[3:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= read_word;
    end
  end

endmodule
