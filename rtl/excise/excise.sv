module excise
  import nbis_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [EXCISE_CHAINS-1:0]    scan_in,
  output logic [EXCISE_CHAINS-1:0]    scan_out,
  input  logic                        smp_valid,
  input  logic [ADC_WIDTH-1:0]        smp_data,
  input  logic                        smp_flag,
  output logic                        res_valid,
  output logic [RESIDUAL_WIDTH-1:0]   res_data,
  output logic                        res_flag,
  input  logic                        jam_valid,
  input  logic [7:0]                  jam_bin,
  input  logic [15:0]                 jam_power,
  input  logic                        jam_done,
  input  logic                        dcs_valid,
  input  logic [DECISION_WIDTH-1:0]   dcs_data,
  output logic                        dcs_ready,
  output logic                        refine_done,
  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata
);

  localparam int CANCELLERS = NUM_CANCELLERS;
  localparam int TREE_LEVELS = $clog2(CANCELLERS);

  // past four cancellers a decision can take three passes, and the refinement latency then exceeds 16 cycles
  if (CANCELLERS < 3 || CANCELLERS > 4) begin : g_cancellers_unsupported
    $error("NUM_CANCELLERS must be 3 or 4");
  end

  // scan chains are stitched in the flow; jam_power has no use here
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = (^scan_in) ^ (^jam_power);

  // reset, retimed on the partition's own tree so that its release has a
  // whole cycle to spread over the partition; test mode takes the pin directly
  logic reset_retimed_n;
  logic rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_retimed_n <= 1'b0;
    end else begin
      reset_retimed_n <= 1'b1;
    end
  end

  test_mux u_reset_bypass (
    .in0    (reset_retimed_n),
    .in1    (core_rst_n),
    .select (test_mode),
    .out    (rst_n)
  );

  // port registers
  logic                        sample_valid;
  logic signed [11:0]          sample_data;
  logic                        sample_flag;
  logic                        list_valid;
  logic [7:0]                  list_bin;
  logic                        list_done;
  logic                        decision_valid;
  logic [55:0]                 decision;
  logic                        ready_before;
  logic                        request;
  logic                        request_write;
  logic [5:0]                  request_address;
  logic [31:0]                 request_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_flag <= 1'b0;
      list_valid <= 1'b0;
      list_bin <= '0;
      list_done <= 1'b0;
      decision_valid <= 1'b0;
      decision <= '0;
      ready_before <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_data <= smp_data;
      sample_flag <= smp_flag;
      list_valid <= jam_valid;
      list_bin <= jam_bin;
      list_done <= jam_done;
      decision_valid <= dcs_valid;
      decision <= dcs_data;
      ready_before <= dcs_ready;
      request <= cfg_req;
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // registers
  logic                        control_enable;
  logic                        control_adapt;
  logic                        control_refine;
  logic [CANCELLERS-1:0]       mask;
  logic [3:0]                  mu_shift;
  logic [4:0]                  freq_shift;
  logic [11:0]                 symbol_period;
  logic [11:0]                 window_start;
  logic [2:0]                  radius;
  logic [1:0]                  decision_delay;
  logic [4:0]                  refine_shift;
  logic                        register_kernel_enable;
  logic                        register_kernel_write;
  logic [8:0]                  register_kernel_address;
  logic [31:0]                 register_kernel_data;
  logic [31:0]                 kernel_read_data0;
  logic [31:0]                 kernel_read_data1;

  logic [CANCELLERS-1:0]       allocated;
  logic [7:0]                  canceller_bin [CANCELLERS];
  logic [CANCELLERS-1:0]       canceller_load;
  logic [31:0]                 load_frequency;
  logic [CANCELLERS-1:0]       canceller_active;
  logic [31:0]                 canceller_frequency [CANCELLERS];
  logic signed [15:0]          canceller_weight_i [CANCELLERS];
  logic signed [15:0]          canceller_weight_q [CANCELLERS];
  logic signed [16:0]          canceller_estimate [CANCELLERS];
  logic [16:0]                 tone_position [CANCELLERS];
  logic signed [5:0]           history_cos [CANCELLERS];
  logic signed [5:0]           history_sin [CANCELLERS];
  logic [CANCELLERS-1:0]       history_valid;
  logic [CANCELLERS-1:0]       canceller_busy;

  logic                        lane0_read;
  logic [8:0]                  lane0_address;
  logic                        lane1_read;
  logic [8:0]                  lane1_address;

  excise_registers #(
    .CANCELLERS (CANCELLERS)
  ) u_registers (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .request             (request),
    .write               (request_write),
    .address             (request_address),
    .write_data          (request_data),
    .ack                 (cfg_ack),
    .read_data           (cfg_rdata),
    .control_enable      (control_enable),
    .control_adapt       (control_adapt),
    .control_refine      (control_refine),
    .mask                (mask),
    .mu_shift            (mu_shift),
    .freq_shift          (freq_shift),
    .symbol_period       (symbol_period),
    .window_start        (window_start),
    .radius              (radius),
    .decision_delay      (decision_delay),
    .refine_shift        (refine_shift),
    .lane1_read          (lane1_read),
    .kernel_enable       (register_kernel_enable),
    .kernel_write        (register_kernel_write),
    .kernel_address      (register_kernel_address),
    .kernel_write_data   (register_kernel_data),
    .kernel_read_data    (kernel_read_data0),
    .canceller_active    (allocated),
    .canceller_bin       (canceller_bin),
    .canceller_frequency (canceller_frequency),
    .canceller_weight_i  (canceller_weight_i),
    .canceller_weight_q  (canceller_weight_q)
  );

  // kernel table: first lane on port 1, second lane ahead of the register port on port 0
  sram_512x32 u_kernel (
    .clk         (core_clk),
    .enable0     (lane1_read | register_kernel_enable),
    .write0      (~lane1_read & register_kernel_write),
    .mask0       (4'hF),
    .address0    (lane1_read ? lane1_address : register_kernel_address),
    .write_data0 (register_kernel_data),
    .read_data0  (kernel_read_data0),
    .enable1     (lane0_read),
    .address1    (lane0_address),
    .read_data1  (kernel_read_data1)
  );

  // symbol position of each sample
  logic [11:0]                 symbol_position;
  logic [12:0]                 position_next;
  logic                        window_sample;

  assign position_next = {1'b0, symbol_position} + 13'd1;
  assign window_sample = (symbol_position == window_start);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_position <= '0;
    end else if (sample_valid) begin
      symbol_position <= (position_next >= {1'b0, symbol_period}) ? 12'h000 : position_next[11:0];
    end
  end

  // allocator
  allocator #(
    .CANCELLERS (CANCELLERS)
  ) u_allocator (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .enable         (control_enable),
    .mask           (mask),
    .jam_valid      (list_valid),
    .jam_bin        (list_bin),
    .jam_done       (list_done),
    .active         (allocated),
    .bin            (canceller_bin),
    .load           (canceller_load),
    .load_frequency (load_frequency)
  );

  assign canceller_active = allocated & {CANCELLERS{control_enable}};

  // residual
  logic                        step_enable;
  logic signed [15:0]          step_weight;
  logic signed [31:0]          step_frequency;

  residual_sum #(
    .CANCELLERS (CANCELLERS)
  ) u_residual (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_flag    (sample_flag),
    .estimate       (canceller_estimate),
    .adapt          (control_adapt),
    .mu_shift       (mu_shift),
    .freq_shift     (freq_shift),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_flag       (res_flag),
    .step_enable    (step_enable),
    .step_weight    (step_weight),
    .step_frequency (step_frequency)
  );

  // refinement
  logic                        refine_clk;
  logic                        refine_before;
  logic                        refine_clear;
  logic                        refine_busy;
  logic                        refine_finished;
  logic [1:0]                  queue_count_next;
  logic [CANCELLERS-1:0]       correction_apply;
  logic signed [17:0]          correction_i [CANCELLERS];
  logic signed [17:0]          correction_q [CANCELLERS];

  assign refine_clear = control_refine & ~refine_before;

  // the gates open during reset, so that synchronous clears act from any start
  clock_gate u_refine_gate (
    .clk         (core_clk),
    .enable      (control_refine | refine_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  refine #(
    .CANCELLERS (CANCELLERS)
  ) u_refine (
    .clk              (refine_clk),
    .rst_n            (rst_n),
    .clear            (refine_clear),
    .decision_valid   (decision_valid & ready_before & control_refine),
    .decision         (decision),
    .radius           (radius),
    .refine_shift     (refine_shift),
    .canceller_active (canceller_active),
    .canceller_load   (canceller_load),
    .tone_position    (tone_position),
    .history_cos      (history_cos),
    .history_sin      (history_sin),
    .history_valid    (history_valid),
    .lane0_read       (lane0_read),
    .lane0_address    (lane0_address),
    .lane1_read       (lane1_read),
    .lane1_address    (lane1_address),
    .lane0_kernel     (kernel_read_data1),
    .lane1_kernel     (kernel_read_data0),
    .queue_count_next (queue_count_next),
    .correction_apply (correction_apply),
    .correction_i     (correction_i),
    .correction_q     (correction_q),
    .done             (refine_finished),
    .busy             (refine_busy)
  );

  // decision port answer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcs_ready <= 1'b0;
      refine_done <= 1'b0;
      refine_before <= 1'b0;
    end else begin
      dcs_ready <= ({1'b0, queue_count_next} + {2'b00, dcs_ready}) <= 3'd1;
      refine_done <= refine_finished;
      refine_before <= control_refine;
    end
  end

  // canceller bank
  for (genvar c = 0; c < CANCELLERS; c++) begin : g_canceller
    logic canceller_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (canceller_active[c] | canceller_load[c] | canceller_busy[c] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (canceller_clk)
    );

    canceller #(
      .SIGN_DELAY (3 + TREE_LEVELS)
    ) u_canceller (
      .clk              (canceller_clk),
      .rst_n            (rst_n),
      .active           (canceller_active[c]),
      .load             (canceller_load[c]),
      .load_frequency   (load_frequency),
      .sample_valid     (sample_valid),
      .window_start     (window_sample),
      .decision_delay   (decision_delay),
      .step_enable      (step_enable),
      .step_weight      (step_weight),
      .step_frequency   (step_frequency),
      .correction_apply (correction_apply[c]),
      .correction_i     (correction_i[c]),
      .correction_q     (correction_q[c]),
      .estimate         (canceller_estimate[c]),
      .frequency        (canceller_frequency[c]),
      .weight_i         (canceller_weight_i[c]),
      .weight_q         (canceller_weight_q[c]),
      .tone_position    (tone_position[c]),
      .history_cos      (history_cos[c]),
      .history_sin      (history_sin[c]),
      .history_valid    (history_valid[c]),
      .busy             (canceller_busy[c])
    );

    // clock stopped once inactive and drained
    canceller_clock_idle: assert property (@(posedge canceller_clk) disable iff (!rst_n || test_mode)
      canceller_active[c] || canceller_load[c] || canceller_busy[c]);
  end

  // refinement clock stopped while REFINE is clear and nothing is in progress
  refine_clock_idle: assert property (@(posedge refine_clk) disable iff (!rst_n || test_mode)
    control_refine || (u_refine.queue_count != 2'd0) || (u_refine.last_gap != '0)
    || (|u_refine.lane_valid[0]) || (|u_refine.lane_valid[1]) || (|u_refine.lane_valid[2]) || (|u_refine.lane_valid[3])
    || u_refine.lane_last[0] || u_refine.lane_last[1] || u_refine.lane_last[2] || u_refine.lane_last[3]
    || u_refine.rotate_busy || (|u_refine.turn_valid));

endmodule
