module predictor (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        predict,
  input  logic [10:0] output_delay,
  input  logic        res_valid,
  input  logic [15:0] res_data,
  input  logic        res_flag,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  output logic        overrun,
  output logic        burst_long,
  output logic        queue_full
);

  typedef enum logic [1:0] {
    GOOD,
    RECORD,
    ZERO,
    PASS
  } burst_state_t;

  // three reads in flight, the output register and eight buffered samples
  localparam int CREDITS = 9;

  // residual input
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_flag;

  // delay line state
  logic [11:0] occupancy;
  logic [11:0] occupancy_up;
  logic [11:0] occupancy_down;
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        line_full;
  logic        write;
  logic        zero_sample;

  // burst recording
  burst_state_t burst_state;
  logic [8:0]   burst_length;
  logic [1:0]   record_entry;
  logic [15:0]  last_good;
  logic         allocate;
  logic         close_burst;
  logic         long_burst;
  logic         mark_long;

  // burst queue
  logic [2:0]         queue_write;
  logic [2:0]         queue_divide;
  logic [2:0]         queue_read;
  logic               queue_busy;
  logic [10:0]        entry_start [4];
  logic [8:0]         entry_length [4];
  logic signed [15:0] entry_left [4];
  logic signed [15:0] entry_right [4];
  logic signed [23:0] entry_step [4];
  logic [3:0]         entry_long;
  logic [3:0]         entry_ended;
  logic [3:0]         entry_ready;

  // step divider
  logic [1:0]         divide_entry;
  logic               divide_pending;
  logic               divide_start;
  logic               divide_skip;
  logic               divider_busy;
  logic               divider_done;
  logic signed [23:0] divider_step;

  // read side
  logic               head_pending;
  logic [10:0]        head_start;
  logic [8:0]         head_length;
  logic signed [23:0] head_step;
  logic signed [23:0] head_first;
  logic               head_long;
  logic               head_ready;
  logic               at_burst;
  logic               burst_active;
  logic [8:0]         burst_left;
  logic               hold;
  logic               eligible;
  logic [3:0]         credits;
  logic               issue;
  logic               replace;
  logic               release_entry;
  logic signed [23:0] accumulator;
  logic signed [23:0] accumulator_next;
  logic               interpolator_enable;
  logic               interpolator_clk;
  logic [15:0]        replacement;
  logic               transfer;

  // read pipeline, one stage for the address register and one for the macro
  logic        read_enable;
  logic        read_line;
  logic [8:0]  read_address;
  logic        tag_valid [3];
  logic        tag_line [3];
  logic        tag_half [3];
  logic        tag_replace [3];
  logic [15:0] tag_value [2];
  logic [15:0] replacement_held;
  logic [31:0] line0_data;
  logic [31:0] line1_data;
  logic [31:0] line_word;
  logic        arrival_valid;
  logic [15:0] arrival_data;

  // write port registers
  logic        write_enable;
  logic        write_line;
  logic [8:0]  write_address;
  logic [3:0]  write_mask;
  logic [31:0] write_data;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= res_data;
    in_flag <= res_flag;
  end

  // write side
  // line_full is a register beside the occupancy. One slot is kept free because a write and a read of the
  // same word in one cycle are undefined in the macro
  assign write = in_valid && !line_full;
  assign queue_busy = (queue_write - queue_read) == 3'd4;
  assign allocate = write && in_flag && (burst_state == GOOD) && predict && !queue_busy;
  assign close_burst = write && !in_flag && (burst_state == RECORD);
  // a burst is counted in RECORD and in ZERO alike, and a length of 256 marks one already found long
  assign long_burst = write && in_flag && ((burst_state == RECORD) || (burst_state == ZERO)) && (burst_length == 9'd255);
  assign mark_long = long_burst && (burst_state == RECORD);
  assign zero_sample = in_flag && ((burst_state == ZERO) || ((burst_state == GOOD) && predict && queue_busy));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      burst_state <= GOOD;
      burst_length <= 9'd0;
      record_entry <= 2'd0;
      last_good <= 16'd0;
      write_pointer <= 11'd0;
      queue_write <= 3'd0;
      overrun <= 1'b0;
      burst_long <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      overrun <= in_valid && line_full;
      burst_long <= long_burst;
      queue_full <= write && in_flag && (burst_state == GOOD) && predict && queue_busy;
      if (write) begin
        write_pointer <= write_pointer + 11'd1;
        if (!in_flag) begin
          burst_state <= GOOD;
          last_good <= in_data;
        end else begin
          case (burst_state)
            GOOD: begin
              if (!predict) begin
                burst_state <= PASS;
              end else if (queue_busy) begin
                burst_state <= ZERO;
                burst_length <= 9'd1;
              end else begin
                burst_state <= RECORD;
                burst_length <= 9'd1;
                record_entry <= queue_write[1:0];
                queue_write <= queue_write + 3'd1;
              end
            end
            RECORD: begin
              if (burst_length == 9'd255) begin
                burst_state <= ZERO;
                burst_length <= 9'd256;
              end else begin
                burst_length <= burst_length + 9'd1;
              end
            end
            ZERO: begin
              if (burst_length != 9'd256) begin
                burst_length <= burst_length + 9'd1;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      write_line <= write_pointer[10];
      write_address <= write_pointer[9:1];
      write_mask <= write_pointer[0] ? 4'b1100 : 4'b0011;
      write_data <= zero_sample ? 32'd0 : {in_data, in_data};
    end
  end

  // burst queue entries
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_long <= 4'd0;
      entry_ended <= 4'd0;
      entry_ready <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (allocate && (queue_write[1:0] == i[1:0])) begin
          entry_long[i] <= 1'b0;
          entry_ended[i] <= 1'b0;
          entry_ready[i] <= 1'b0;
        end
        if (mark_long && (record_entry == i[1:0])) begin
          entry_long[i] <= 1'b1;
          entry_ready[i] <= 1'b1;
        end
        if (close_burst && (record_entry == i[1:0])) begin
          entry_ended[i] <= 1'b1;
        end
        if (divider_done && (divide_entry == i[1:0])) begin
          entry_ready[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (allocate && (queue_write[1:0] == i[1:0])) begin
        entry_start[i] <= write_pointer;
        entry_left[i] <= last_good;
      end
      if (mark_long && (record_entry == i[1:0])) begin
        entry_length[i] <= 9'd256;
      end
      if (close_burst && (record_entry == i[1:0])) begin
        entry_length[i] <= burst_length;
        entry_right[i] <= in_data;
      end
      if (divider_done && (divide_entry == i[1:0])) begin
        entry_step[i] <= divider_step;
      end
    end
  end

  // step division, in queue order
  assign divide_entry = queue_divide[1:0];
  assign divide_pending = (queue_divide != queue_write);
  assign divide_skip = divide_pending && !divider_busy && !divider_done && entry_long[divide_entry];
  assign divide_start = divide_pending && !divider_busy && !divider_done && !entry_long[divide_entry]
                        && entry_ended[divide_entry];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_divide <= 3'd0;
    end else if (divider_done || divide_skip) begin
      queue_divide <= queue_divide + 3'd1;
    end
  end

  step_divider u_step_divider (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .start   (divide_start),
    .left    (entry_left[divide_entry]),
    .right   (entry_right[divide_entry]),
    .length  (entry_length[divide_entry]),
    .busy    (divider_busy),
    .done    (divider_done),
    .step    (divider_step)
  );

  // head of the queue
  // the head entry is copied into registers to keep the queue mux and the first-sample adder out of the read
  // decision. The copy is stale only in the cycle after a release, which can read only the sample after the
  // burst. No queued burst starts there, because one is queued only after a good sample, so reading never pauses
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_pending <= 1'b0;
      head_long <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      head_pending <= (queue_read != queue_write);
      head_long <= entry_long[queue_read[1:0]];
      head_ready <= entry_ready[queue_read[1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    head_start <= entry_start[queue_read[1:0]];
    head_length <= entry_length[queue_read[1:0]];
    head_step <= entry_step[queue_read[1:0]];
    head_first <= {entry_left[queue_read[1:0]], 8'd0} + entry_step[queue_read[1:0]];
  end

  // read side
  assign at_burst = head_pending && !burst_active && (read_pointer == head_start);
  assign hold = at_burst && !head_ready;
  assign eligible = (occupancy > {1'b0, output_delay});
  assign occupancy_up = occupancy + 12'd1;
  assign occupancy_down = occupancy - 12'd1;
  assign issue = eligible && (credits < 4'(CREDITS)) && !hold;
  assign replace = at_burst || burst_active;
  assign release_entry = issue && ((at_burst && (head_length == 9'd1))
                                   || (burst_active && (burst_left == 9'd1)));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      occupancy <= 12'd0;
      line_full <= 1'b0;
      read_pointer <= 11'd0;
      queue_read <= 3'd0;
      burst_active <= 1'b0;
      burst_left <= 9'd0;
      credits <= 4'd0;
      read_enable <= 1'b0;
    end else begin
      // increment and decrement are formed beside the read decision, which then only selects
      if (write && !issue) begin
        occupancy <= occupancy_up;
        line_full <= (occupancy == 12'd2046);
      end else if (issue && !write) begin
        occupancy <= occupancy_down;
        line_full <= 1'b0;
      end
      credits <= credits + {3'd0, issue} - {3'd0, transfer};
      read_enable <= issue;
      if (issue) begin
        read_pointer <= read_pointer + 11'd1;
        if (at_burst) begin
          burst_active <= (head_length != 9'd1);
          burst_left <= head_length - 9'd1;
        end else if (burst_active) begin
          burst_active <= (burst_left != 9'd1);
          burst_left <= burst_left - 9'd1;
        end
      end
      if (release_entry) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      read_line <= read_pointer[10];
      read_address <= read_pointer[9:1];
    end
  end

  // interpolator
  // the accumulator holds a * 256 + k * step exactly, so sample k of a burst is accumulator >>> 8
  assign accumulator_next = at_burst ? head_first : accumulator + head_step;
  assign interpolator_enable = issue && replace;
  assign replacement = head_long ? 16'd0 : accumulator_next[23:8];

  clock_gate u_interpolator_gate (
    .clk         (core_clk),
    .enable      (interpolator_enable || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (interpolator_clk)
  );

  always_ff @(posedge interpolator_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accumulator <= 24'sd0;
      replacement_held <= 16'd0;
    end else begin
      accumulator <= accumulator_next;
      replacement_held <= replacement;
    end
  end

  // tags follow each read through the address register and the macro
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      tag_line[0] <= read_pointer[10];
      tag_half[0] <= read_pointer[0];
      tag_replace[0] <= replace;
    end
    for (int i = 1; i < 3; i++) begin
      tag_line[i] <= tag_line[i - 1];
      tag_half[i] <= tag_half[i - 1];
      tag_replace[i] <= tag_replace[i - 1];
    end
    tag_value[0] <= replacement_held;
    tag_value[1] <= tag_value[0];
  end

  // delay line, samples 0 to 1023 in line 0 and 1024 to 2047 in line 1
  // port 0 only writes, so its read data is left open
  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_line0 (
    .clk         (core_clk),
    .enable0     (write_enable && !write_line),
    .write0      (1'b1),
    .mask0       (write_mask),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (),
    .enable1     (read_enable && !read_line),
    .address1    (read_address),
    .read_data1  (line0_data)
  );

  sram_512x32 u_line1 (
    .clk         (core_clk),
    .enable0     (write_enable && write_line),
    .write0      (1'b1),
    .mask0       (write_mask),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (),
    .enable1     (read_enable && read_line),
    .address1    (read_address),
    .read_data1  (line1_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign line_word = tag_line[2] ? line1_data : line0_data;
  assign arrival_valid = tag_valid[2];
  assign arrival_data = tag_replace[2] ? tag_value[1] : (tag_half[2] ? line_word[31:16] : line_word[15:0]);

  stream_output u_stream_output (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .arrival_valid (arrival_valid),
    .arrival_data  (arrival_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .transfer      (transfer)
  );

  // interpolator clocked only by a burst sample read
  interpolator_clock_burst: assert property (@(posedge interpolator_clk) disable iff (!core_reset_n || test_mode)
    issue && (burst_active || (head_pending && (read_pointer == head_start))));

endmodule
