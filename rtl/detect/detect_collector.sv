module detect_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [11:0] frame_stride,
  input  logic        sample_valid,
  input  logic [11:0] sample_data,
  input  logic        sample_flag,
  output logic        window_next_enable,
  output logic [7:0]  window_next_address,
  output logic        window_enable,
  output logic [7:0]  window_address,
  input  logic [31:0] window_data,
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        frame_written,
  output logic        start,
  output logic        start_half,
  output logic        start_first,
  output logic        start_scale
);

  // frame position
  logic [11:0] position;
  logic        frame_active;
  logic        first_pending;
  logic        frame_first;
  logic        collect_half;
  logic        at_start;
  logic        in_frame;

  assign at_start = position == 12'd0;
  assign in_frame = sample_valid && (at_start ? enable : frame_active);
  assign window_next_enable = in_frame;
  assign window_next_address = position[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 12'd0;
      frame_active <= 1'b0;
      first_pending <= 1'b1;
      frame_first <= 1'b0;
    end else begin
      if (sample_valid) begin
        position <= (position >= frame_stride - 12'd1) ? 12'd0 : position + 12'd1;
        if (at_start && enable) begin
          frame_active <= 1'b1;
          frame_first <= first_pending;
        end else if (position == 12'd511) begin
          frame_active <= 1'b0;
        end
      end
      if (!enable) begin
        first_pending <= 1'b1;
      end else if (sample_valid && at_start) begin
        first_pending <= 1'b0;
      end
    end
  end

  // window read
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic       valid5;
  logic [8:0] index1;
  logic [8:0] index2;
  logic [8:0] index3;
  logic [8:0] index4;
  logic [8:0] index5;
  logic signed [11:0] sample1;
  logic signed [11:0] sample2;
  logic signed [11:0] sample3;
  logic       flag1;
  logic       flag2;
  logic       flag3;
  logic       flag4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      window_enable <= in_frame;
      valid1 <= in_frame;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    window_address <= position[8:1];
    index1 <= position[8:0];
    sample1 <= sample_data;
    flag1 <= sample_flag;
    index2 <= index1;
    sample2 <= sample1;
    flag2 <= flag1;
    index3 <= index2;
    sample3 <= sample2;
    flag3 <= flag2;
  end

  // window multiply, first stage
  logic [15:0] coefficient;
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;

  assign coefficient = index3[0] ? window_data[31:16] : window_data[15:0];

  always_ff @(posedge clk) begin
    product_low <= sample3 * $signed({1'b0, coefficient[7:0]});
    product_high <= sample3 * $signed({1'b0, coefficient[15:8]});
    index4 <= index3;
    flag4 <= flag3;
  end

  // second stage, xw = product >>> 12
  logic signed [27:0] product;
  logic signed [15:0] halved;
  logic               round_up;

  assign product = (28'(product_high) <<< 8) + 28'(product_low);

  always_ff @(posedge clk) begin
    halved <= flag4 ? 16'sd0 : 16'(product >>> 13);
    round_up <= !flag4 && product[12] && product[13];
    index5 <= index4;
  end

  // words hold xw / 2 rounded half to even, so every word stays inside the butterfly range and the sum has no bias
  logic [15:0] windowed;
  logic [15:0] even_value;
  logic        last_written;

  assign windowed = halved + {15'd0, round_up};

  always_ff @(posedge clk) begin
    if (valid5 && !index5[0]) begin
      even_value <= windowed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      last_written <= 1'b0;
    end else begin
      write_enable[0] <= valid5 && index5[0] && !(^index5[8:1]);
      write_enable[1] <= valid5 && index5[0] && (^index5[8:1]);
      last_written <= valid5 && index5 == 9'd511;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {collect_half, index5[8:2]};
    write_data <= {windowed, even_value};
  end

  assign frame_written = last_written;

  // stage 0 scale from the largest word of the frame
  logic bound_over;
  logic last_written1;
  logic last_written_delayed;
  logic written1;
  logic written2;
  logic scale_sticky;

  detect_bound u_bound (
    .clk   (clk),
    .word  (write_data),
    .over  (bound_over)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written1 <= 1'b0;
      written2 <= 1'b0;
      start <= 1'b0;
      scale_sticky <= 1'b0;
      collect_half <= 1'b0;
    end else begin
      written1 <= |write_enable;
      written2 <= written1;
      start <= last_written_delayed;
      if (start) begin
        scale_sticky <= 1'b0;
        collect_half <= !collect_half;
      end else if (written2 && bound_over) begin
        scale_sticky <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written1 <= 1'b0;
      last_written_delayed <= 1'b0;
    end else begin
      last_written1 <= last_written;
      last_written_delayed <= last_written1;
    end
  end

  assign start_half = collect_half;
  assign start_first = frame_first;
  assign start_scale = scale_sticky;

endmodule
