module step_divider (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [15:0] left,
  input  logic signed [15:0] right,
  input  logic [8:0]         length,
  output logic               busy,
  output logic               done,
  output logic signed [23:0] step
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    DIVIDE,
    FINISH
  } state_t;

  state_t             state;
  logic signed [16:0] difference;
  logic [23:0]        quotient;
  logic [8:0]         remainder;
  logic [8:0]         divisor;
  logic [4:0]         bits_left;
  logic [9:0]         trial;
  logic               negative;

  // restoring division of |b - a| * 256 by L + 1, one quotient bit a cycle
  assign trial = {remainder, quotient[23]} - {1'b0, divisor};
  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      done <= 1'b0;
      bits_left <= 5'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
          bits_left <= 5'd23;
        end
        DIVIDE: begin
          bits_left <= bits_left - 5'd1;
          if (bits_left == 5'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          difference <= {right[15], right} - {left[15], left};
          divisor <= length + 9'd1;
        end
      end
      PREPARE: begin
        negative <= difference[16];
        quotient <= {difference[16] ? -difference[15:0] : difference[15:0], 8'd0};
        remainder <= 9'd0;
      end
      DIVIDE: begin
        if (!trial[9]) begin
          remainder <= trial[8:0];
          quotient <= {quotient[22:0], 1'b1};
        end else begin
          remainder <= {remainder[7:0], quotient[23]};
          quotient <= {quotient[22:0], 1'b0};
        end
      end
      default: begin
        step <= negative ? -$signed(quotient) : $signed(quotient);
      end
    endcase
  end

endmodule
