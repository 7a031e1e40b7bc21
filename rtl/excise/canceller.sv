module canceller #(
  parameter int SIGN_DELAY = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               load,
  input  logic [31:0]        load_frequency,
  input  logic               sample_valid,
  input  logic               window_start,
  input  logic [1:0]         decision_delay,
  input  logic               step_enable,
  input  logic signed [15:0] step_weight,
  input  logic signed [31:0] step_frequency,
  input  logic               correction_apply,
  input  logic signed [17:0] correction_i,
  input  logic signed [17:0] correction_q,
  output logic signed [16:0] estimate,
  output logic [31:0]        frequency,
  output logic signed [15:0] weight_i,
  output logic signed [15:0] weight_q,
  output logic [16:0]        tone_position,
  output logic signed [5:0]  history_cos,
  output logic signed [5:0]  history_sin,
  output logic               history_valid,
  output logic               busy
);

  logic [31:0]        phase;
  logic [9:0]         sample_phase;
  logic               own_1;
  logic               window_1;
  logic signed [15:0] cos_2;
  logic signed [15:0] sin_2;
  logic               own_2;
  logic               window_2;
  logic               own_3;
  logic               own_4;
  logic [7:0]         cos_index;
  logic [7:0]         sin_index;
  logic [14:0]        cos_magnitude;
  logic [14:0]        sin_magnitude;
  logic               cos_negative;
  logic               sin_negative;
  logic signed [32:0] product;

  logic [SIGN_DELAY-1:0] cos_sign_line;
  logic [SIGN_DELAY-1:0] sin_sign_line;
  logic [SIGN_DELAY-1:0] own_line;
  logic               cos_sign_step;
  logic               sin_sign_step;
  logic               own_step;
  logic signed [16:0] weight_difference;
  logic signed [16:0] weight_sum;
  logic signed [16:0] phase_error;
  logic               direction_negative;
  logic               direction_zero;

  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic               carry_i;
  logic               carry_q;
  logic [31:0]        frequency_step;
  logic               carry_frequency;
  logic [32:0]        frequency_sum;
  logic signed [17:0] applied_i;
  logic signed [17:0] applied_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  logic signed [5:0]  record_cos [4];
  logic signed [5:0]  record_sin [4];
  logic [3:0]         record_valid;

  logic [33:0]        frequency_triple;

  // nco
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      sample_phase <= '0;
      own_1 <= 1'b0;
      window_1 <= 1'b0;
    end else begin
      if (load) begin
        phase <= '0;
      end else if (sample_valid) begin
        phase <= phase + frequency;
      end
      if (sample_valid) begin
        sample_phase <= phase[31:22];
      end
      own_1 <= sample_valid & active & ~load;
      window_1 <= sample_valid & window_start & active & ~load;
    end
  end

  // quarter-wave lookup
  assign sin_index = sample_phase[8] ? ~sample_phase[7:0] : sample_phase[7:0];
  assign cos_index = sample_phase[8] ? sample_phase[7:0] : ~sample_phase[7:0];
  assign sin_negative = sample_phase[9];
  assign cos_negative = sample_phase[9] ^ sample_phase[8];

  sine_table u_sin_table (
    .index     (sin_index),
    .magnitude (sin_magnitude)
  );

  sine_table u_cos_table (
    .index     (cos_index),
    .magnitude (cos_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_2 <= '0;
      sin_2 <= '0;
      own_2 <= 1'b0;
      window_2 <= 1'b0;
    end else begin
      cos_2 <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
      sin_2 <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
      own_2 <= own_1 & ~load;
      window_2 <= window_1;
    end
  end

  // estimate
  multiply_add #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b0)
  ) u_estimate (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (weight_i),
    .b      (cos_2),
    .c      (weight_q),
    .d      (sin_2),
    .result (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_3 <= 1'b0;
      own_4 <= 1'b0;
    end else begin
      own_3 <= own_2;
      own_4 <= own_3;
    end
  end

  assign estimate = own_4 ? product[31:15] : '0;

  // |w_i cos + w_q sin| stays below 2^31, so bit 32 only repeats the sign
  logic unused_product_bits;
  assign unused_product_bits = ^{product[32], product[14:0]};

  // reference signs wait for the residual of their own sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_sign_line <= '0;
      sin_sign_line <= '0;
      own_line <= '0;
      cos_sign_step <= 1'b0;
      sin_sign_step <= 1'b0;
      own_step <= 1'b0;
    end else begin
      cos_sign_line <= {cos_sign_line[SIGN_DELAY-2:0], cos_2[15]};
      sin_sign_line <= {sin_sign_line[SIGN_DELAY-2:0], sin_2[15]};
      own_line <= load ? '0 : {own_line[SIGN_DELAY-2:0], own_2};
      cos_sign_step <= cos_sign_line[SIGN_DELAY-1];
      sin_sign_step <= sin_sign_line[SIGN_DELAY-1];
      own_step <= own_line[SIGN_DELAY-1] & ~load;
    end
  end

  // phase detector: sgn(cos) * w_q - sgn(sin) * w_i is sgn(cos) * (w_q - w_i) when both signs
  // agree and sgn(cos) * (w_q + w_i) otherwise, so the cosine sign only turns the result's sign
  assign weight_difference = 17'(weight_q) - 17'(weight_i);
  assign weight_sum = 17'(weight_q) + 17'(weight_i);
  assign phase_error = (sin_sign_line[SIGN_DELAY-1] ^ cos_sign_line[SIGN_DELAY-1]) ? weight_sum : weight_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_negative <= 1'b0;
      direction_zero <= 1'b1;
    end else begin
      direction_negative <= phase_error[16] ^ cos_sign_line[SIGN_DELAY-1];
      direction_zero <= (phase_error == '0);
    end
  end

  // lms and frequency steps, formed a cycle ahead of the loops; a negative step is
  // held as its ones' complement and a carry into the loop adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= '0;
      step_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
      frequency_step <= '0;
      carry_frequency <= 1'b0;
    end else if (step_enable & own_step & ~load) begin
      step_i <= step_weight ^ {16{cos_sign_step}};
      step_q <= step_weight ^ {16{sin_sign_step}};
      carry_i <= cos_sign_step;
      carry_q <= sin_sign_step;
      frequency_step <= direction_zero ? 32'h0 : (step_frequency ^ {32{direction_negative}});
      carry_frequency <= ~direction_zero & direction_negative;
    end else begin
      step_i <= '0;
      step_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
      frequency_step <= '0;
      carry_frequency <= 1'b0;
    end
  end

  // weight loop: one adder and saturation
  assign applied_i = correction_apply ? correction_i : '0;
  assign applied_q = correction_apply ? correction_q : '0;
  assign sum_i = 20'(weight_i) + 20'(step_i) + 20'(applied_i) + 20'(carry_i);
  assign sum_q = 20'(weight_q) + 20'(step_q) + 20'(applied_q) + 20'(carry_q);
  assign frequency_sum = {frequency, 1'b1} + {frequency_step, carry_frequency};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
      frequency <= '0;
    end else if (load) begin
      weight_i <= '0;
      weight_q <= '0;
      frequency <= load_frequency;
    end else begin
      weight_i <= saturate(sum_i);
      weight_q <= saturate(sum_q);
      frequency <= frequency_sum[32:1];
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end else if (value < -20'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // window-start history, newest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        record_cos[i] <= '0;
        record_sin[i] <= '0;
      end
      record_valid <= '0;
    end else if (load) begin
      record_valid <= '0;
    end else if (window_2 & own_2) begin
      record_cos[0] <= cos_2[15:10];
      record_sin[0] <= sin_2[15:10];
      for (int i = 1; i < 4; i++) begin
        record_cos[i] <= record_cos[i-1];
        record_sin[i] <= record_sin[i-1];
      end
      record_valid <= {record_valid[2:0], 1'b1};
    end
  end

  assign history_cos = record_cos[decision_delay];
  assign history_sin = record_sin[decision_delay];
  assign history_valid = record_valid[decision_delay];

  // carrier tone position 3 * f / 2^22 with five fraction bits
  assign frequency_triple = {2'b00, frequency} + {1'b0, frequency, 1'b0};

  logic unused_low_bits;
  assign unused_low_bits = ^{frequency_triple[16:0], frequency_sum[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_position <= '0;
    end else begin
      tone_position <= frequency_triple[33:17];
    end
  end

  assign busy = own_1 | own_2 | own_3 | own_4 | (|own_line) | own_step;

endmodule
