module excise_registers #(
  parameter int CANCELLERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    request,
  input  logic                    write,
  input  logic [5:0]              address,
  input  logic [31:0]             write_data,
  output logic                    ack,
  output logic [31:0]             read_data,
  output logic                    control_enable,
  output logic                    control_adapt,
  output logic                    control_refine,
  output logic [CANCELLERS-1:0]   mask,
  output logic [3:0]              mu_shift,
  output logic [4:0]              freq_shift,
  output logic [11:0]             symbol_period,
  output logic [11:0]             window_start,
  output logic [2:0]              radius,
  output logic [1:0]              decision_delay,
  output logic [4:0]              refine_shift,
  input  logic                    lane1_read,
  output logic                    kernel_enable,
  output logic                    kernel_write,
  output logic [8:0]              kernel_address,
  output logic [31:0]             kernel_write_data,
  input  logic [31:0]             kernel_read_data,
  input  logic [CANCELLERS-1:0]   canceller_active,
  input  logic [7:0]              canceller_bin [CANCELLERS],
  input  logic [31:0]             canceller_frequency [CANCELLERS],
  input  logic signed [15:0]      canceller_weight_i [CANCELLERS],
  input  logic signed [15:0]      canceller_weight_q [CANCELLERS]
);

  import nbis_pkg::*;

  localparam logic [5:0] EXC_CONTROL = REG_EXC_CONTROL[5:0];
  localparam logic [5:0] CANCELLER_MASK = REG_CANCELLER_MASK[5:0];
  localparam logic [5:0] MU_SHIFT = REG_MU_SHIFT[5:0];
  localparam logic [5:0] FREQ_SHIFT = REG_FREQ_SHIFT[5:0];
  localparam logic [5:0] SYMBOL_PERIOD = REG_SYMBOL_PERIOD[5:0];
  localparam logic [5:0] WINDOW_START = REG_WINDOW_START[5:0];
  localparam logic [5:0] REFINE_RADIUS = REG_REFINE_RADIUS[5:0];
  localparam logic [5:0] DECISION_DELAY = REG_DECISION_DELAY[5:0];
  localparam logic [5:0] REFINE_SHIFT = REG_REFINE_SHIFT[5:0];
  localparam logic [5:0] KERNEL_INDEX = REG_KERNEL_INDEX[5:0];
  localparam logic [5:0] KERNEL_DATA = REG_KERNEL_DATA[5:0];
  localparam logic [5:0] CANCELLER_BASE = REG_CANCELLER_BASE[5:0];

  logic [8:0]  kernel_index;
  logic        kernel_pending;
  logic        kernel_pending_write;
  logic [1:0]  kernel_wait;
  logic        kernel_issue;
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (address)
      EXC_CONTROL: register_value = {29'h0, control_refine, control_adapt, control_enable};
      CANCELLER_MASK: register_value = 32'(mask);
      MU_SHIFT: register_value = {28'h0, mu_shift};
      FREQ_SHIFT: register_value = {27'h0, freq_shift};
      SYMBOL_PERIOD: register_value = {20'h0, symbol_period};
      WINDOW_START: register_value = {20'h0, window_start};
      REFINE_RADIUS: register_value = {29'h0, radius};
      DECISION_DELAY: register_value = {30'h0, decision_delay};
      REFINE_SHIFT: register_value = {27'h0, refine_shift};
      KERNEL_INDEX: register_value = {23'h0, kernel_index};
      default: begin
        // status words of the cancellers, four addresses each
        for (int c = 0; c < CANCELLERS; c++) begin
          if (address[5:2] == CANCELLER_BASE[5:2] + 4'(c)) begin
            case (address[1:0])
              2'd0: register_value = {16'h0, canceller_bin[c], 7'h00, canceller_active[c]};
              2'd1: register_value = canceller_frequency[c];
              2'd2: register_value = {canceller_weight_q[c], canceller_weight_i[c]};
              default: register_value = '0;
            endcase
          end
        end
      end
    endcase
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      control_adapt <= 1'b0;
      control_refine <= 1'b0;
      mask <= '1;
      mu_shift <= 4'd8;
      freq_shift <= 5'd20;
      symbol_period <= 12'(SYMBOL_SAMPLES);
      window_start <= '0;
      radius <= 3'd2;
      decision_delay <= 2'd1;
      refine_shift <= 5'd8;
      kernel_index <= '0;
    end else begin
      if (request & write) begin
        case (address)
          EXC_CONTROL: begin
            control_enable <= write_data[0];
            control_adapt <= write_data[1];
            control_refine <= write_data[2];
          end
          CANCELLER_MASK: mask <= write_data[CANCELLERS-1:0];
          MU_SHIFT: mu_shift <= write_data[3:0];
          FREQ_SHIFT: freq_shift <= write_data[4:0];
          SYMBOL_PERIOD: symbol_period <= write_data[11:0];
          WINDOW_START: window_start <= write_data[11:0];
          REFINE_RADIUS: radius <= (write_data[2:0] > 3'd4) ? 3'd4 : write_data[2:0];
          DECISION_DELAY: decision_delay <= (write_data[1:0] == 2'd0) ? 2'd1 : write_data[1:0];
          REFINE_SHIFT: refine_shift <= write_data[4:0];
          KERNEL_INDEX: kernel_index <= write_data[8:0];
          default: ;
        endcase
      end
      if (kernel_issue) begin
        kernel_index <= kernel_index + 1'b1;
      end
    end
  end

  // kernel access waits for a cycle in which the second lane does not read
  assign kernel_issue = kernel_pending & ~lane1_read;
  assign kernel_enable = kernel_issue;
  assign kernel_write = kernel_pending_write;
  assign kernel_address = kernel_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_pending <= 1'b0;
      kernel_pending_write <= 1'b0;
      kernel_write_data <= '0;
      kernel_wait <= '0;
    end else begin
      if (request & (address == KERNEL_DATA)) begin
        kernel_pending <= 1'b1;
        kernel_pending_write <= write;
        kernel_write_data <= write_data;
      end else if (kernel_issue) begin
        kernel_pending <= 1'b0;
      end
      kernel_wait <= {kernel_wait[0], kernel_issue & ~kernel_pending_write};
    end
  end

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      read_data <= '0;
    end else begin
      ack <= 1'b0;
      if (request & (address != KERNEL_DATA)) begin
        ack <= 1'b1;
        read_data <= write ? 32'h0 : register_value;
      end else if (kernel_issue & kernel_pending_write) begin
        ack <= 1'b1;
        read_data <= '0;
      end else if (kernel_wait[1]) begin
        ack <= 1'b1;
        read_data <= kernel_read_data;
      end
    end
  end

endmodule
