module detect_bound (
  input  logic        clk,
  input  logic [31:0] word,
  output logic        over
);

  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;

  always_ff @(posedge clk) begin
    magnitude_re <= word[15] ? 16'(-word[15:0]) : word[15:0];
    magnitude_im <= word[31] ? 16'(-word[31:16]) : word[31:16];
  end

  // max + min/2 bounds the modulus from above, and either sum equals it when its first term is the max
  logic [16:0] bound_re;
  logic [16:0] bound_im;

  assign bound_re = {1'b0, magnitude_re} + {2'b00, magnitude_im[15:1]};
  assign bound_im = {1'b0, magnitude_im} + {2'b00, magnitude_re[15:1]};

  always_ff @(posedge clk) begin
    over <= bound_re >= 17'd16384 || bound_im >= 17'd16384;
  end

endmodule
