module residual_sum #(
  parameter int CANCELLERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sample_valid,
  input  logic signed [11:0]        sample_data,
  input  logic                      sample_flag,
  input  logic signed [16:0]        estimate [CANCELLERS],
  input  logic                      adapt,
  input  logic [3:0]                mu_shift,
  input  logic [4:0]                freq_shift,
  output logic                      res_valid,
  output logic signed [15:0]        res_data,
  output logic                      res_flag,
  output logic                      step_enable,
  output logic signed [15:0]        step_weight,
  output logic signed [31:0]        step_frequency
);

  localparam int LEVELS = $clog2(CANCELLERS);
  localparam int SAMPLE_DELAY = 4 + LEVELS;

  function automatic int level_count(input int level);
    int count;
    count = CANCELLERS;
    for (int i = 0; i < level; i++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  logic signed [19:0] partial [LEVELS+1][CANCELLERS];
  logic signed [11:0] data_line [SAMPLE_DELAY];
  logic [SAMPLE_DELAY-1:0] valid_line;
  logic [SAMPLE_DELAY-1:0] flag_line;
  logic signed [20:0] difference;

  // adder tree, one level a stage
  for (genvar i = 0; i < CANCELLERS; i++) begin : g_leaf
    assign partial[0][i] = 20'(estimate[i]);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < CANCELLERS; i++) begin : g_node
      if (i < level_count(level)) begin : g_used
        if (2 * i + 1 < level_count(level - 1)) begin : g_pair
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              partial[level][i] <= '0;
            end else begin
              partial[level][i] <= partial[level-1][2*i] + partial[level-1][2*i+1];
            end
          end
        end else begin : g_single
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              partial[level][i] <= '0;
            end else begin
              partial[level][i] <= partial[level-1][2*i];
            end
          end
        end
      end else begin : g_unused
        assign partial[level][i] = '0;
      end
    end
  end

  // sample waits for the sum of its estimates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SAMPLE_DELAY; i++) begin
        data_line[i] <= '0;
      end
      valid_line <= '0;
      flag_line <= '0;
    end else begin
      data_line[0] <= sample_data;
      for (int i = 1; i < SAMPLE_DELAY; i++) begin
        data_line[i] <= data_line[i-1];
      end
      valid_line <= {valid_line[SAMPLE_DELAY-2:0], sample_valid};
      flag_line <= {flag_line[SAMPLE_DELAY-2:0], sample_flag};
    end
  end

  // r = sat16(16 * x - sum of estimates)
  assign difference = {{5{data_line[SAMPLE_DELAY-1][11]}}, data_line[SAMPLE_DELAY-1], 4'b0000}
                    - 21'(partial[LEVELS][0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_flag <= 1'b0;
    end else begin
      res_valid <= valid_line[SAMPLE_DELAY-1];
      res_flag <= flag_line[SAMPLE_DELAY-1];
      if (valid_line[SAMPLE_DELAY-1]) begin
        if (difference > 21'sd32767) begin
          res_data <= 16'sd32767;
        end else if (difference < -21'sd32768) begin
          res_data <= -16'sd32768;
        end else begin
          res_data <= difference[15:0];
        end
      end
    end
  end

  // scaled residual for the canceller steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_enable <= 1'b0;
      step_weight <= '0;
      step_frequency <= '0;
    end else begin
      step_enable <= res_valid & ~res_flag & adapt;
      step_weight <= res_data >>> mu_shift;
      step_frequency <= $signed({res_data, 16'h0000}) >>> freq_shift;
    end
  end

endmodule
