// the top's decision port in front of the refinement unit, with excise's port registers and dcs_ready rule
module refine_bound_harness #(
  parameter int CANCELLERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [55:0] dec_data,
  output logic        dec_ready,
  output logic        refine_done,
  output logic [7:0]  refine_cycles,
  output logic [7:0]  refine_cycles_max
);

  logic        dcs_valid;
  logic [55:0] dcs_data;
  logic        dcs_ready;

  decision_port u_decision_port (
    .core_clk          (clk),
    .core_reset_n      (rst_n),
    .test_mode         (1'b0),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dcs_valid         (dcs_valid),
    .dcs_data          (dcs_data),
    .dcs_ready         (dcs_ready),
    .excise_cfg_req    (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (6'd0),
    .cfg_refine        (1'b0),
    .refine_done       (refine_done),
    .refine_cycles     (refine_cycles),
    .refine_cycles_max (refine_cycles_max)
  );

  // REFINE set throughout, in the port's copy as in excise
  initial force u_decision_port.refine_enabled = 1'b1;

  // excise's decision port registers
  logic        decision_valid;
  logic [55:0] decision;
  logic        ready_before;
  logic [1:0]  queue_count_next;
  logic        refine_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision <= '0;
      ready_before <= 1'b0;
      dcs_ready <= 1'b0;
      refine_done <= 1'b0;
    end else begin
      decision_valid <= dcs_valid;
      decision <= dcs_data;
      ready_before <= dcs_ready;
      dcs_ready <= ({1'b0, queue_count_next} + {2'b00, dcs_ready}) <= 3'd1;
      refine_done <= refine_finished;
    end
  end

  // cancellers 0 and 1 on tone 405, the others on tone 400: a decision on tone 402 is near all of them,
  // one on 407 near two and one on 1000 near none
  logic [16:0]            tone_position [CANCELLERS];
  logic signed [5:0]      history_cos [CANCELLERS];
  logic signed [5:0]      history_sin [CANCELLERS];
  logic [CANCELLERS-1:0]  correction_apply;
  logic signed [17:0]     correction_i [CANCELLERS];
  logic signed [17:0]     correction_q [CANCELLERS];
  logic                   lane0_read;
  logic                   lane1_read;
  logic [8:0]             lane0_address;
  logic [8:0]             lane1_address;
  logic                   busy;

  for (genvar c = 0; c < CANCELLERS; c++) begin : g_canceller
    assign tone_position[c] = 17'((c < 2 ? 405 : 400) << 5);
    assign history_cos[c] = 6'sd20;
    assign history_sin[c] = 6'sd3;
  end

  refine #(
    .CANCELLERS (CANCELLERS)
  ) u_refine (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (1'b0),
    .decision_valid   (decision_valid & ready_before),
    .decision         (decision),
    .radius           (3'd4),
    .refine_shift     (5'd8),
    .canceller_active ({CANCELLERS{1'b1}}),
    .canceller_load   ('0),
    .tone_position    (tone_position),
    .history_cos      (history_cos),
    .history_sin      (history_sin),
    .history_valid    ({CANCELLERS{1'b1}}),
    .lane0_read       (lane0_read),
    .lane0_address    (lane0_address),
    .lane1_read       (lane1_read),
    .lane1_address    (lane1_address),
    .lane0_kernel     (32'h0010_0010),
    .lane1_kernel     (32'h0010_0010),
    .queue_count_next (queue_count_next),
    .correction_apply (correction_apply),
    .correction_i     (correction_i),
    .correction_q     (correction_q),
    .done             (refine_finished),
    .busy             (busy)
  );

endmodule
