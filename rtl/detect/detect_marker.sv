module detect_marker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        average_valid,
  input  logic [7:0]  average_bin,
  input  logic [15:0] average,
  input  logic [15:0] threshold,
  input  logic [7:0]  band_start,
  input  logic [7:0]  band_end,
  output logic        candidate_valid,
  output logic [7:0]  candidate_bin,
  output logic [15:0] candidate_power,
  output logic        done
);

  // bins arrive as 0, 1, 255, 2, 254 ... 127, 129, 128, so the low half rises and the high half falls
  logic        low_arrival;
  logic        high_arrival;
  logic [15:0] low_left;
  logic [15:0] low_center;
  logic [15:0] low_threshold;
  logic [15:0] high_right;
  logic [15:0] high_center;
  logic [15:0] high_threshold;
  logic [1:0]  junction;

  assign low_arrival = average_valid && !average_bin[7] || average_valid && average_bin == 8'd128;
  assign high_arrival = average_valid && average_bin[7] && average_bin != 8'd128;

  always_ff @(posedge clk) begin
    if (low_arrival) begin
      low_left <= (average_bin == 8'd0) ? 16'd0 : low_center;
      low_center <= average;
      low_threshold <= threshold;
    end
    if (high_arrival) begin
      high_right <= (average_bin == 8'd255) ? 16'd0 : high_center;
      high_center <= average;
      high_threshold <= threshold;
    end
  end

  // bins 128 and 129 are decided after the last arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      junction <= 2'd0;
    end else if (low_arrival && average_bin == 8'd128) begin
      junction <= 2'd1;
    end else if (junction != 2'd0) begin
      junction <= junction + 2'd1;
    end
  end

  // neighbours outside the spectrum count as zero
  logic        decide;
  logic [7:0]  decide_bin;
  logic [15:0] left;
  logic [15:0] center;
  logic [15:0] right;
  logic [15:0] center_threshold;

  always_comb begin
    decide = 1'b0;
    decide_bin = 8'd0;
    left = low_left;
    center = low_center;
    right = average;
    center_threshold = low_threshold;
    if (low_arrival) begin
      decide = average_bin != 8'd0;
      decide_bin = average_bin - 8'd1;
    end else if (high_arrival) begin
      decide = average_bin != 8'd255;
      decide_bin = average_bin + 8'd1;
      left = average;
      center = high_center;
      right = high_right;
      center_threshold = high_threshold;
    end else if (junction == 2'd1) begin
      decide = 1'b1;
      decide_bin = 8'd128;
      right = high_center;
    end else if (junction == 2'd2) begin
      decide = 1'b1;
      decide_bin = 8'd129;
      left = low_center;
      center = high_center;
      right = high_right;
      center_threshold = high_threshold;
    end
  end

  logic listed;

  assign listed = decide
    && decide_bin >= band_start
    && decide_bin <= band_end
    && center > center_threshold
    && center >= left
    && center > right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      candidate_valid <= listed;
      done <= junction == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    candidate_bin <= decide_bin;
    candidate_power <= center;
  end

endmodule
