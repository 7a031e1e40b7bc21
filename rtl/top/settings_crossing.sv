module settings_crossing (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_clear,
  input  logic        update,
  input  logic [11:0] threshold,
  input  logic [7:0]  guard,
  input  logic        adc_clk,
  input  logic        adc_reset_n,
  input  logic        adc_clear,
  output logic [11:0] adc_threshold,
  output logic [7:0]  adc_guard,
  output logic        armed
);

  logic        pending;
  logic        request;
  logic [11:0] held_threshold;
  logic [7:0]  held_guard;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        acknowledge;

  // core side
  // a reset of either domain leaves a transfer pending, so the adc copy is rebuilt from the core registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else if (core_clear) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (!request && !acknowledge_seen && (pending || update)) begin
        request <= 1'b1;
        pending <= 1'b0;
      end else begin
        if (update) begin
          pending <= 1'b1;
        end
        if (request && acknowledge_seen) begin
          request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!request && !acknowledge_seen) begin
      held_threshold <= threshold;
      held_guard <= guard;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // adc side
  sync_cell u_request_sync (
    .clk   (adc_clk),
    .rst_n (adc_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge adc_clk or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      adc_threshold <= 12'hfff;
      adc_guard <= 8'd4;
    end else if (adc_clear) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (request_seen && !acknowledge) begin
        adc_threshold <= held_threshold;
        adc_guard <= held_guard;
        acknowledge <= 1'b1;
        armed <= 1'b1;
      end else if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
