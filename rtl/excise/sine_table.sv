module sine_table (
  input  logic [7:0]  index,
  output logic [14:0] magnitude
);

  localparam int ENTRIES = 256;
  localparam real PI = 3.14159265358979323846;

  // entry i holds 32767 * sin((i + 0.5) * pi / 512), rounded, so the quarter is symmetric
  // about its midpoint and the mirrored quadrants need only the inverted index
  function automatic logic [ENTRIES*15-1:0] build_table();
    logic [ENTRIES*15-1:0] entries;
    real angle;
    real term;
    real sum;
    entries = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      angle = (real'(i) + 0.5) * PI / 512.0;
      term = angle;
      sum = angle;
      for (int k = 1; k < 10; k++) begin
        term = -term * angle * angle / real'((2 * k) * (2 * k + 1));
        sum = sum + term;
      end
      entries[i*15 +: 15] = 15'(int'(sum * 32767.0));
    end
    return entries;
  endfunction

  localparam logic [ENTRIES*15-1:0] TABLE = build_table();

  assign magnitude = TABLE[index*15 +: 15];

endmodule
