module multiply_add #(
  parameter int  A_WIDTH  = 16,
  parameter int  B_WIDTH  = 16,
  parameter bit  SUBTRACT = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic signed [A_WIDTH-1:0]        a,
  input  logic signed [B_WIDTH-1:0]        b,
  input  logic signed [A_WIDTH-1:0]        c,
  input  logic signed [B_WIDTH-1:0]        d,
  output logic signed [A_WIDTH+B_WIDTH:0]  result
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH+LOW_WIDTH:0]      low_ab;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_ab;
  logic signed [A_WIDTH+LOW_WIDTH:0]      low_cd;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_cd;
  logic signed [PRODUCT_WIDTH-1:0]        product_ab;
  logic signed [PRODUCT_WIDTH-1:0]        product_cd;

  // stage 1: partial products on the low and high halves of b and d
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_ab <= '0;
      high_ab <= '0;
      low_cd <= '0;
      high_cd <= '0;
    end else begin
      low_ab <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
      high_ab <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
      low_cd <= c * $signed({1'b0, d[LOW_WIDTH-1:0]});
      high_cd <= c * $signed(d[B_WIDTH-1:LOW_WIDTH]);
    end
  end

  // stage 2: one carry-save sum of the four partials
  assign product_ab = (PRODUCT_WIDTH'(high_ab) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_ab);
  assign product_cd = (PRODUCT_WIDTH'(high_cd) <<< LOW_WIDTH) + PRODUCT_WIDTH'(low_cd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (SUBTRACT) begin
      result <= product_ab - product_cd;
    end else begin
      result <= product_ab + product_cd;
    end
  end

endmodule
