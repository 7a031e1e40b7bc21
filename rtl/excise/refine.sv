module refine #(
  parameter int CANCELLERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      decision_valid,
  input  logic [55:0]               decision,
  input  logic [2:0]                radius,
  input  logic [4:0]                refine_shift,
  input  logic [CANCELLERS-1:0]     canceller_active,
  input  logic [CANCELLERS-1:0]     canceller_load,
  input  logic [16:0]               tone_position [CANCELLERS],
  input  logic signed [5:0]         history_cos [CANCELLERS],
  input  logic signed [5:0]         history_sin [CANCELLERS],
  input  logic [CANCELLERS-1:0]     history_valid,
  output logic                      lane0_read,
  output logic [8:0]                lane0_address,
  output logic                      lane1_read,
  output logic [8:0]                lane1_address,
  input  logic [31:0]               lane0_kernel,
  input  logic [31:0]               lane1_kernel,
  output logic [1:0]                queue_count_next,
  output logic [CANCELLERS-1:0]     correction_apply,
  output logic signed [17:0]        correction_i [CANCELLERS],
  output logic signed [17:0]        correction_q [CANCELLERS],
  output logic                      done,
  output logic                      busy
);

  import nbis_pkg::*;

  localparam int PAIRS = (CANCELLERS + 1) / 2;
  localparam int PAIR_WIDTH = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  // carrier windows, one cycle behind the tone positions
  logic signed [12:0]      lower [CANCELLERS];
  logic signed [12:0]      upper [CANCELLERS];
  logic [3:0]              carrier_tone_low [CANCELLERS];
  logic [4:0]              carrier_offset [CANCELLERS];
  logic [CANCELLERS-1:0]   window_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CANCELLERS; c++) begin
        lower[c] <= '0;
        upper[c] <= '0;
        carrier_tone_low[c] <= '0;
        carrier_offset[c] <= '0;
      end
      window_active <= '0;
    end else begin
      for (int c = 0; c < CANCELLERS; c++) begin
        lower[c] <= $signed({1'b0, tone_position[c][16:5]}) - $signed({10'b0, radius});
        upper[c] <= $signed({1'b0, tone_position[c][16:5]}) + $signed({10'b0, radius});
        carrier_tone_low[c] <= tone_position[c][8:5];
        carrier_offset[c] <= tone_position[c][4:0];
      end
      window_active <= canceller_active;
    end
  end

  // decision queue, bypassed when empty
  logic [55:0]             queue [2];
  logic [1:0]              queue_count;
  logic [CANCELLERS-1:0]   served;
  logic                    from_queue;
  logic [55:0]             head;
  logic                    head_valid;
  logic [10:0]             head_tone;
  logic signed [12:0]      head_tone_signed;
  logic [CANCELLERS-1:0]   near;
  logic [CANCELLERS-1:0]   remaining;
  logic [CANCELLERS-1:0]   first;
  logic [CANCELLERS-1:0]   rest;
  logic [CANCELLERS-1:0]   second;
  logic                    final_pass;
  logic [PAIR_WIDTH:0]     last_gap;
  logic                    stall;
  logic                    issue;
  logic                    pop;
  logic                    push;
  logic                    consumed;
  logic                    push_slot;

  assign from_queue = (queue_count != 2'd0);
  assign head = from_queue ? queue[0] : decision;
  assign head_valid = from_queue | decision_valid;
  assign head_tone = head[DEC_TONE_HI:DEC_TONE_LO];
  assign head_tone_signed = $signed({2'b00, head_tone});

  for (genvar c = 0; c < CANCELLERS; c++) begin : g_near
    assign near[c] = window_active[c] & (head_tone_signed >= lower[c]) & (head_tone_signed <= upper[c]);
  end

  // two cancellers a pass, lowest numbers first
  assign remaining = near & ~(from_queue ? served : '0);
  assign first = remaining & (~remaining + 1'b1);
  assign rest = remaining & ~first;
  assign second = rest & (~rest + 1'b1);
  assign final_pass = ((rest & ~second) == '0);

  // a last decision waits until the previous rotation has read every hold
  assign stall = head[DEC_LAST] & (last_gap != '0);
  assign issue = head_valid & ~stall;

  assign consumed = ~from_queue & decision_valid & issue & final_pass;
  assign pop = from_queue & issue & final_pass;
  assign push = decision_valid & ~consumed;
  assign push_slot = (queue_count != {1'b0, pop});
  assign queue_count_next = queue_count - {1'b0, pop} + {1'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_count <= '0;
      served <= '0;
      last_gap <= '0;
    end else begin
      if (pop) begin
        queue[0] <= queue[1];
      end
      if (push) begin
        queue[push_slot] <= decision;
      end
      queue_count <= queue_count_next;

      if (pop) begin
        served <= '0;
      end else if (issue) begin
        served <= (from_queue ? served : '0) | first | second;
      end else if (~from_queue) begin
        served <= '0;
      end

      if (issue & final_pass & head[DEC_LAST]) begin
        last_gap <= (PAIR_WIDTH+1)'(PAIRS - 1);
      end else if (last_gap != '0) begin
        last_gap <= last_gap - 1'b1;
      end
    end
  end

  // kernel addresses go to the macro in the compare cycle
  logic [3:0]              lane0_tone_low;
  logic [4:0]              lane0_offset;
  logic [3:0]              lane1_tone_low;
  logic [4:0]              lane1_offset;

  always_comb begin
    lane0_tone_low = '0;
    lane0_offset = '0;
    lane1_tone_low = '0;
    lane1_offset = '0;
    for (int c = 0; c < CANCELLERS; c++) begin
      lane0_tone_low = lane0_tone_low | (first[c] ? carrier_tone_low[c] : 4'h0);
      lane0_offset = lane0_offset | (first[c] ? carrier_offset[c] : 5'h00);
      lane1_tone_low = lane1_tone_low | (second[c] ? carrier_tone_low[c] : 4'h0);
      lane1_offset = lane1_offset | (second[c] ? carrier_offset[c] : 5'h00);
    end
  end

  assign lane0_read = issue & (|first);
  assign lane1_read = issue & (|second);
  assign lane0_address = {head_tone[3:0] - lane0_tone_low + 4'd4, lane0_offset};
  assign lane1_address = {head_tone[3:0] - lane1_tone_low + 4'd4, lane1_offset};

  // tone error e = soft - hard * 1024, saturated to 12 bits (two levels either way)
  logic signed [17:0]      error_i_wide;
  logic signed [17:0]      error_q_wide;

  assign error_i_wide = 18'($signed(head[DEC_SOFT_I_HI:DEC_SOFT_I_LO]))
                      - 18'($signed({head[DEC_HARD_I_HI:DEC_HARD_I_LO], 10'b0}));
  assign error_q_wide = 18'($signed(head[DEC_SOFT_Q_HI:DEC_SOFT_Q_LO]))
                      - 18'($signed({head[DEC_HARD_Q_HI:DEC_HARD_Q_LO], 10'b0}));

  function automatic logic signed [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end else if (value < -18'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // lane pipeline: compare, kernel read, two multiply stages
  logic [1:0]              lane_valid [4];
  logic [CANCELLERS-1:0]   lane0_select [4];
  logic [CANCELLERS-1:0]   lane1_select [4];
  logic                    lane_last [4];
  logic signed [11:0]      error_i [2];
  logic signed [11:0]      error_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        lane_valid[s] <= '0;
        lane0_select[s] <= '0;
        lane1_select[s] <= '0;
        lane_last[s] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        error_i[s] <= '0;
        error_q[s] <= '0;
      end
    end else begin
      lane_valid[0] <= {lane1_read, lane0_read};
      lane0_select[0] <= issue ? first : '0;
      lane1_select[0] <= issue ? second : '0;
      lane_last[0] <= issue & final_pass & head[DEC_LAST];
      error_i[0] <= saturate12(error_i_wide);
      error_q[0] <= saturate12(error_q_wide);
      error_i[1] <= error_i[0];
      error_q[1] <= error_q[0];
      for (int s = 1; s < 4; s++) begin
        lane_valid[s] <= lane_valid[s-1];
        lane0_select[s] <= lane0_select[s-1];
        lane1_select[s] <= lane1_select[s-1];
        lane_last[s] <= lane_last[s-1];
      end
    end
  end

  // conj(K) * e on both lanes
  logic signed [28:0]      lane_real [2];
  logic signed [28:0]      lane_imag [2];
  logic [31:0]             lane_kernel [2];

  assign lane_kernel[0] = lane0_kernel;
  assign lane_kernel[1] = lane1_kernel;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    multiply_add #(
      .A_WIDTH  (16),
      .B_WIDTH  (12),
      .SUBTRACT (1'b0)
    ) u_real (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      ($signed(lane_kernel[l][15:0])),
      .b      (error_i[1]),
      .c      ($signed(lane_kernel[l][31:16])),
      .d      (error_q[1]),
      .result (lane_real[l])
    );

    multiply_add #(
      .A_WIDTH  (16),
      .B_WIDTH  (12),
      .SUBTRACT (1'b1)
    ) u_imag (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      ($signed(lane_kernel[l][15:0])),
      .b      (error_q[1]),
      .c      ($signed(lane_kernel[l][31:16])),
      .d      (error_i[1]),
      .result (lane_imag[l])
    );
  end

  // accumulate (conj(K) * e) >>> 14 per canceller, saturating at 18 bits
  logic signed [17:0]      sum_real [CANCELLERS];
  logic signed [17:0]      sum_imag [CANCELLERS];
  logic signed [17:0]      hold_real [CANCELLERS];
  logic signed [17:0]      hold_imag [CANCELLERS];
  logic signed [5:0]       hold_cos [CANCELLERS];
  logic signed [5:0]       hold_sin [CANCELLERS];
  logic [CANCELLERS-1:0]   hold_valid;
  logic [CANCELLERS-1:0]   hold_generation;
  logic [CANCELLERS-1:0]   generation;
  logic signed [17:0]      next_real [CANCELLERS];
  logic signed [17:0]      next_imag [CANCELLERS];
  logic                    closing;

  assign closing = lane_last[3];

  // a load between the close and the weight write voids that correction, because the window of
  // its record started before the assignment. one bit suffices, as a canceller is loaded at most
  // once a list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= '0;
    end else begin
      generation <= generation ^ canceller_load;
    end
  end

  logic                    rotate_busy;
  logic [PAIR_WIDTH-1:0]   rotate_pair;

  function automatic logic signed [17:0] saturate18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  for (genvar c = 0; c < CANCELLERS; c++) begin : g_sum
    logic               hit0;
    logic               hit1;
    logic signed [14:0] term_real;
    logic signed [14:0] term_imag;

    assign hit0 = lane_valid[3][0] & lane0_select[3][c];
    assign hit1 = lane_valid[3][1] & lane1_select[3][c];
    assign term_real = hit0 ? lane_real[0][28:14] : (hit1 ? lane_real[1][28:14] : '0);
    assign term_imag = hit0 ? lane_imag[0][28:14] : (hit1 ? lane_imag[1][28:14] : '0);
    assign next_real[c] = saturate18(19'(sum_real[c]) + 19'(term_real));
    assign next_imag[c] = saturate18(19'(sum_imag[c]) + 19'(term_imag));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_real[c] <= '0;
        sum_imag[c] <= '0;
        hold_real[c] <= '0;
        hold_imag[c] <= '0;
        hold_cos[c] <= '0;
        hold_sin[c] <= '0;
        hold_valid[c] <= 1'b0;
        hold_generation[c] <= 1'b0;
      end else begin
        if (clear | closing) begin
          sum_real[c] <= '0;
          sum_imag[c] <= '0;
        end else begin
          sum_real[c] <= next_real[c];
          sum_imag[c] <= next_imag[c];
        end
        if (closing) begin
          hold_real[c] <= next_real[c];
          hold_imag[c] <= next_imag[c];
          hold_cos[c] <= history_cos[c];
          hold_sin[c] <= history_sin[c];
          hold_valid[c] <= history_valid[c] & canceller_active[c];
          hold_generation[c] <= generation[c];
        end else if (rotate_busy) begin
          hold_real[c] <= (c + 2 < CANCELLERS) ? hold_real[(c+2)%CANCELLERS] : '0;
          hold_imag[c] <= (c + 2 < CANCELLERS) ? hold_imag[(c+2)%CANCELLERS] : '0;
          hold_cos[c] <= (c + 2 < CANCELLERS) ? hold_cos[(c+2)%CANCELLERS] : '0;
          hold_sin[c] <= (c + 2 < CANCELLERS) ? hold_sin[(c+2)%CANCELLERS] : '0;
          hold_valid[c] <= (c + 2 < CANCELLERS) ? hold_valid[(c+2)%CANCELLERS] : 1'b0;
          hold_generation[c] <= (c + 2 < CANCELLERS) ? hold_generation[(c+2)%CANCELLERS] : 1'b0;
        end
      end
    end
  end

  // rotation by the conjugate of the recorded phase, two cancellers a cycle
  logic signed [17:0]      rotate_real [2];
  logic signed [17:0]      rotate_imag [2];
  logic signed [5:0]       rotate_cos [2];
  logic signed [5:0]       rotate_sin [2];
  logic [1:0]              rotate_apply;
  logic signed [24:0]      turned_i [2];
  logic signed [24:0]      turned_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_busy <= 1'b0;
      rotate_pair <= '0;
    end else if (closing) begin
      rotate_busy <= 1'b1;
      rotate_pair <= '0;
    end else if (rotate_busy) begin
      rotate_busy <= (rotate_pair != PAIR_WIDTH'(PAIRS - 1));
      rotate_pair <= rotate_pair + 1'b1;
    end
  end

  // the holds move down by a pair each cycle, so the lanes always turn holds 0 and 1
  assign rotate_real[0] = hold_real[0];
  assign rotate_imag[0] = hold_imag[0];
  assign rotate_cos[0] = hold_cos[0];
  assign rotate_sin[0] = hold_sin[0];
  assign rotate_apply[0] = hold_valid[0];
  assign rotate_real[1] = hold_real[1];
  assign rotate_imag[1] = hold_imag[1];
  assign rotate_cos[1] = hold_cos[1];
  assign rotate_sin[1] = hold_sin[1];
  assign rotate_apply[1] = hold_valid[1];

  for (genvar l = 0; l < 2; l++) begin : g_rotate
    // w_i moves by Re(S * conj(u)), w_q by -Im(S * conj(u)), since W = w_i - j w_q
    multiply_add #(
      .A_WIDTH  (18),
      .B_WIDTH  (6),
      .SUBTRACT (1'b0)
    ) u_turn_i (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      (rotate_real[l]),
      .b      (rotate_cos[l]),
      .c      (rotate_imag[l]),
      .d      (rotate_sin[l]),
      .result (turned_i[l])
    );

    multiply_add #(
      .A_WIDTH  (18),
      .B_WIDTH  (6),
      .SUBTRACT (1'b1)
    ) u_turn_q (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      (rotate_real[l]),
      .b      (rotate_sin[l]),
      .c      (rotate_imag[l]),
      .d      (rotate_cos[l]),
      .result (turned_q[l])
    );
  end

  logic [2:0]              turn_valid;
  logic [PAIR_WIDTH-1:0]   turn_pair [3];
  logic [1:0]              turn_apply [3];
  logic [1:0]              turn_generation [2];
  logic [1:0]              pair_generation;
  logic [1:0]              pair_load;
  logic [2:0]              turn_last;
  logic signed [17:0]      step_i [2];
  logic signed [17:0]      step_q [2];
  logic [5:0]              turn_shift;

  assign turn_shift = 6'd5 + {1'b0, refine_shift};

  function automatic logic signed [17:0] clamp18(input logic signed [24:0] value);
    if (value > 25'sd131071) begin
      return 18'sd131071;
    end else if (value < -25'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= '0;
      turn_last <= '0;
      for (int s = 0; s < 3; s++) begin
        turn_pair[s] <= '0;
        turn_apply[s] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        turn_generation[s] <= '0;
      end
      for (int l = 0; l < 2; l++) begin
        step_i[l] <= '0;
        step_q[l] <= '0;
      end
    end else begin
      turn_valid <= {turn_valid[1:0], rotate_busy};
      turn_last <= {turn_last[1:0], rotate_busy & (rotate_pair == PAIR_WIDTH'(PAIRS - 1))};
      turn_pair[0] <= rotate_pair;
      turn_apply[0] <= rotate_apply;
      turn_generation[0] <= hold_generation[1:0];
      turn_generation[1] <= turn_generation[0];
      turn_apply[1] <= turn_apply[0];
      turn_apply[2] <= turn_apply[1] & ~pair_load & ~(turn_generation[1] ^ pair_generation);
      for (int s = 1; s < 3; s++) begin
        turn_pair[s] <= turn_pair[s-1];
      end
      for (int l = 0; l < 2; l++) begin
        step_i[l] <= clamp18(turned_i[l] >>> turn_shift);
        step_q[l] <= clamp18(turned_q[l] >>> turn_shift);
      end
    end
  end

  // generation and load of the pair one cycle before its write, so the check stays off the weight loop
  always_comb begin
    pair_generation = '0;
    pair_load = '0;
    for (int c = 0; c < CANCELLERS; c++) begin
      if (turn_pair[1] == PAIR_WIDTH'(c / 2)) begin
        pair_generation[c % 2] = generation[c];
        pair_load[c % 2] = canceller_load[c];
      end
    end
  end

  for (genvar c = 0; c < CANCELLERS; c++) begin : g_correction
    assign correction_apply[c] = turn_valid[2] & (turn_pair[2] == PAIR_WIDTH'(c / 2)) & turn_apply[2][c % 2];
    assign correction_i[c] = step_i[c % 2];
    assign correction_q[c] = step_q[c % 2];
  end

  assign done = turn_valid[2] & turn_last[2];

  assign busy = from_queue | (last_gap != '0) | rotate_busy | (|turn_valid)
              | (|lane_valid[0]) | (|lane_valid[1]) | (|lane_valid[2]) | (|lane_valid[3])
              | lane_last[0] | lane_last[1] | lane_last[2] | lane_last[3];

endmodule
