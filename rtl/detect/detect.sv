module detect
  import nbis_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic        smp_flag,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        jam_valid,
  output logic [7:0]  jam_bin,
  output logic [15:0] jam_power,
  output logic        jam_done
);

  // chains are stitched by the flow
  assign scan_out = 3'b000;

  logic unused_test_inputs;
  assign unused_test_inputs = ^scan_in;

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

  // input port registers
  logic        sample_valid;
  logic [11:0] sample_data;
  logic        sample_flag;
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      request <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_data <= smp_data;
    sample_flag <= smp_flag;
    request_write <= cfg_we;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // settings and status
  logic        enable;
  logic [11:0] frame_stride;
  logic [7:0]  band_start;
  logic [7:0]  band_end;
  logic [2:0]  average_shift;
  logic        answer;
  logic [31:0] answer_data;
  logic        frame_written;
  logic        spectrum_busy;
  logic [3:0]  frame_exponent;
  logic [3:0]  jammer_count;
  logic [JAMMER_SLOTS*8-1:0]  jammer_bins;
  logic [JAMMER_SLOTS*16-1:0] jammer_powers;

  // memory ports
  logic        window_table_enable;
  logic        window_table_write;
  logic [7:0]  window_table_address;
  logic [31:0] window_table_data;
  logic [31:0] window_table_read;
  logic        window_next_enable;
  logic [7:0]  window_next_address;
  logic        window_enable;
  logic [7:0]  window_address;
  logic [31:0] window_data;
  logic        spectrum_table_enable;
  logic        spectrum_table_write;
  logic [7:0]  spectrum_table_address;
  logic [31:0] spectrum_table_data;
  logic [31:0] spectrum_port0_read;
  logic        spectrum_read_enable;
  logic [7:0]  spectrum_read_address;
  logic [31:0] spectrum_read_data;
  logic        spectrum_write_enable;
  logic [7:0]  spectrum_write_address;
  logic [31:0] spectrum_write_data;
  logic [1:0]  collector_write_enable;
  logic [7:0]  collector_write_address;
  logic [31:0] collector_write_data;
  logic [1:0]  engine_write_enable;
  logic [7:0]  engine_write_address0;
  logic [7:0]  engine_write_address1;
  logic [31:0] engine_write_data0;
  logic [31:0] engine_write_data1;
  logic [1:0]  engine_read_enable;
  logic [7:0]  engine_read_address0;
  logic [7:0]  engine_read_address1;
  logic [31:0] operand_read_data0;
  logic [31:0] operand_read_data1;
  logic [31:0] unused_operand_port0_read0;
  logic [31:0] unused_operand_port0_read1;

  detect_registers u_registers (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .answer                 (answer),
    .answer_data            (answer_data),
    .enable                 (enable),
    .frame_stride           (frame_stride),
    .band_start             (band_start),
    .band_end               (band_end),
    .average_shift          (average_shift),
    .frame_written          (frame_written),
    .list_done              (jam_done),
    .frame_exponent         (frame_exponent),
    .jammer_count           (jammer_count),
    .jammer_bins            (jammer_bins),
    .jammer_powers          (jammer_powers),
    .window_busy_address    (window_next_address),
    .window_busy            (window_next_enable),
    .window_enable          (window_table_enable),
    .window_write           (window_table_write),
    .window_address         (window_table_address),
    .window_write_data      (window_table_data),
    .window_read_data       (window_table_read),
    .spectrum_busy          (spectrum_busy),
    .spectrum_enable        (spectrum_table_enable),
    .spectrum_write         (spectrum_table_write),
    .spectrum_address       (spectrum_table_address),
    .spectrum_write_data    (spectrum_table_data),
    .spectrum_read_data     (spectrum_port0_read)
  );

  // frame collector
  logic       engine_start;
  logic       start_half;
  logic       start_first;
  logic       start_scale;

  detect_collector u_collector (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .frame_stride     (frame_stride),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_flag      (sample_flag),
    .window_next_enable  (window_next_enable),
    .window_next_address (window_next_address),
    .window_enable    (window_enable),
    .window_address   (window_address),
    .window_data      (window_data),
    .write_enable     (collector_write_enable),
    .write_address    (collector_write_address),
    .write_data       (collector_write_data),
    .frame_written    (frame_written),
    .start            (engine_start),
    .start_half       (start_half),
    .start_first      (start_first),
    .start_scale      (start_scale)
  );

  // engine clock, running from the frame start to the end of its list
  logic engine_clk;
  logic engine_run;
  logic engine_done;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run <= 1'b0;
    end else if (engine_start) begin
      engine_run <= 1'b1;
    end else if (engine_done) begin
      engine_run <= 1'b0;
    end
  end

  // open during reset, so that the engine's synchronous clears act from any start
  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_start | engine_run | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  logic       list_valid;
  logic [7:0] list_bin;
  logic [15:0] list_power;
  logic       list_done;

  detect_engine u_engine (
    .clk                    (engine_clk),
    .rst_n                  (rst_n),
    .start                  (engine_start),
    .start_half             (start_half),
    .start_first            (start_first),
    .start_scale            (start_scale),
    .band_start             (band_start),
    .band_end               (band_end),
    .average_shift          (average_shift),
    .read_enable            (engine_read_enable),
    .read_address0          (engine_read_address0),
    .read_address1          (engine_read_address1),
    .read_data0             (operand_read_data0),
    .read_data1             (operand_read_data1),
    .write_enable           (engine_write_enable),
    .write_address0         (engine_write_address0),
    .write_address1         (engine_write_address1),
    .write_data0            (engine_write_data0),
    .write_data1            (engine_write_data1),
    .spectrum_busy          (spectrum_busy),
    .spectrum_read_enable   (spectrum_read_enable),
    .spectrum_read_address  (spectrum_read_address),
    .spectrum_read_data     (spectrum_read_data),
    .spectrum_write_enable  (spectrum_write_enable),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .frame_exponent         (frame_exponent),
    .jammer_count           (jammer_count),
    .jammer_bins            (jammer_bins),
    .jammer_powers          (jammer_powers),
    .list_valid             (list_valid),
    .list_bin               (list_bin),
    .list_power             (list_power),
    .list_done              (list_done)
  );

  assign engine_done = list_done;

  // operand banks, collector and butterfly share port 0
  sram_256x32 u_operand0 (
    .clk          (core_clk),
    .enable0      (collector_write_enable[0] | engine_write_enable[0]),
    .write0       (collector_write_enable[0] | engine_write_enable[0]),
    .mask0        (4'b1111),
    .address0     (collector_write_enable[0] ? collector_write_address : engine_write_address0),
    .write_data0  (collector_write_enable[0] ? collector_write_data : engine_write_data0),
    .read_data0   (unused_operand_port0_read0),
    .enable1      (engine_read_enable[0]),
    .address1     (engine_read_address0),
    .read_data1   (operand_read_data0)
  );

  sram_256x32 u_operand1 (
    .clk          (core_clk),
    .enable0      (collector_write_enable[1] | engine_write_enable[1]),
    .write0       (collector_write_enable[1] | engine_write_enable[1]),
    .mask0        (4'b1111),
    .address0     (collector_write_enable[1] ? collector_write_address : engine_write_address1),
    .write_data0  (collector_write_enable[1] ? collector_write_data : engine_write_data1),
    .read_data0   (unused_operand_port0_read1),
    .enable1      (engine_read_enable[1]),
    .address1     (engine_read_address1),
    .read_data1   (operand_read_data1)
  );

  sram_256x32 u_window (
    .clk          (core_clk),
    .enable0      (window_table_enable),
    .write0       (window_table_write),
    .mask0        (4'b1111),
    .address0     (window_table_address),
    .write_data0  (window_table_data),
    .read_data0   (window_table_read),
    .enable1      (window_enable),
    .address1     (window_address),
    .read_data1   (window_data)
  );

  // averaged power is written in bytes 3:2 and thresholds in bytes 1:0, so neither clobbers the other
  sram_256x32 u_spectrum (
    .clk          (core_clk),
    .enable0      (spectrum_write_enable | spectrum_table_enable),
    .write0       (spectrum_write_enable | spectrum_table_write),
    .mask0        (spectrum_write_enable ? 4'b1100 : 4'b0011),
    .address0     (spectrum_write_enable ? spectrum_write_address : spectrum_table_address),
    .write_data0  (spectrum_write_enable ? spectrum_write_data : spectrum_table_data),
    .read_data0   (spectrum_port0_read),
    .enable1      (spectrum_read_enable),
    .address1     (spectrum_read_address),
    .read_data1   (spectrum_read_data)
  );

  // one word a macro port a cycle, judged once the reset has acted, since
  // gate-level runs start the registers from random values
  operand0_port0_single: assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n || test_mode) !(collector_write_enable[0] && engine_write_enable[0]));
  operand1_port0_single: assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n || test_mode) !(collector_write_enable[1] && engine_write_enable[1]));
  spectrum_port0_single: assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n || test_mode) !(spectrum_write_enable && spectrum_table_enable));
  start_while_idle: assert property (@(posedge core_clk) disable iff (!rst_n || !core_rst_n || test_mode) !(engine_start && engine_run));

  // output port registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      jam_valid <= 1'b0;
      jam_bin <= 8'd0;
      jam_power <= 16'd0;
      jam_done <= 1'b0;
    end else begin
      cfg_ack <= answer;
      cfg_rdata <= answer_data;
      jam_valid <= list_valid;
      jam_bin <= list_bin;
      jam_power <= list_power;
      jam_done <= list_done;
    end
  end

  // engine clock stopped between frames
  // each gate check is clocked on the gate's output and reads the state of the cycle that the edge ends,
  // which is the cycle whose enable the gate's latch passed
  engine_clock_idle: assert property (@(posedge engine_clk) disable iff (!rst_n || test_mode) engine_start || (u_engine.u_sequencer.phase != 2'd0));

endmodule
