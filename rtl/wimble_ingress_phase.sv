module wimble_ingress_phase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] other_phase,
  input  logic       other_empty,
  output logic [1:0] phase,
  output logic       clear,
  output logic       run,
  output logic       start
);

  // gray order run, stop, clear, ready
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  logic other_stopped;
  logic other_cleared;

  assign other_stopped = other_phase[0];
  assign other_cleared = other_phase[1];

  assign run = (phase == RUN);
  // a clear needs only the other side stopped, so it may also happen in reset
  assign clear = (phase == STOP) && other_stopped;
  assign start = (phase == READY) && !other_stopped && other_empty;

  // a reset from ready changes both bits; the other side tolerates either intermediate code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STOP;
    end else begin
      case (phase)
        RUN: begin
          if (other_stopped) begin
            phase <= STOP;
          end
        end
        STOP: begin
          if (other_stopped) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          if (other_cleared) begin
            phase <= READY;
          end
        end
        READY: begin
          if (other_phase == STOP) begin
            phase <= CLEAR;
          end else if (!other_stopped && other_empty) begin
            phase <= RUN;
          end
        end
        default: begin
          phase <= STOP;
        end
      endcase
    end
  end

endmodule
