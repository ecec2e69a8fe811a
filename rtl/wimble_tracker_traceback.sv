module wimble_tracker_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  start_step,
  input  logic [4:0]  start_depth,
  input  logic [6:0]  start_hypothesis,

  output logic        done,
  output logic [6:0]  decided_hypothesis,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data
);

  // Every step back takes three cycles. The best-predecessor word of a step is
  // read first, and the survivor word, whose address needs the hypothesis of
  // the step after it, follows one cycle later.
  typedef enum logic [1:0] {
    IDLE,
    SURVIVOR,
    WAIT,
    PREDECESSOR
  } state_t;

  state_t     state;
  logic       first;
  logic [4:0] step;
  logic [4:0] remaining;
  logic [6:0] hypothesis;
  logic [6:0] predecessor;
  logic [6:0] next_hypothesis;

  assign next_hypothesis = (first || !read_data[hypothesis[4:0]]) ? hypothesis : predecessor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      first              <= 1'b0;
      step               <= '0;
      remaining          <= '0;
      hypothesis         <= '0;
      predecessor        <= '0;
      done               <= 1'b0;
      decided_hypothesis <= '0;
      read_enable        <= 1'b0;
      read_address       <= '0;
    end else begin
      done        <= 1'b0;
      read_enable <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            hypothesis <= start_hypothesis;
            step       <= start_step;
            remaining  <= start_depth;
            first      <= 1'b1;
            if (start_depth == '0) begin
              done               <= 1'b1;
              decided_hypothesis <= start_hypothesis;
            end else begin
              read_enable  <= 1'b1;
              read_address <= {start_step, 3'd4};
              state        <= SURVIVOR;
            end
          end
        end

        SURVIVOR: begin
          hypothesis <= next_hypothesis;
          first      <= 1'b0;
          if (!first && remaining == '0) begin
            done               <= 1'b1;
            decided_hypothesis <= next_hypothesis;
            state              <= IDLE;
          end else begin
            read_enable  <= 1'b1;
            read_address <= {step, 1'b0, next_hypothesis[6:5]};
            state        <= WAIT;
          end
        end

        WAIT: begin
          state <= PREDECESSOR;
        end

        PREDECESSOR: begin
          predecessor <= read_data[6:0];
          step        <= step - 5'd1;
          remaining   <= remaining - 5'd1;
          if (remaining != 5'd1) begin
            read_enable  <= 1'b1;
            read_address <= {step - 5'd1, 3'd4};
          end
          state <= SURVIVOR;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
