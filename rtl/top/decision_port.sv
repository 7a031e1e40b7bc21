module decision_port (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [55:0] dec_data,
  input  logic        dec_valid,
  output logic        dec_ready,
  output logic        dcs_valid,
  output logic [55:0] dcs_data,
  input  logic        dcs_ready,
  input  logic        refine_done,
  output logic [7:0]  refine_cycles,
  output logic [7:0]  refine_cycles_max
);

  logic        push;
  logic        pop;
  logic        skid_valid;
  logic [55:0] skid_data;
  logic        skid_valid_next;
  logic        last_transfer;
  logic        timing;
  logic [7:0]  elapsed;

  // skid buffer
  // dec_ready is a register, so one more decision can arrive after the main register stalls
  assign push = dec_valid && dec_ready;
  assign pop = dcs_valid && dcs_ready;
  assign skid_valid_next = skid_valid ? !pop : (push && dcs_valid && !pop);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dec_ready <= 1'b0;
      dcs_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      dec_ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (!dcs_valid || pop) begin
        dcs_valid <= skid_valid || push;
      end
    end
  end

  // data registers load without regard to dec_valid, which then drives only the two valid flops
  always_ff @(posedge core_clk) begin
    if (!dcs_valid || pop) begin
      dcs_data <= skid_valid ? skid_data : dec_data;
    end
    if (!skid_valid) begin
      skid_data <= dec_data;
    end
  end

  // refinement timing, from the port transfer of a last decision to refine_done
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_transfer <= 1'b0;
      timing <= 1'b0;
      elapsed <= 8'd0;
      refine_cycles <= 8'd0;
      refine_cycles_max <= 8'd0;
    end else begin
      last_transfer <= push && dec_data[55];
      if (timing) begin
        if (elapsed != 8'hff) begin
          elapsed <= elapsed + 8'd1;
        end
        if (refine_done) begin
          timing <= 1'b0;
          refine_cycles <= elapsed;
          if (elapsed > refine_cycles_max) begin
            refine_cycles_max <= elapsed;
          end
        end
      end else if (last_transfer) begin
        timing <= 1'b1;
        elapsed <= 8'd1;
      end
    end
  end

endmodule
