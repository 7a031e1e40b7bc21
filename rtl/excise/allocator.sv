module allocator #(
  parameter int CANCELLERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [CANCELLERS-1:0] mask,
  input  logic                  jam_valid,
  input  logic [7:0]            jam_bin,
  input  logic                  jam_done,
  output logic [CANCELLERS-1:0] active,
  output logic [7:0]            bin [CANCELLERS],
  output logic [CANCELLERS-1:0] load,
  output logic [31:0]           load_frequency
);

  localparam int SLOTS = nbis_pkg::JAMMER_SLOTS;

  typedef enum logic [1:0] {
    COLLECT,
    ASSIGN
  } state_t;

  state_t                  state;
  logic [7:0]              list_bin [SLOTS];
  logic [3:0]              list_count;
  logic [CANCELLERS-1:0]   seen;
  logic [7:0]              compare_bin;
  logic [CANCELLERS-1:0]   within_one;
  logic [CANCELLERS-1:0]   within_two;
  logic                    assigned;
  logic [CANCELLERS-1:0]   free;
  logic [CANCELLERS-1:0]   chosen;
  logic [8:0]              distance [CANCELLERS];

  // distance of the bin under test to every canceller; the list shifts toward entry 0 while it is assigned
  assign compare_bin = (state == ASSIGN) ? list_bin[0] : jam_bin;

  for (genvar c = 0; c < CANCELLERS; c++) begin : g_distance
    assign distance[c] = {1'b0, compare_bin} - {1'b0, bin[c]};
    assign within_one[c] = active[c] & ((distance[c] == 9'd0) | (distance[c] == 9'd1) | (distance[c] == 9'h1FF));
    assign within_two[c] = active[c] & ((distance[c] == 9'd0) | (distance[c] == 9'd1) | (distance[c] == 9'd2)
                                       | (distance[c] == 9'h1FF) | (distance[c] == 9'h1FE));
  end

  // lowest free canceller in the mask
  assign assigned = |within_two;
  assign free = ~active & mask;
  assign chosen = free & (~free + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      for (int i = 0; i < SLOTS; i++) begin
        list_bin[i] <= '0;
      end
      list_count <= '0;
      seen <= '0;
      active <= '0;
      for (int c = 0; c < CANCELLERS; c++) begin
        bin[c] <= '0;
      end
      load <= '0;
      load_frequency <= '0;
    end else begin
      load <= '0;
      active <= active & mask & {CANCELLERS{enable}};
      case (state)
        COLLECT: begin
          if (jam_valid) begin
            if (list_count < 4'(SLOTS)) begin
              list_bin[list_count[2:0]] <= jam_bin;
              list_count <= list_count + 1'b1;
            end
            seen <= seen | within_one;
          end
          if (jam_done) begin
            seen <= '0;
            if (enable) begin
              active <= active & mask & seen;
              state <= ASSIGN;
            end else begin
              list_count <= '0;
            end
          end
        end
        ASSIGN: begin
          if (list_count == '0) begin
            state <= COLLECT;
          end else begin
            list_count <= list_count - 1'b1;
            for (int i = 0; i < SLOTS - 1; i++) begin
              list_bin[i] <= list_bin[i+1];
            end
            if (enable & ~assigned & (|chosen)) begin
              active <= (active & mask) | chosen;
              load <= chosen;
              load_frequency <= {1'b0, list_bin[0], 23'h000000};
              for (int c = 0; c < CANCELLERS; c++) begin
                if (chosen[c]) begin
                  bin[c] <= list_bin[0];
                end
              end
            end
          end
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

endmodule
