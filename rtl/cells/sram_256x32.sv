module sram_256x32 (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // read data arrives after the falling edge, so it is taken at the next rising edge with no logic in front
  always_ff @(posedge clk) begin
    read_data0 <= macro_dout0;
    read_data1 <= macro_dout1;
  end

endmodule
