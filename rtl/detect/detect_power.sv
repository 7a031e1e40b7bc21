module detect_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bin_valid,
  input  logic [7:0]         bin,
  input  logic signed [16:0] bin_re,
  input  logic signed [16:0] bin_im,
  input  logic [3:0]         exponent,
  output logic               power_valid,
  output logic [7:0]         power_bin,
  output logic [51:0]        power
);

  // squares, first stage: partial products against each byte
  logic signed [25:0] re_low;
  logic signed [25:0] re_high;
  logic signed [25:0] im_low;
  logic signed [25:0] im_high;
  logic               valid1;
  logic               valid2;
  logic [7:0]         bin1;
  logic [7:0]         bin2;

  always_ff @(posedge clk) begin
    re_low <= bin_re * $signed({1'b0, bin_re[7:0]});
    re_high <= bin_re * $signed(bin_re[16:8]);
    im_low <= bin_im * $signed({1'b0, bin_im[7:0]});
    im_high <= bin_im * $signed(bin_im[16:8]);
    bin1 <= bin;
  end

  // second stage
  logic [33:0] square_sum;
  logic [33:0] magnitude;

  assign square_sum = (34'(re_high) << 8) + 34'(re_low) + (34'(im_high) << 8) + 34'(im_low);

  always_ff @(posedge clk) begin
    magnitude <= square_sum;
    bin2 <= bin1;
  end

  // restore the block exponent, twice for a square
  always_ff @(posedge clk) begin
    power <= 52'(magnitude) << {exponent, 1'b0};
    power_bin <= bin2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      valid1 <= bin_valid;
      valid2 <= valid1;
      power_valid <= valid2;
    end
  end

endmodule
