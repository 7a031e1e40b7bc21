module sample_fifo (
  input  logic        adc_clk,
  input  logic        adc_reset_n,
  input  logic        adc_clear,
  input  logic        write,
  input  logic [11:0] write_data,
  input  logic        write_flag,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_clear,
  output logic        smp_valid,
  output logic [11:0] smp_data,
  output logic        smp_flag,
  output logic        overflow
);

  logic [12:0] storage [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_gray_seen;
  logic        full;
  logic        overflow_toggle;

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_seen;
  logic        empty;
  logic        read;
  logic        overflow_sync;
  logic        overflow_seen;
  logic        overflow_last;

  // write side
  assign write_pointer_next = write_pointer + 5'd1;
  assign full = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});

  always_ff @(posedge adc_clk) begin
    if (write && !full) begin
      storage[write_pointer[3:0]] <= {write_flag, write_data};
    end
  end

  always_ff @(posedge adc_clk or negedge adc_reset_n) begin
    if (!adc_reset_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      read_gray_seen <= 5'd0;
      overflow_toggle <= 1'b0;
    end else if (adc_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      read_gray_seen <= 5'd0;
      overflow_toggle <= 1'b0;
    end else begin
      read_gray_seen <= read_gray_sync;
      if (write && !full) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // pointer synchronizers
  // each pointer takes one register more than the reset level that clears it, so a pointer cleared by a reset
  // never reaches the other side ahead of that reset
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_cell u_read_sync (
      .clk   (adc_clk),
      .rst_n (adc_reset_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    sync_cell u_write_sync (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  // read side
  assign read_pointer_next = read_pointer + 5'd1;
  assign empty = (read_gray == write_gray_seen);
  assign read = !empty;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      write_gray_seen <= 5'd0;
      overflow_seen <= 1'b0;
      overflow_last <= 1'b0;
      smp_valid <= 1'b0;
    end else if (core_clear) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      write_gray_seen <= 5'd0;
      overflow_seen <= 1'b0;
      overflow_last <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      overflow_seen <= overflow_sync;
      overflow_last <= overflow_seen;
      smp_valid <= read;
      if (read) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // the word was written before its pointer left the write side, so it is stable here
  always_ff @(posedge core_clk) begin
    if (read) begin
      {smp_flag, smp_data} <= storage[read_pointer[3:0]];
    end
  end

  assign overflow = overflow_seen ^ overflow_last;

endmodule
