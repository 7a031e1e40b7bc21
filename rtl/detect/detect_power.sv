module detect_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [7:0]  bin,
  input  logic [33:0] low_power,
  input  logic [33:0] high_power,
  output logic        power_valid,
  output logic [7:0]  power_bin,
  output logic [33:0] power
);

  // the sums of squares of a pair arrive together, two cycles after the read of the first bin
  logic       valid1;
  logic [7:0] bin1;
  logic [33:0] high_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      valid1 <= bin_valid;
      power_valid <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    bin1 <= bin;
    power_bin <= bin1;
    if (valid1 && !bin1[7] || valid1 && bin1 == 8'd128) begin
      power <= low_power;
      high_hold <= high_power;
    end else begin
      power <= high_hold;
    end
  end

endmodule
