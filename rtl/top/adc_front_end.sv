module adc_front_end (
  input  logic        adc_clk,
  input  logic        adc_reset_n,
  input  logic [11:0] adc_data,
  input  logic        armed,
  input  logic [11:0] threshold,
  input  logic [7:0]  guard,
  output logic        sample_valid,
  output logic [11:0] sample_data,
  output logic        sample_flag
);

  logic [11:0]        capture_data;
  logic               stage_valid;
  logic signed [11:0] stage_data;
  logic signed [13:0] bound_low;
  logic signed [13:0] bound_high;
  logic signed [17:0] mean;
  logic [7:0]         guard_count;
  logic signed [13:0] mean_integer;
  logic               outlier;
  logic signed [17:0] mean_next;

  // capture
  always_ff @(posedge adc_clk) begin
    capture_data <= adc_data;
  end

  // threshold window around the sample
  // |x - mean| > threshold is tested as two compares against x -/+ threshold, so the mean loop holds no subtraction
  always_ff @(posedge adc_clk or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= armed;
    end
  end

  always_ff @(posedge adc_clk) begin
    stage_data <= $signed(capture_data);
    bound_low <= $signed({{2{capture_data[11]}}, capture_data}) - $signed({2'b00, threshold});
    bound_high <= $signed({{2{capture_data[11]}}, capture_data}) + $signed({2'b00, threshold});
  end

  // running mean and guard
  assign mean_integer = {{2{mean[17]}}, mean[17:6]};
  assign outlier = (mean_integer < bound_low) | (mean_integer > bound_high);
  // m + ((x * 64 - m) >>> 6) is summed as m + x + (~m >>> 6) + (m[5:0] == 0), so the loop holds one carry chain
  assign mean_next = mean + {{6{stage_data[11]}}, stage_data} + {{6{~mean[17]}}, ~mean[17:6]}
                     + {17'd0, (mean[5:0] == 6'd0)};

  always_ff @(posedge adc_clk or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      mean <= 18'sd0;
      guard_count <= 8'd0;
      sample_valid <= 1'b0;
      sample_flag <= 1'b0;
    end else if (!armed) begin
      mean <= 18'sd0;
      guard_count <= 8'd0;
      sample_valid <= 1'b0;
      sample_flag <= 1'b0;
    end else begin
      sample_valid <= stage_valid;
      if (stage_valid) begin
        if (outlier) begin
          guard_count <= guard;
          sample_flag <= 1'b1;
        end else begin
          mean <= mean_next;
          sample_flag <= (guard_count != 8'd0);
          if (guard_count != 8'd0) begin
            guard_count <= guard_count - 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    sample_data <= stage_data;
  end

endmodule
