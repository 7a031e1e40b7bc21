module occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic chain_in,
  output logic chain_out,
  output logic clk_out
);

  logic [2:0] pulse_count;
  logic       shift;
  logic       capture;
  logic       start;
  logic       loaded;
  logic [2:0] remaining;
  logic       pulse_enable;
  logic       fast_enable;
  logic       fast_branch;
  logic       scan_branch;

  assign shift = test_mode & scan_en;
  assign capture = test_mode & ~scan_en;

  // clock-control chain, held while scan_clk is stopped
  always_ff @(posedge scan_clk) begin
    if (scan_en) begin
      pulse_count <= {pulse_count[1:0], chain_in};
    end
  end

  assign chain_out = pulse_count[2];

  // capture pulse counter
  // shift and functional mode hold these flops cleared, so a capture always starts from an empty count
  sync_cell u_start_sync (
    .clk   (fast_clk),
    .rst_n (capture),
    .d     (1'b1),
    .q     (start)
  );

  always_ff @(posedge fast_clk or negedge capture) begin
    if (!capture) begin
      loaded <= 1'b0;
      remaining <= 3'd0;
      pulse_enable <= 1'b0;
    end else begin
      if (start && !loaded) begin
        loaded <= 1'b1;
        remaining <= (pulse_count > 3'd4) ? 3'd4 : pulse_count;
      end else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
      pulse_enable <= (remaining != 3'd0);
    end
  end

  // clock branches
  assign fast_enable = ~test_mode | pulse_enable;

  clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_branch)
  );

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (shift),
    .test_enable (1'b0),
    .gated_clk   (scan_branch)
  );

  // select moves only with scan_en, while scan_clk is low and the fast branch is gated off
  clock_mux u_output_mux (
    .clk0    (fast_branch),
    .clk1    (scan_branch),
    .select  (shift),
    .clk_out (clk_out)
  );

endmodule
