module detect_registers
  import nbis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        answer,
  output logic [31:0] answer_data,
  output logic        enable,
  output logic [11:0] frame_stride,
  output logic [7:0]  band_start,
  output logic [7:0]  band_end,
  output logic [2:0]  average_shift,
  input  logic        frame_written,
  input  logic        list_done,
  input  logic [3:0]  frame_exponent,
  input  logic [3:0]  jammer_count,
  input  logic [JAMMER_SLOTS*8-1:0]  jammer_bins,
  input  logic [JAMMER_SLOTS*16-1:0] jammer_powers,
  input  logic        window_busy,
  input  logic [7:0]  window_busy_address,
  output logic        window_enable,
  output logic        window_write,
  output logic [7:0]  window_address,
  output logic [31:0] window_write_data,
  input  logic [31:0] window_read_data,
  input  logic        spectrum_busy,
  output logic        spectrum_enable,
  output logic        spectrum_write,
  output logic [7:0]  spectrum_address,
  output logic [31:0] spectrum_write_data,
  input  logic [31:0] spectrum_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    READ_ISSUED,
    READ_LATCHED,
    READ_DATA
  } access_state_t;

  access_state_t state;
  logic        table_spectrum;
  logic        table_write;
  logic [31:0] table_data;
  logic [7:0]  table_index;
  logic [15:0] fft_cycles;
  logic [15:0] fft_cycles_max;
  logic [15:0] cycle_count;
  logic        counting;

  // address decode
  logic is_control;
  logic is_stride;
  logic is_band_start;
  logic is_band_end;
  logic is_shift;
  logic is_cycles;
  logic is_cycles_max;
  logic is_count;
  logic is_jammer;
  logic is_index;
  logic is_window;
  logic is_spectrum;
  logic is_exponent;

  assign is_control = request_address == REG_DET_CONTROL[5:0];
  assign is_stride = request_address == REG_FRAME_STRIDE[5:0];
  assign is_band_start = request_address == REG_BAND_START[5:0];
  assign is_band_end = request_address == REG_BAND_END[5:0];
  assign is_shift = request_address == REG_AVERAGE_SHIFT[5:0];
  assign is_cycles = request_address == REG_FFT_CYCLES[5:0];
  assign is_cycles_max = request_address == REG_FFT_CYCLES_MAX[5:0];
  assign is_count = request_address == REG_JAMMER_COUNT[5:0];
  assign is_jammer = request_address[5:3] == REG_JAMMER_BASE[5:3];
  assign is_index = request_address == REG_TABLE_INDEX[5:0];
  assign is_window = request_address == REG_WINDOW_DATA[5:0];
  assign is_spectrum = request_address == REG_SPECTRUM_DATA[5:0];
  assign is_exponent = request_address == REG_FRAME_EXPONENT[5:0];

  // register read
  logic [2:0]  jammer_slot;
  logic [7:0]  jammer_bin;
  logic [15:0] jammer_power;
  logic [31:0] read_value;

  assign jammer_slot = request_address[2:0];
  assign jammer_bin = jammer_bins[jammer_slot*8 +: 8];
  assign jammer_power = jammer_powers[jammer_slot*16 +: 16];

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value[0] = enable;
    end
    if (is_stride) begin
      read_value[11:0] = frame_stride;
    end
    if (is_band_start) begin
      read_value[7:0] = band_start;
    end
    if (is_band_end) begin
      read_value[7:0] = band_end;
    end
    if (is_shift) begin
      read_value[2:0] = average_shift;
    end
    if (is_cycles) begin
      read_value[15:0] = fft_cycles;
    end
    if (is_cycles_max) begin
      read_value[15:0] = fft_cycles_max;
    end
    if (is_count) begin
      read_value[3:0] = jammer_count;
    end
    if (is_jammer) begin
      read_value = {jammer_power, 8'd0, jammer_bin};
    end
    if (is_index) begin
      read_value[7:0] = table_index;
    end
    if (is_exponent) begin
      read_value[3:0] = frame_exponent;
    end
  end

  // settings
  logic register_write;
  assign register_write = request && request_write && state == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      frame_stride <= 12'd3072;
      band_start <= 8'd12;
      band_end <= 8'd205;
      average_shift <= 3'd2;
    end else if (register_write) begin
      if (is_control) begin
        enable <= request_data[0];
      end
      if (is_stride) begin
        frame_stride <= request_data[11] ? request_data[11:0] : 12'd2048;
      end
      if (is_band_start) begin
        band_start <= request_data[7:0];
      end
      if (is_band_end) begin
        band_end <= request_data[7:0];
      end
      if (is_shift) begin
        average_shift <= request_data[2:0];
      end
    end
  end

  // table access, spectrum waits for the averaging pass
  logic table_free;
  logic table_issue;

  assign table_free = table_spectrum ? !spectrum_busy : !(window_busy && window_busy_address == table_index);
  assign table_issue = state == TABLE_WAIT && table_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      table_spectrum <= 1'b0;
      table_write <= 1'b0;
      table_data <= 32'd0;
      table_index <= 8'd0;
      answer <= 1'b0;
      answer_data <= 32'd0;
    end else begin
      answer <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            if (is_window || is_spectrum) begin
              state <= TABLE_WAIT;
              table_spectrum <= is_spectrum;
              table_write <= request_write;
              table_data <= request_data;
            end else begin
              answer <= 1'b1;
              answer_data <= request_write ? 32'd0 : read_value;
              if (request_write && is_index) begin
                table_index <= request_data[7:0];
              end
            end
          end
        end
        TABLE_WAIT: begin
          if (table_free) begin
            table_index <= table_index + 8'd1;
            if (table_write) begin
              state <= IDLE;
              answer <= 1'b1;
              answer_data <= 32'd0;
            end else begin
              state <= READ_ISSUED;
            end
          end
        end
        READ_ISSUED: begin
          state <= READ_LATCHED;
        end
        READ_LATCHED: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= IDLE;
          answer <= 1'b1;
          answer_data <= table_spectrum ? spectrum_read_data : window_read_data;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory port requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      window_write <= 1'b0;
      spectrum_enable <= 1'b0;
      spectrum_write <= 1'b0;
    end else begin
      window_enable <= table_issue && !table_spectrum;
      window_write <= table_issue && !table_spectrum && table_write;
      spectrum_enable <= table_issue && table_spectrum;
      spectrum_write <= table_issue && table_spectrum && table_write;
    end
  end

  always_ff @(posedge clk) begin
    window_address <= table_index;
    window_write_data <= table_data;
    spectrum_address <= table_index;
    spectrum_write_data <= {16'd0, table_data[15:0]};
  end

  // detection time of each frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= 16'd0;
      fft_cycles <= 16'd0;
      fft_cycles_max <= 16'd0;
    end else begin
      if (frame_written) begin
        counting <= 1'b1;
        cycle_count <= 16'd1;
      end else if (counting && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (list_done && counting && !frame_written) begin
        counting <= 1'b0;
        fft_cycles <= cycle_count;
        if (cycle_count > fft_cycles_max) begin
          fft_cycles_max <= cycle_count;
        end
      end
    end
  end

endmodule
