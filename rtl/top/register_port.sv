module register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_running,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        answer,
  input  logic [31:0] answer_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   host_request;
  logic   answer_seen;
  logic   start;

  assign start = (state == IDLE) && host_request && !answer_seen;

  sync_cell u_answer_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (answer),
    .q     (answer_seen)
  );

  // host handshake
  // a core reset seen here clears the handshake, so a request still high afterwards is carried out again
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      host_request <= 1'b0;
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      host_request <= reg_req;
      if (!core_running) begin
        state <= IDLE;
        request <= 1'b0;
        reg_ack <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= WAIT;
              request <= 1'b1;
            end
          end
          WAIT: begin
            if (answer_seen) begin
              state <= DONE;
              request <= 1'b0;
              reg_ack <= 1'b1;
              if (!request_write) begin
                reg_rdata <= answer_data;
              end
            end
          end
          default: begin
            if (!host_request) begin
              state <= IDLE;
              reg_ack <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // address and data are taken once and held for the core side
  always_ff @(posedge reg_clk) begin
    if (start && core_running) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

endmodule
