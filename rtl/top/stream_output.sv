module stream_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        arrival_valid,
  input  logic [15:0] arrival_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  output logic        transfer
);

  logic [15:0] buffer [8];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        take;
  logic        buffered;
  logic        pop;
  logic        push;

  // out_ready reaches the output registers directly, so the stream runs at full rate without a wait state
  assign take = !out_valid || out_ready;
  assign buffered = (count != 4'd0);
  assign pop = take && buffered;
  assign push = arrival_valid && !(take && !buffered);
  assign transfer = out_valid && out_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (take) begin
        out_valid <= buffered || arrival_valid;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push) begin
        tail <= tail + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= buffered ? buffer[head] : arrival_data;
    end
    // the entry at tail is written on every arrival, so out_ready reaches only the pointers
    if (arrival_valid) begin
      buffer[tail] <= arrival_data;
    end
  end

endmodule
