module decision_port (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [55:0] dec_data,
  input  logic        dec_valid,
  output logic        dec_ready,
  output logic        dcs_valid,
  output logic [55:0] dcs_data,
  input  logic        dcs_ready,
  input  logic        excise_cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic        cfg_refine,
  input  logic        refine_done,
  output logic [7:0]  refine_cycles,
  output logic [7:0]  refine_cycles_max
);

  import nbis_pkg::*;

  localparam int SYMBOLS = 16;
  localparam int LAST_SPACING = (NUM_CANCELLERS + 1) / 2;

  logic        push;
  logic        pop;
  logic        skid_valid;
  logic [55:0] skid_data;
  logic        skid_valid_next;
  logic        load_main;
  logic [7:0]  skid_age;
  logic [7:0]  main_age;
  logic        sent_last;
  logic [7:0]  sent_age;
  logic        refine_request;
  logic        refine_request_value;
  logic        refine_enabled;
  logic        closing;
  logic [7:0]  symbol_age [SYMBOLS];
  logic [3:0]  symbol_write;
  logic [3:0]  symbol_read;
  logic [4:0]  symbol_count;
  logic        symbol_done;
  logic        queue_empty;
  logic        ready_before;
  logic        last_taken;
  logic [1:0]  last_wait;

  // skid buffer
  // dec_ready is a register, so one more decision can arrive after the main register stalls
  assign push = dec_valid && dec_ready;
  assign pop = dcs_valid && dcs_ready;
  assign skid_valid_next = skid_valid ? !pop : (push && dcs_valid && !pop);
  assign load_main = !dcs_valid || pop;

  // admission
  // dcs_ready shows the passes of a decision only three cycles after it is taken here, so a decision is taken
  // only while the refinement queue is empty and not in the cycles that must separate two closes
  assign queue_empty = dcs_ready && ready_before;
  assign last_taken = push && dec_data[DEC_LAST];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_before <= 1'b0;
      last_wait <= 2'd0;
    end else begin
      ready_before <= dcs_ready;
      if (last_taken) begin
        last_wait <= 2'(LAST_SPACING - 1);
      end else if (last_wait != 2'd0) begin
        last_wait <= last_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dec_ready <= 1'b0;
      dcs_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      dec_ready <= !skid_valid_next && queue_empty && !last_taken && (last_wait == 2'd0);
      skid_valid <= skid_valid_next;
      if (load_main) begin
        dcs_valid <= skid_valid || push;
      end
    end
  end

  // data registers load without regard to dec_valid, which then drives only the two valid flops
  always_ff @(posedge core_clk) begin
    if (load_main) begin
      dcs_data <= skid_valid ? skid_data : dec_data;
    end
    if (!skid_valid) begin
      skid_data <= dec_data;
    end
  end

  // refinement timing
  // every decision carries its age in cycles from its port transfer, saturating at 255
  function automatic logic [7:0] older(input logic [7:0] age);
    return (age == 8'hff) ? age : age + 8'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (load_main) begin
      main_age <= skid_valid ? older(skid_age) : 8'd0;
    end else begin
      main_age <= older(main_age);
    end
    if (!skid_valid) begin
      skid_age <= 8'd0;
    end else begin
      skid_age <= older(skid_age);
    end
    sent_age <= older(main_age);
  end

  // copy of EXC_CONTROL.REFINE with the same register stages as in excise, so that a last decision is known
  // to close exactly when excise passes it to the refinement unit
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      refine_request <= 1'b0;
      refine_request_value <= 1'b0;
      refine_enabled <= 1'b0;
      sent_last <= 1'b0;
    end else begin
      refine_request <= excise_cfg_req && cfg_we && (cfg_addr == REG_EXC_CONTROL[5:0]);
      refine_request_value <= cfg_refine;
      if (refine_request) begin
        refine_enabled <= refine_request_value;
      end
      sent_last <= pop && dcs_data[DEC_LAST];
    end
  end

  assign closing = sent_last && refine_enabled;

  // symbols that close, oldest first; refine_done belongs to the oldest
  assign symbol_done = refine_done && (symbol_count != 5'd0);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SYMBOLS; i++) begin
      if (closing && (symbol_write == 4'(i))) begin
        symbol_age[i] <= older(sent_age);
      end else begin
        symbol_age[i] <= older(symbol_age[i]);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      symbol_write <= 4'd0;
      symbol_read <= 4'd0;
      symbol_count <= 5'd0;
      refine_cycles <= 8'd0;
      refine_cycles_max <= 8'd0;
    end else begin
      if (closing) begin
        symbol_write <= symbol_write + 4'd1;
      end
      if (symbol_done) begin
        symbol_read <= symbol_read + 4'd1;
        refine_cycles <= symbol_age[symbol_read];
        if (symbol_age[symbol_read] > refine_cycles_max) begin
          refine_cycles_max <= symbol_age[symbol_read];
        end
      end
      symbol_count <= symbol_count + {4'd0, closing} - {4'd0, symbol_done};
    end
  end

  // every refine_done has its symbol, and the symbols in refinement never exceed the queue
  symbol_before_done: assert property (@(posedge core_clk) disable iff (!core_reset_n || test_mode)
    refine_done |-> (symbol_count != 5'd0));
  symbol_room: assert property (@(posedge core_clk) disable iff (!core_reset_n || test_mode)
    closing |-> (symbol_count != 5'(SYMBOLS)) || symbol_done);

  // every symbol within the refinement latency bound of 16 cycles
  symbol_in_time: assert property (@(posedge core_clk) disable iff (!core_reset_n || test_mode)
    symbol_done |-> (symbol_age[symbol_read] <= 8'd16));

endmodule
