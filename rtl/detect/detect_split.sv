module detect_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pair_valid,
  input  logic [7:0]         pair_bin,
  input  logic [31:0]        even_word,
  input  logic [31:0]        odd_word,
  output logic               square_next,
  output logic signed [16:0] low_re,
  output logic signed [16:0] low_im,
  output logic signed [16:0] high_re,
  output logic signed [16:0] high_im,
  output logic               bin_valid,
  output logic [7:0]         bin
);

  // X[k] = E + (-j W^k O) and X[256 - k] = conj(E - (-j W^k O))
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign even_re = 17'(signed'(even_word[15:0]));
  assign even_im = 17'(signed'(even_word[31:16]));
  assign odd_re = 17'(signed'(odd_word[15:0]));
  assign odd_im = 17'(signed'(odd_word[31:16]));
  assign sum_re = even_re + odd_re;
  assign sum_im = even_im + odd_im;
  assign difference_re = even_re - odd_re;
  assign difference_im = odd_im - even_im;

  logic       square;
  logic       high_valid;
  logic       pair_loaded;

  assign square_next = pair_loaded;
  logic [7:0] low_bin;
  logic [7:0] high_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_loaded <= 1'b0;
      square <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      pair_loaded <= pair_valid;
      square <= pair_loaded;
      high_valid <= square && low_bin[6:0] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      low_bin <= pair_bin;
      low_re <= sum_re;
      low_im <= sum_im;
      high_re <= difference_re;
      high_im <= difference_im;
    end
  end

  // the squares wait one cycle so that they fall between the twiddle products of the pairs

  // bin order for the spectrum reads: X[k], then X[256 - k] unless k is 0 or 128
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= square || high_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square) begin
      high_bin <= 8'd0 - low_bin;
    end
    bin <= square ? low_bin : high_bin;
  end

  // held bins and words change only at their loads
  low_bin_held: assert property (@(posedge clk) disable iff (!rst_n) !pair_valid |=> $stable(low_bin));
  high_bin_held: assert property (@(posedge clk) disable iff (!rst_n) !square |=> $stable(high_bin));
  words_held: assert property (@(posedge clk) disable iff (!rst_n) !pair_valid |=> $stable({low_re, low_im, high_re, high_im}));

endmodule
