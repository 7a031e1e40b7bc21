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

  typedef enum logic [2:0] {
    IDLE,
    SUBTRACT,
    PREPARE,
    DIVIDE,
    FINISH
  } state_t;

  state_t             state;
  logic signed [15:0] left_held;
  logic signed [15:0] right_held;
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
            state <= SUBTRACT;
          end
        end
        SUBTRACT: begin
          state <= PREPARE;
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
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          left_held <= left;
          right_held <= right;
          divisor <= length + 9'd1;
        end
      end
      SUBTRACT: begin
        difference <= {right_held[15], right_held} - {left_held[15], left_held};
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
      FINISH: begin
        step <= negative ? -$signed(quotient) : $signed(quotient);
      end
      default: begin
      end
    endcase
  end

endmodule
