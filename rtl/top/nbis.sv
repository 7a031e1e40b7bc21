module nbis (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        reg_clk,
  // each reset pin also enters the other domains of its crossings as a synchronized level
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [11:0] adc_data,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [55:0] dec_data,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains 11 to 14 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clocks
  logic core_clock;
  logic adc_clock;
  logic reg_clock;
  logic control_chain;

  // resets
  logic core_reset_n;
  logic adc_reset_n;
  logic reg_reset_n;
  logic adc_running_core;
  logic core_running_adc;
  logic reg_running_core;
  logic core_running_reg;

  // adc front end and sample fifo
  logic        armed;
  logic [11:0] adc_threshold;
  logic [7:0]  adc_guard;
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        sample_flag;
  logic        smp_valid;
  logic [11:0] smp_data;
  logic        smp_flag;
  logic        fifo_overflow;

  // partitions
  logic [2:0]  detect_scan_out;
  logic [7:0]  excise_scan_out;
  logic        jam_valid;
  logic [7:0]  jam_bin;
  logic [15:0] jam_power;
  logic        jam_done;
  logic        res_valid;
  logic [15:0] res_data;
  logic        res_flag;
  logic        dcs_valid;
  logic [55:0] dcs_data;
  logic        dcs_ready;
  logic        refine_done;
  logic        detect_cfg_req;
  logic        excise_cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        detect_cfg_ack;
  logic [31:0] detect_cfg_rdata;
  logic        excise_cfg_ack;
  logic [31:0] excise_cfg_rdata;

  // register block
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        answer;
  logic [31:0] answer_data;
  logic        predict;
  logic [11:0] impulse_threshold;
  logic [7:0]  impulse_guard;
  logic [10:0] output_delay;
  logic        settings_update;
  logic        overrun;
  logic        burst_long;
  logic        queue_full;
  logic [7:0]  refine_cycles;
  logic [7:0]  refine_cycles_max;

  // clock control
  occ u_occ_core (
    .fast_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .chain_in  (scan_in[15]),
    .chain_out (control_chain),
    .clk_out   (core_clock)
  );

  occ u_occ_adc (
    .fast_clk  (adc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .chain_in  (control_chain),
    .chain_out (scan_out[15]),
    .clk_out   (adc_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (test_mode & scan_en),
    .clk_out (reg_clock)
  );

  assign scan_out[2:0] = detect_scan_out;
  assign scan_out[10:3] = excise_scan_out;
  assign scan_out[14:11] = 4'd0;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_adc_reset_sync (
    .clk       (adc_clock),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clock),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // reset crossings
  // a reset of the other domain is synchronized as a level and clears only the crossing logic here
  sync_cell u_adc_reset_to_core (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (adc_rst_n),
    .q     (adc_running_core)
  );

  sync_cell u_core_reset_to_adc (
    .clk   (adc_clock),
    .rst_n (adc_reset_n),
    .d     (core_rst_n),
    .q     (core_running_adc)
  );

  sync_cell u_reg_reset_to_core (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (reg_rst_n),
    .q     (reg_running_core)
  );

  sync_cell u_core_reset_to_reg (
    .clk   (reg_clock),
    .rst_n (reg_reset_n),
    .d     (core_rst_n),
    .q     (core_running_reg)
  );

  // adc domain
  adc_front_end u_front_end (
    .adc_clk      (adc_clock),
    .adc_reset_n  (adc_reset_n),
    .adc_data     (adc_data),
    .armed        (armed),
    .threshold    (adc_threshold),
    .guard        (adc_guard),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_flag  (sample_flag)
  );

  sample_fifo u_sample_fifo (
    .adc_clk      (adc_clock),
    .adc_reset_n  (adc_reset_n),
    .adc_clear    (!core_running_adc),
    .write        (sample_valid && armed),
    .write_data   (sample_data),
    .write_flag   (sample_flag),
    .core_clk     (core_clock),
    .core_reset_n (core_reset_n),
    .core_clear   (!adc_running_core),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_flag     (smp_flag),
    .overflow     (fifo_overflow)
  );

  settings_crossing u_settings (
    .core_clk      (core_clock),
    .core_reset_n  (core_reset_n),
    .core_clear    (!adc_running_core),
    .update        (settings_update),
    .threshold     (impulse_threshold),
    .guard         (impulse_guard),
    .adc_clk       (adc_clock),
    .adc_reset_n   (adc_reset_n),
    .adc_clear     (!core_running_adc),
    .adc_threshold (adc_threshold),
    .adc_guard     (adc_guard),
    .armed         (armed)
  );

  // partitions
  detect u_detect (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (detect_scan_out),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_flag   (smp_flag),
    .cfg_req    (detect_cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (detect_cfg_ack),
    .cfg_rdata  (detect_cfg_rdata),
    .jam_valid  (jam_valid),
    .jam_bin    (jam_bin),
    .jam_power  (jam_power),
    .jam_done   (jam_done)
  );

  excise u_excise (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[10:3]),
    .scan_out    (excise_scan_out),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_flag    (smp_flag),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_flag    (res_flag),
    .jam_valid   (jam_valid),
    .jam_bin     (jam_bin),
    .jam_power   (jam_power),
    .jam_done    (jam_done),
    .dcs_valid   (dcs_valid),
    .dcs_data    (dcs_data),
    .dcs_ready   (dcs_ready),
    .refine_done (refine_done),
    .cfg_req     (excise_cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (excise_cfg_ack),
    .cfg_rdata   (excise_cfg_rdata)
  );

  // predictor and output stream
  predictor u_predictor (
    .core_clk     (core_clock),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .predict      (predict),
    .output_delay (output_delay),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_flag     (res_flag),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .overrun      (overrun),
    .burst_long   (burst_long),
    .queue_full   (queue_full)
  );

  // decision stream
  decision_port u_decision_port (
    .core_clk          (core_clock),
    .core_reset_n      (core_reset_n),
    .test_mode         (test_mode),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dcs_valid         (dcs_valid),
    .dcs_data          (dcs_data),
    .dcs_ready         (dcs_ready),
    .excise_cfg_req    (excise_cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_refine        (cfg_wdata[2]),
    .refine_done       (refine_done),
    .refine_cycles     (refine_cycles),
    .refine_cycles_max (refine_cycles_max)
  );

  // register block
  register_port u_register_port (
    .reg_clk         (reg_clock),
    .reg_reset_n     (reg_reset_n),
    .core_running    (core_running_reg),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer          (answer),
    .answer_data     (answer_data)
  );

  register_file u_register_file (
    .core_clk          (core_clock),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .reg_running       (reg_running_core),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .answer            (answer),
    .answer_data       (answer_data),
    .detect_cfg_req    (detect_cfg_req),
    .excise_cfg_req    (excise_cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .detect_cfg_ack    (detect_cfg_ack),
    .detect_cfg_rdata  (detect_cfg_rdata),
    .excise_cfg_ack    (excise_cfg_ack),
    .excise_cfg_rdata  (excise_cfg_rdata),
    .predict           (predict),
    .impulse_threshold (impulse_threshold),
    .impulse_guard     (impulse_guard),
    .output_delay      (output_delay),
    .settings_update   (settings_update),
    .sample_valid      (smp_valid),
    .overrun           (overrun),
    .burst_long        (burst_long),
    .queue_full        (queue_full),
    .fifo_overflow     (fifo_overflow),
    .refine_cycles     (refine_cycles),
    .refine_cycles_max (refine_cycles_max)
  );

endmodule
