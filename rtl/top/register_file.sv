module register_file (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        reg_running,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        detect_cfg_req,
  output logic        excise_cfg_req,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        detect_cfg_ack,
  input  logic [31:0] detect_cfg_rdata,
  input  logic        excise_cfg_ack,
  input  logic [31:0] excise_cfg_rdata,
  output logic        predict,
  output logic [11:0] impulse_threshold,
  output logic [7:0]  impulse_guard,
  output logic [10:0] output_delay,
  output logic        settings_update,
  input  logic        sample_valid,
  input  logic        overrun,
  input  logic        burst_long,
  input  logic        queue_full,
  input  logic        fifo_overflow,
  input  logic [7:0]  refine_cycles,
  input  logic [7:0]  refine_cycles_max
);

  import nbis_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PARTITION,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        stale;
  logic        capture;
  logic [1:0]  region;
  logic [7:0]  address;
  logic        top_write;
  logic        config_write;
  logic        config_clk;
  logic        request_clk;
  logic        answer_load;
  logic        answer_clk;
  logic [31:0] top_data;
  logic [31:0] answer_next;
  logic        detect_ack;
  logic [31:0] detect_rdata;
  logic        excise_ack;
  logic [31:0] excise_rdata;
  logic [3:0]  status;
  logic [31:0] sample_count;

  sync_cell u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  // request capture, which also drives the partition bus
  assign capture = (state == IDLE) && request_seen && reg_running;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_we <= request_write;
    address <= request_address;
    cfg_wdata <= request_data;
  end

  assign cfg_addr = address[5:0];
  assign region = address[7:6];

  // dispatch
  // a partition access is always seen through to its cfg_ack, even when the reg domain resets meanwhile,
  // so no late cfg_ack can answer a later request
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= IDLE;
      stale <= 1'b0;
      answer <= 1'b0;
      detect_cfg_req <= 1'b0;
      excise_cfg_req <= 1'b0;
    end else begin
      detect_cfg_req <= 1'b0;
      excise_cfg_req <= 1'b0;
      if (capture) begin
        stale <= 1'b0;
      end else if (!reg_running) begin
        stale <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!reg_running) begin
            state <= IDLE;
          end else if (region == 2'b01) begin
            state <= PARTITION;
            detect_cfg_req <= 1'b1;
          end else if (region == 2'b10) begin
            state <= PARTITION;
            excise_cfg_req <= 1'b1;
          end else begin
            state <= ANSWER;
            answer <= 1'b1;
          end
        end
        PARTITION: begin
          if ((detect_ack || excise_ack) && (stale || !reg_running)) begin
            state <= IDLE;
          end else if (detect_ack || excise_ack) begin
            state <= ANSWER;
            answer <= 1'b1;
          end
        end
        default: begin
          if (!request_seen || !reg_running) begin
            state <= IDLE;
            answer <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      detect_ack <= 1'b0;
      excise_ack <= 1'b0;
    end else begin
      detect_ack <= detect_cfg_ack;
      excise_ack <= excise_cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    detect_rdata <= detect_cfg_rdata;
    excise_rdata <= excise_cfg_rdata;
  end

  // answer data
  assign answer_load = ((state == DECODE) && !(region == 2'b01 || region == 2'b10))
                       || ((state == PARTITION) && (detect_ack || excise_ack));

  always_comb begin
    if (state == PARTITION) begin
      answer_next = detect_ack ? detect_rdata : excise_rdata;
    end else if (cfg_we) begin
      answer_next = 32'd0;
    end else begin
      answer_next = top_data;
    end
  end

  clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= answer_next;
  end

  // top register read
  always_comb begin
    case (address)
      REG_ID: top_data = DESIGN_ID;
      REG_CONTROL: top_data = {31'd0, predict};
      REG_STATUS: top_data = {28'd0, status};
      REG_IMPULSE_THRESHOLD: top_data = {20'd0, impulse_threshold};
      REG_IMPULSE_GUARD: top_data = {24'd0, impulse_guard};
      REG_OUTPUT_DELAY: top_data = {21'd0, output_delay};
      REG_SAMPLE_COUNT: top_data = sample_count;
      8'h07: top_data = {24'd0, refine_cycles};
      8'h08: top_data = {24'd0, refine_cycles_max};
      default: top_data = 32'd0;
    endcase
  end

  // configuration registers
  assign top_write = (state == DECODE) && (region == 2'b00) && cfg_we && reg_running;
  assign config_write = top_write && ((address == REG_CONTROL) || (address == REG_IMPULSE_THRESHOLD)
                                      || (address == REG_IMPULSE_GUARD) || (address == REG_OUTPUT_DELAY));

  // the gate also opens during reset, so a simulator that sees no reset edge at time zero still loads the defaults
  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      predict <= 1'b1;
      impulse_threshold <= 12'hfff;
      impulse_guard <= 8'd4;
      output_delay <= 11'd1024;
    end else begin
      if (address == REG_CONTROL) begin
        predict <= cfg_wdata[0];
      end
      if (address == REG_IMPULSE_THRESHOLD) begin
        impulse_threshold <= cfg_wdata[11:0];
      end
      if (address == REG_IMPULSE_GUARD) begin
        impulse_guard <= cfg_wdata[7:0];
      end
      // the line fills at 2,047 samples and a sample leaves once OUTPUT_DELAY later ones are in it, so 2,045
      // is the longest delay at which a sample becomes eligible before the line is full
      if (address == REG_OUTPUT_DELAY) begin
        output_delay <= (cfg_wdata[10:0] < 11'd384) ? 11'd384 : (cfg_wdata[10:0] > 11'd2045) ? 11'd2045 : cfg_wdata[10:0];
      end
    end
  end

  // the pulse follows the write, so the settings crossing takes the new values
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settings_update <= 1'b0;
    end else begin
      settings_update <= top_write && ((address == REG_IMPULSE_THRESHOLD) || (address == REG_IMPULSE_GUARD));
    end
  end

  // status and counters
  // an event in the same cycle as a clearing write leaves its bit set
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status <= 4'd0;
      sample_count <= 32'd0;
    end else begin
      status <= (status & ~((top_write && (address == REG_STATUS)) ? cfg_wdata[3:0] : 4'd0))
                | {fifo_overflow, queue_full, burst_long, overrun};
      if (sample_valid) begin
        sample_count <= sample_count + 32'd1;
      end
    end
  end

  // request and answer clocks only for their events, and never in reset
  request_clock_capture: assert property (@(posedge request_clk) disable iff (test_mode) (state == IDLE) && request_seen && reg_running);
  answer_clock_load: assert property (@(posedge answer_clk) disable iff (test_mode)
    ((state == DECODE) && (region == 2'b00 || region == 2'b11)) || ((state == PARTITION) && (detect_ack || excise_ack)));

  // configuration clock only for a write to its registers
  config_clock_write: assert property (@(posedge config_clk) disable iff (!core_reset_n || test_mode)
    (state == DECODE) && (region == 2'b00) && cfg_we && reg_running
    && (address == REG_CONTROL || address == REG_IMPULSE_THRESHOLD || address == REG_IMPULSE_GUARD || address == REG_OUTPUT_DELAY));

endmodule
