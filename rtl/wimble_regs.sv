module wimble_regs
  import wimble_pkg::*;
(
  input  logic        clk,
  input  logic        ahb_hresetn,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [4:0]  cfg_groups,
  output logic [6:0]  cfg_last_beats,
  output logic [7:0]  cfg_thr_d,
  output logic [7:0]  cfg_thr_u,
  output logic [8:0]  cfg_ssb_first_rb,
  output logic [2:0]  cfg_ssb_period,
  output logic [4:0]  cfg_ssb_offset,
  output logic [7:0]  cfg_ssb_mask,
  output logic [63:0] cfg_ssb_pos,
  output logic [2:0]  cfg_serving,
  output logic [15:0] cfg_penalty,
  output logic [4:0]  cfg_depth,

  input  logic        mode_now,
  input  logic        switch_busy,
  input  logic        switch_pending,
  input  logic        window_open,
  input  logic        aligned,
  input  logic        overflow_sticky,
  input  logic        tracker_busy,
  input  logic        ingress_up,
  input  logic        drop_sticky,
  input  logic [7:0]  sig_valid,
  input  logic [9:0]  pos_frame,
  input  logic [4:0]  pos_slot,
  input  logic [3:0]  pos_symbol,
  input  logic [15:0] overflow_count,
  input  logic [15:0] window_drops,
  input  logic [15:0] short_symbols,
  input  logic [15:0] extra_beats,
  input  logic [15:0] ssb_discards,
  input  logic [15:0] report_drops,

  output logic        mode_write,
  output logic        mode_value,
  output logic        confirm_write,
  output logic        overflow_clear,
  output logic        drop_clear,
  input  logic        mode_switched,

  output logic        rd_req,
  output logic [11:0] rd_addr,
  input  logic        rd_done,
  input  logic [31:0] rd_data,

  output logic        tbl_write,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata
);

  // address classes
  localparam logic [2:0] CLASS_ERROR    = 3'd0;
  localparam logic [2:0] CLASS_REGISTER = 3'd1;
  localparam logic [2:0] CLASS_TABLE    = 3'd2;
  localparam logic [2:0] CLASS_MAP      = 3'd3;
  localparam logic [2:0] CLASS_RESERVED = 3'd4;

  function automatic logic register_mapped(input logic [15:0] address);
    case (address)
      ADDR_ID, ADDR_MODE, ADDR_CONFIRM, ADDR_STATUS, ADDR_GROUPS, ADDR_THRESH,
      ADDR_SSB_CFG, ADDR_SSB_MASK, ADDR_SSB_POS0, ADDR_SSB_POS1, ADDR_SERVING,
      ADDR_TRACK, ADDR_SIG_VALID, ADDR_POSITION, ADDR_OVERFLOW_COUNT,
      ADDR_WINDOW_DROPS, ADDR_SHORT_SYMBOLS, ADDR_EXTRA_BEATS, ADDR_SSB_DISCARDS,
      ADDR_REPORT_DROPS: return 1'b1;
      default:           return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] address_class(input logic [15:0] address, input logic write, input logic [2:0] size);
    logic [2:0] result;
    if (address[15:14] == 2'b01) begin
      result = write ? CLASS_ERROR : CLASS_MAP;
    end else if (address[15:9] == ADDR_HYP[15:9] || address[15:6] == ADDR_FMT[15:6]) begin
      result = CLASS_TABLE;
    end else if (address[15:7] == ADDR_PAT[15:7]) begin
      result = (address[3:2] == 2'd3) ? CLASS_RESERVED : CLASS_TABLE;
    end else if (register_mapped({address[15:2], 2'b00})) begin
      result = CLASS_REGISTER;
    end else begin
      result = CLASS_ERROR;
    end
    if (size != 3'd2 || address[1:0] != 2'd0) begin
      result = CLASS_ERROR;
    end
    return result;
  endfunction

  function automatic logic [7:0] table_index(input logic [15:2] word);
    logic [7:0] result;
    if (word[9] == 1'b0) begin
      result = TABLE_HYP | {1'b0, word[8:2]};
    end else if (word[8] == 1'b0) begin
      result = TABLE_PAT | {3'b000, word[6:2]};
    end else begin
      result = TABLE_FMT | {4'b0000, word[5:2]};
    end
    return result;
  endfunction

  function automatic logic [7:0] clamp8(input logic [7:0] value, input logic [7:0] low, input logic [7:0] high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic logic [8:0] clamp_first_rb(input logic [8:0] value);
    return (value > 9'(MAX_FIRST_RB)) ? 9'(MAX_FIRST_RB) : value;
  endfunction

  function automatic logic [31:0] clamp_positions(input logic [31:0] word);
    logic [31:0] result;
    result = word;
    for (int index = 0; index < 4; index++) begin
      result[8*index +: 8] = clamp8(result[8*index +: 8], 8'd0, 8'(MAX_SSB_POS));
    end
    return result;
  endfunction

  // slave state, on the bus reset
  logic         accept;
  logic [2:0]   accept_class;
  logic         phase_active;
  logic         phase_write;
  logic [2:0]   phase_class;
  logic [15:2]  phase_addr;
  logic [1:0]   table_step;
  logic         phase_waiting;
  logic         complete;
  logic         commit;
  logic [31:0]  register_value;

  assign accept        = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign accept_class  = address_class(ahb_haddr, ahb_hwrite, ahb_hsize);
  assign phase_waiting = phase_active & ~ahb_hreadyout;
  assign complete      = phase_active & ahb_hreadyout;
  assign commit        = complete & phase_write & (phase_class == CLASS_REGISTER || phase_class == CLASS_TABLE);

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      phase_active  <= 1'b0;
      phase_write   <= 1'b0;
      phase_class   <= CLASS_ERROR;
      phase_addr    <= '0;
      table_step    <= 2'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      rd_req        <= 1'b0;
    end else begin
      // a waiting data phase takes precedence, because the bus holds hready low until it ends
      if (phase_waiting) begin
        if (phase_class == CLASS_ERROR) begin
          ahb_hreadyout <= 1'b1;
        end else if (core_rst_n) begin
          if (phase_write) begin
            ahb_hreadyout <= 1'b1;
          end else begin
            case (phase_class)
              CLASS_TABLE: begin
                table_step <= table_step + 2'd1;
                if (table_step == 2'd2) begin
                  ahb_hrdata    <= tbl_rdata;
                  ahb_hreadyout <= 1'b1;
                end
              end
              CLASS_MAP: begin
                if (rd_done) begin
                  ahb_hrdata    <= rd_data;
                  ahb_hreadyout <= 1'b1;
                  rd_req        <= 1'b0;
                end else begin
                  rd_req <= 1'b1;
                end
              end
              CLASS_REGISTER: begin
                ahb_hrdata    <= register_value;
                ahb_hreadyout <= 1'b1;
              end
              CLASS_RESERVED: begin
                table_step <= table_step + 2'd1;
                if (table_step == 2'd2) begin
                  ahb_hrdata    <= 32'd0;
                  ahb_hreadyout <= 1'b1;
                end
              end
              default: begin
                ahb_hrdata    <= 32'd0;
                ahb_hreadyout <= 1'b1;
              end
            endcase
          end
        end
      end else if (accept) begin
        phase_active <= 1'b1;
        phase_write  <= ahb_hwrite;
        phase_class  <= accept_class;
        phase_addr   <= ahb_haddr[15:2];
        table_step   <= 2'd0;
        if (accept_class == CLASS_ERROR) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
        end else begin
          // a write completes at once unless the core is still in reset
          ahb_hreadyout <= ahb_hwrite & core_rst_n;
          ahb_hresp     <= 1'b0;
        end
        if (accept_class == CLASS_MAP && core_rst_n) begin
          rd_req <= 1'b1;
        end
      end else if (complete) begin
        phase_active <= 1'b0;
        ahb_hresp    <= 1'b0;
      end
    end
  end

  assign rd_addr = phase_addr[13:2];

  // configuration, on the core reset
  logic        mode_request;
  logic [31:0] written;
  logic [15:0] written_addr;

  assign written      = ahb_hwdata;
  assign written_addr = {phase_addr, 2'b00};
  assign mode_value   = mode_request;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode_request     <= 1'b0;
      cfg_groups       <= GROUPS_W;
      cfg_last_beats   <= LAST_BEATS_W;
      cfg_thr_d        <= THR_D_RESET;
      cfg_thr_u        <= THR_U_RESET;
      cfg_ssb_first_rb <= SSB_FIRST_RESET;
      cfg_ssb_period   <= SSB_PERIOD_RESET;
      cfg_ssb_offset   <= SSB_OFFSET_RESET;
      cfg_ssb_mask     <= SSB_MASK_RESET;
      cfg_ssb_pos      <= SSB_POS_RESET;
      cfg_serving      <= SERVING_RESET;
      cfg_penalty      <= PENALTY_RESET;
      cfg_depth        <= DEPTH_RESET;
      mode_write       <= 1'b0;
      confirm_write    <= 1'b0;
      overflow_clear   <= 1'b0;
      drop_clear       <= 1'b0;
    end else begin
      mode_write     <= 1'b0;
      confirm_write  <= 1'b0;
      overflow_clear <= 1'b0;
      drop_clear     <= 1'b0;

      // reload first, so that a write in the same cycle wins
      if (mode_switched) begin
        cfg_groups     <= mode_now ? GROUPS_N : GROUPS_W;
        cfg_last_beats <= mode_now ? LAST_BEATS_N : LAST_BEATS_W;
      end

      if (commit && phase_class == CLASS_REGISTER) begin
        case (written_addr)
          ADDR_MODE: begin
            mode_request <= written[0];
            mode_write   <= 1'b1;
          end
          ADDR_CONFIRM: begin
            confirm_write <= written[0];
          end
          ADDR_STATUS: begin
            overflow_clear <= written[5];
            drop_clear     <= written[8];
          end
          ADDR_GROUPS: begin
            cfg_groups     <= 5'(clamp8(8'(written[4:0]), 8'd1, 8'(MAX_GROUPS)));
            cfg_last_beats <= 7'(clamp8(8'(written[14:8]), 8'd1, 8'(GROUP_BEATS)));
          end
          ADDR_THRESH: begin
            cfg_thr_d <= written[7:0];
            cfg_thr_u <= written[15:8];
          end
          ADDR_SSB_CFG: begin
            cfg_ssb_first_rb <= clamp_first_rb(written[8:0]);
            cfg_ssb_period   <= 3'(clamp8(8'(written[18:16]), 8'd0, 8'(MAX_PERIOD)));
            cfg_ssb_offset   <= written[28:24];
          end
          ADDR_SSB_MASK: begin
            cfg_ssb_mask <= written[7:0];
          end
          ADDR_SSB_POS0: begin
            cfg_ssb_pos[31:0] <= clamp_positions(written);
          end
          ADDR_SSB_POS1: begin
            cfg_ssb_pos[63:32] <= clamp_positions(written);
          end
          ADDR_SERVING: begin
            cfg_serving <= written[2:0];
          end
          ADDR_TRACK: begin
            cfg_penalty <= written[15:0];
            cfg_depth   <= written[20:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // table port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_write <= 1'b0;
      tbl_index <= 8'd0;
      tbl_wdata <= 32'd0;
    end else begin
      tbl_write <= commit & (phase_class == CLASS_TABLE);
      if (phase_active && phase_class == CLASS_TABLE) begin
        tbl_index <= table_index(phase_addr);
      end
      if (commit && phase_class == CLASS_TABLE) begin
        tbl_wdata <= written;
      end
    end
  end

  // register read mux
  always_comb begin
    case ({phase_addr, 2'b00})
      ADDR_ID:             register_value = ID_VALUE;
      ADDR_MODE:           register_value = {31'd0, mode_request};
      ADDR_STATUS:         register_value = {23'd0, drop_sticky, ingress_up, tracker_busy, overflow_sticky,
                                             aligned, window_open, switch_pending, switch_busy, mode_now};
      ADDR_GROUPS:         register_value = {17'd0, cfg_last_beats, 3'd0, cfg_groups};
      ADDR_THRESH:         register_value = {16'd0, cfg_thr_u, cfg_thr_d};
      ADDR_SSB_CFG:        register_value = {3'd0, cfg_ssb_offset, 5'd0, cfg_ssb_period, 7'd0, cfg_ssb_first_rb};
      ADDR_SSB_MASK:       register_value = {24'd0, cfg_ssb_mask};
      ADDR_SSB_POS0:       register_value = cfg_ssb_pos[31:0];
      ADDR_SSB_POS1:       register_value = cfg_ssb_pos[63:32];
      ADDR_SERVING:        register_value = {29'd0, cfg_serving};
      ADDR_TRACK:          register_value = {11'd0, cfg_depth, cfg_penalty};
      ADDR_SIG_VALID:      register_value = {24'd0, sig_valid};
      ADDR_POSITION:       register_value = {aligned, 12'd0, pos_frame, pos_slot, pos_symbol};
      ADDR_OVERFLOW_COUNT: register_value = {16'd0, overflow_count};
      ADDR_WINDOW_DROPS:   register_value = {16'd0, window_drops};
      ADDR_SHORT_SYMBOLS:  register_value = {16'd0, short_symbols};
      ADDR_EXTRA_BEATS:    register_value = {16'd0, extra_beats};
      ADDR_SSB_DISCARDS:   register_value = {16'd0, ssb_discards};
      ADDR_REPORT_DROPS:   register_value = {16'd0, report_drops};
      default:             register_value = 32'd0;
    endcase
  end

endmodule
