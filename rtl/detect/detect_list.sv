module detect_list
  import nbis_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       candidate_valid,
  input  logic [7:0]                 candidate_bin,
  input  logic [15:0]                candidate_power,
  input  logic                       marks_done,
  output logic [3:0]                 jammer_count,
  output logic [JAMMER_SLOTS*8-1:0]  jammer_bins,
  output logic [JAMMER_SLOTS*16-1:0] jammer_powers,
  output logic                       list_valid,
  output logic [7:0]                 list_bin,
  output logic [15:0]                list_power,
  output logic                       list_done
);

  // working list, strongest first, the lower bin first on equal power
  logic [JAMMER_SLOTS-1:0] entry_valid;
  logic [7:0]              entry_bin [JAMMER_SLOTS];
  logic [15:0]             entry_power [JAMMER_SLOTS];
  logic [JAMMER_SLOTS-1:0] ahead;

  always_comb begin
    for (int i = 0; i < JAMMER_SLOTS; i++) begin
      ahead[i] = entry_valid[i]
        && (entry_power[i] > candidate_power || (entry_power[i] == candidate_power && entry_bin[i] < candidate_bin));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < JAMMER_SLOTS; i++) begin
        entry_bin[i] <= 8'd0;
        entry_power[i] <= 16'd0;
      end
    end else if (start) begin
      entry_valid <= '0;
      for (int i = 0; i < JAMMER_SLOTS; i++) begin
        entry_bin[i] <= 8'd0;
        entry_power[i] <= 16'd0;
      end
    end else if (candidate_valid) begin
      for (int i = 0; i < JAMMER_SLOTS; i++) begin
        if (!ahead[i]) begin
          if (i == 0 || ahead[i - 1]) begin
            entry_valid[i] <= 1'b1;
            entry_bin[i] <= candidate_bin;
            entry_power[i] <= candidate_power;
          end else begin
            entry_valid[i] <= entry_valid[i - 1];
            entry_bin[i] <= entry_bin[i - 1];
            entry_power[i] <= entry_power[i - 1];
          end
        end
      end
    end
  end

  // publish and send
  logic [3:0] entry_count;
  logic [3:0] send_index;
  logic       sending;

  always_comb begin
    entry_count = 4'd0;
    for (int i = 0; i < JAMMER_SLOTS; i++) begin
      entry_count = entry_count + {3'd0, entry_valid[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jammer_count <= 4'd0;
      jammer_bins <= '0;
      jammer_powers <= '0;
      sending <= 1'b0;
      send_index <= 4'd0;
      list_valid <= 1'b0;
      list_bin <= 8'd0;
      list_power <= 16'd0;
      list_done <= 1'b0;
    end else begin
      list_valid <= 1'b0;
      list_done <= 1'b0;
      if (marks_done) begin
        jammer_count <= entry_count;
        for (int i = 0; i < JAMMER_SLOTS; i++) begin
          jammer_bins[i*8 +: 8] <= entry_bin[i];
          jammer_powers[i*16 +: 16] <= entry_power[i];
        end
        sending <= 1'b1;
        send_index <= 4'd0;
      end else if (sending) begin
        if (send_index < jammer_count) begin
          list_valid <= 1'b1;
          list_bin <= jammer_bins[send_index[2:0]*8 +: 8];
          list_power <= jammer_powers[send_index[2:0]*16 +: 16];
          send_index <= send_index + 4'd1;
        end else begin
          list_done <= 1'b1;
          sending <= 1'b0;
        end
      end
    end
  end

endmodule
