module detect_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_half,
  input  logic       start_scale,
  input  logic       over_x,
  input  logic       over_y,
  input  logic       finish,
  output logic [1:0] read_enable,
  output logic [7:0] read_address0,
  output logic [7:0] read_address1,
  output logic [7:0] angle,
  output logic       angle_split,
  output logic       hold,
  output logic       select,
  output logic       split,
  output logic       scale,
  output logic [1:0] write_enable,
  output logic [7:0] write_address0,
  output logic [7:0] write_address1,
  output logic       pair_valid,
  output logic [7:0] pair_bin,
  output logic       spectrum_busy,
  output logic [3:0] exponent,
  output logic [3:0] frame_exponent
);

  localparam logic [8:0] STAGE_LAST = 9'd135;
  localparam logic [8:0] SPLIT_LAST = 9'd257;
  localparam logic [8:0] SCALE_LOAD = 9'd2;

  typedef enum logic [1:0] {
    IDLE,
    STAGES,
    SPLIT,
    TAIL
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       split;
    logic       first;
    logic       select;
    logic [6:0] location0;
    logic [6:0] location1;
    logic [7:0] bin;
  } tag_t;

  phase_t     phase;
  logic [8:0] count;
  logic [2:0] stage;
  logic       half;
  logic       stage_scale;
  logic       over_sticky;
  logic       over_valid;

  // word a of butterfly j: a zero inserted at bit 7 - stage
  function automatic logic [7:0] spread(input logic [6:0] index, input logic [7:0] low_mask);
    spread = (({1'b0, index} << 1) & ~{low_mask[6:0], 1'b1}) | ({1'b0, index} & low_mask);
  endfunction

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7 - i];
    end
  endfunction

  // butterfly addresses
  logic [7:0] low_mask;
  logic [7:0] span_bit;
  logic [7:0] address_a;
  logic [7:0] address_b;
  logic       parity_a;
  logic [7:0] fft_angle;

  assign low_mask = 8'hFF >> (4'(stage) + 4'd1);
  assign span_bit = 8'h80 >> stage;
  assign address_a = spread(count[6:0], low_mask);
  assign address_b = address_a | span_bit;
  assign parity_a = ^address_a;
  assign fft_angle = 8'(({1'b0, count[6:0]} & low_mask) << (4'(stage) + 4'd1));

  // split addresses, Z[k] then Z[256 - k]
  logic [7:0] split_bin;
  logic [7:0] split_address;
  logic       split_bank;

  assign split_bin = count[8:1];
  assign split_address = count[0] ? reverse(8'd0 - split_bin) : reverse(split_bin);
  assign split_bank = ^split_address;

  // issue
  tag_t issue;

  always_comb begin
    issue = '0;
    if (phase == STAGES && !count[8] && !count[7]) begin
      issue.valid = 1'b1;
      issue.select = parity_a;
      issue.location0 = parity_a ? address_b[7:1] : address_a[7:1];
      issue.location1 = parity_a ? address_a[7:1] : address_b[7:1];
    end else if (phase == SPLIT) begin
      issue.valid = 1'b1;
      issue.split = 1'b1;
      issue.first = !count[0];
      issue.select = split_bank;
      issue.location0 = split_address[7:1];
      issue.location1 = split_address[7:1];
      issue.bin = split_bin;
    end
  end

  // both words of a butterfly in one macro would need two words from one port in one cycle
  butterfly_banks_differ: assert property (@(posedge clk) disable iff (!rst_n) !(phase == STAGES && !count[8] && !count[7] && (^address_a == ^address_b)));

  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;
  logic [7:0] angle0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
    end else begin
      read_enable[0] <= issue.valid && (!issue.split || !issue.select);
      read_enable[1] <= issue.valid && (!issue.split || issue.select);
      tag0 <= issue;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
    end
  end

  always_ff @(posedge clk) begin
    read_address0 <= {half, issue.location0};
    read_address1 <= {half, issue.location1};
    angle0 <= (phase == SPLIT) ? split_bin : fft_angle;
    angle <= angle0;
    angle_split <= tag0.split;
  end

  assign hold = tag2.valid && tag2.split && tag2.first;
  assign select = tag2.select;
  assign split = tag2.split;

  // write back and split results
  logic [1:0] over_valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      pair_valid <= 1'b0;
      over_valid_delay <= 2'b00;
    end else begin
      write_enable <= {2{tag5.valid && !tag5.split}};
      pair_valid <= tag5.valid && tag5.split && !tag5.first;
      over_valid_delay <= {over_valid_delay[0], write_enable[0]};
    end
  end

  assign over_valid = over_valid_delay[1];

  logic unused_select;
  assign unused_select = tag5.select;

  always_ff @(posedge clk) begin
    write_address0 <= {half, tag5.location0};
    write_address1 <= {half, tag5.location1};
    pair_bin <= tag5.bin;
  end

  // stage and split counting, block scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 9'd0;
      stage <= 3'd0;
      half <= 1'b0;
      stage_scale <= 1'b0;
      over_sticky <= 1'b0;
      exponent <= 4'd0;
      frame_exponent <= 4'd0;
    end else begin
      if (over_valid && (over_x || over_y)) begin
        over_sticky <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= STAGES;
            count <= 9'd0;
            stage <= 3'd0;
            half <= start_half;
            over_sticky <= start_scale;
            exponent <= 4'd1;
          end
        end
        STAGES: begin
          count <= count + 9'd1;
          if (count == SCALE_LOAD) begin
            stage_scale <= over_sticky;
            exponent <= exponent + {3'd0, over_sticky};
            over_sticky <= over_valid && (over_x || over_y);
          end
          if (count == STAGE_LAST) begin
            count <= 9'd0;
            stage <= stage + 3'd1;
            if (stage == 3'd7) begin
              phase <= SPLIT;
            end
          end
        end
        SPLIT: begin
          count <= count + 9'd1;
          if (count == SPLIT_LAST) begin
            phase <= TAIL;
          end
        end
        TAIL: begin
          if (finish) begin
            phase <= IDLE;
            stage_scale <= 1'b0;
            frame_exponent <= exponent;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign scale = stage_scale || phase == SPLIT || phase == TAIL;
  assign spectrum_busy = phase == SPLIT || phase == TAIL;

  // stage and twiddle angle held while idle
  stage_held_idle: assert property (@(posedge clk) disable iff (!rst_n) (phase == IDLE) && !start |=> $stable(stage));
  angle_held_idle: assert property (@(posedge clk) disable iff (!rst_n) (phase == IDLE) && !start |=> $stable(angle));

endmodule
