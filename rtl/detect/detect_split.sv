module detect_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pair_valid,
  input  logic [7:0]         pair_bin,
  input  logic [31:0]        even_word,
  input  logic [31:0]        odd_word,
  output logic               bin_valid,
  output logic [7:0]         bin,
  output logic signed [16:0] bin_re,
  output logic signed [16:0] bin_im
);

  // X[k] = E + (-j W^k O) and X[256 - k] = conj(E - (-j W^k O))
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;

  assign even_re = 17'(signed'(even_word[15:0]));
  assign even_im = 17'(signed'(even_word[31:16]));
  assign odd_re = 17'(signed'(odd_word[15:0]));
  assign odd_im = 17'(signed'(odd_word[31:16]));

  logic               low_valid;
  logic               high_valid;
  logic [7:0]         low_bin;
  logic signed [16:0] low_re;
  logic signed [16:0] low_im;
  logic signed [16:0] high_re;
  logic signed [16:0] high_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid <= pair_valid;
      high_valid <= low_valid && low_bin[6:0] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      low_bin <= pair_bin;
      low_re <= even_re + odd_re;
      low_im <= even_im + odd_im;
      high_re <= even_re - odd_re;
      high_im <= odd_im - even_im;
    end
  end

  // one bin a cycle: X[k], then X[256 - k] unless k is 0 or 128
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= low_valid || high_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin <= low_valid ? low_bin : 8'd0 - low_bin;
    bin_re <= low_valid ? low_re : high_re;
    bin_im <= low_valid ? low_im : high_im;
  end

endmodule
