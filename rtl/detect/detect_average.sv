module detect_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_valid,
  input  logic [7:0]  power_bin,
  input  logic [33:0] power,
  input  logic [3:0]  exponent,
  input  logic [31:0] read_data,
  input  logic        first,
  input  logic [2:0]  shift,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [15:0] average_threshold
);

  // decode the stored average, and restore the block exponent (twice for a square)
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
  logic [7:0]  bin1;
  logic [7:0]  bin2;
  logic [7:0]  bin3;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [15:0] threshold3;
  logic [51:0] stored1;
  logic [51:0] power1;
  logic [2:0]  shift1;

  always_ff @(posedge clk) begin
    stored1 <= first ? 52'd0 : decode(read_data[31:16]);
    shift1 <= first ? 3'd0 : shift;
    power1 <= 52'(power) << {exponent, 1'b0};
    threshold1 <= read_data[15:0];
    bin1 <= power_bin;
  end

  // A + ((P - A) >>> s) is formed as (P + (A << s) - A) >> s, which is exact and never negative
  logic [59:0] total2;
  logic [2:0]  shift2;

  always_ff @(posedge clk) begin
    total2 <= 60'(power1) + (60'(stored1) << shift1) - 60'(stored1);
    shift2 <= shift1;
    threshold2 <= threshold1;
    bin2 <= bin1;
  end

  logic [51:0] average;
  logic [5:0]  leading;
  logic [51:0] average3;
  logic [5:0]  leading3;

  assign average = 52'(total2 >> shift2);

  always_comb begin
    leading = 6'd0;
    for (int i = 0; i < 52; i++) begin
      if (average[i]) begin
        leading = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    average3 <= average;
    leading3 <= leading;
    threshold3 <= threshold2;
    bin3 <= bin2;
  end

  // encode, truncating to ten mantissa bits
  logic [15:0] code;
  logic [9:0]  mantissa;

  assign mantissa = 10'(average3 >> (leading3 - 6'd10));
  assign code = (leading3 < 6'd10) ? {6'd0, average3[9:0]} : {leading3 - 6'd9, mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      valid1 <= power_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      write_enable <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bin3;
    write_data <= {code, 16'd0};
    average_threshold <= threshold3;
  end

endmodule
