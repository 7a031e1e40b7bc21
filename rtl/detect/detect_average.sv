module detect_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_bin,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        power_valid,
  input  logic [7:0]  power_bin,
  input  logic [51:0] power,
  input  logic        first,
  input  logic [2:0]  shift,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [15:0] average_threshold
);

  // stored average and threshold, read to arrive with the power of the same bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= lookup_bin;
  end

  // decode the stored average
  function automatic logic [51:0] decode(input logic [15:0] code);
    if (code[15:10] == 6'd0) begin
      decode = 52'(code[9:0]);
    end else if (code[15:10] > 6'd42) begin
      decode = {52{1'b1}};
    end else begin
      decode = 52'({1'b1, code[9:0]}) << (code[15:10] - 6'd1);
    end
  endfunction

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic [7:0]  bin1;
  logic [7:0]  bin2;
  logic [7:0]  bin3;
  logic [7:0]  bin4;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [15:0] threshold3;
  logic [15:0] threshold4;
  logic [51:0] stored1;
  logic [51:0] power1;

  always_ff @(posedge clk) begin
    stored1 <= decode(read_data[31:16]);
    threshold1 <= read_data[15:0];
    power1 <= power;
    bin1 <= power_bin;
  end

  // move by (P - A) >>> shift
  logic signed [52:0] difference2;
  logic [51:0]        stored2;
  logic [51:0]        power2;
  logic [51:0]        average3;
  logic signed [52:0] step;

  assign step = difference2 >>> shift;

  always_ff @(posedge clk) begin
    difference2 <= $signed({1'b0, power1}) - $signed({1'b0, stored1});
    stored2 <= stored1;
    power2 <= power1;
    threshold2 <= threshold1;
    bin2 <= bin1;
    average3 <= first ? power2 : 52'($signed({1'b0, stored2}) + step);
    threshold3 <= threshold2;
    bin3 <= bin2;
  end

  // encode, truncating to ten mantissa bits
  logic [5:0]  leading;
  logic [51:0] average4;
  logic [5:0]  leading4;

  always_comb begin
    leading = 6'd0;
    for (int i = 0; i < 52; i++) begin
      if (average3[i]) begin
        leading = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    average4 <= average3;
    leading4 <= leading;
    threshold4 <= threshold3;
    bin4 <= bin3;
  end

  logic [15:0] code;
  logic [9:0]  mantissa;

  assign mantissa = 10'(average4 >> (leading4 - 6'd10));
  assign code = (leading4 < 6'd10) ? {6'd0, average4[9:0]} : {leading4 - 6'd9, mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      valid1 <= power_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      write_enable <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bin4;
    write_data <= {code, 16'd0};
    average_threshold <= threshold4;
  end

endmodule
