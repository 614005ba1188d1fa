module fpr_monitor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        lis_start,
  input  logic        lis_valid,
  input  logic [47:0] lis_data,
  input  logic        lis_abort,
  input  logic        slot_timeout,
  input  logic        mload_valid,
  input  logic [4:0]  mload_index,
  input  logic [15:0] mload_data,
  output logic        mon_busy,
  output logic        mon_scores_valid,
  input  logic        mon_take,
  output logic [79:0] scores,
  output logic        ev_listen_short
);

  localparam int SETS = 8;
  localparam int COLUMNS = 16;

  logic         slot_open;
  logic         scoring;
  logic [7:0]   beat;
  logic [7:0]   position;
  logic [5:0]   chip;
  logic [1:0]   lane_group;
  logic         take;
  logic         slot_end;
  logic         close;
  logic [2:0]   score_set;
  logic [511:0] sequences;
  logic [SETS-1:0] code;
  logic [5:0]   agreements [SETS][COLUMNS];
  logic [5:0]   updated [SETS][4];
  logic [4:0]   distance [COLUMNS];
  logic [5:0]   pair [8];
  logic [6:0]   quad [4];
  logic [7:0]   octet [2];
  logic [8:0]   total;

  logic         sequence_clk;

  // each column counts the chips m where sign and code agree, so its sum is 2m - 63
  assign take = lis_start | slot_open & lis_valid;
  assign position = lis_start ? 8'd0 : beat;
  assign chip = position[7:2];
  assign lane_group = position[1:0];
  assign slot_end = slot_open & lis_valid & (beat == 8'd251);
  assign close = slot_open & ~lis_start & ~slot_end & (lis_abort | slot_timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      beat <= '0;
      ev_listen_short <= 1'b0;
    end else begin
      ev_listen_short <= close | lis_start & lis_abort & slot_open;
      if (lis_start) begin
        slot_open <= 1'b1;
        beat <= 8'd1;
      end else if (close | slot_end) begin
        slot_open <= 1'b0;
      end else if (take) begin
        beat <= beat + 8'd1;
      end
    end
  end

  // code sequences of all sets, shifted in word by word
  // every gate is open while reset is asserted, so gated flops also take
  // their reset at a clock edge when the reset has been low from power-up
  fpr_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (mload_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequences <= '0;
    end else begin
      sequences <= {mload_data, sequences[511:16]};
    end
  end

  // correlators, one gate per beat of the chip
  for (genvar s = 0; s < SETS; s++) begin : g_code
    assign code[s] = sequences[s*64 + chip];
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic [5:0] previous;
      assign previous = (chip == 6'd0) ? 6'd0 : agreements[s][lane_group*4 + i];
      assign updated[s][i] = previous + {5'd0, lis_data[12*i + 11] ^ code[s]};
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_group
    logic group_clk;

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (take & (lane_group == 2'(j)) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar s = 0; s < SETS; s++) begin : g_set
      for (genvar i = 0; i < 4; i++) begin : g_lane
        logic [5:0] value;

        always_ff @(posedge group_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= updated[s][i];
          end
        end

        assign agreements[s][j*4 + i] = value;
      end
    end
  end

  // scoring, one set per cycle: |2m - 63| = 2e + 1 with e = m[4:0] or its
  // complement, so a set scores 2 x (sum of e) + 16
  for (genvar c = 0; c < COLUMNS; c++) begin : g_distance
    assign distance[c] = agreements[score_set][c][4:0] ^ {5{~agreements[score_set][c][5]}};
  end

  for (genvar n = 0; n < 8; n++) begin : g_pair
    assign pair[n] = {1'b0, distance[2*n]} + {1'b0, distance[2*n + 1]} + 6'd1;
  end

  for (genvar n = 0; n < 4; n++) begin : g_quad
    assign quad[n] = {1'b0, pair[2*n]} + {1'b0, pair[2*n + 1]};
  end

  for (genvar n = 0; n < 2; n++) begin : g_octet
    assign octet[n] = {1'b0, quad[2*n]} + {1'b0, quad[2*n + 1]};
  end

  assign total = {1'b0, octet[0]} + {1'b0, octet[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      score_set <= '0;
      mon_scores_valid <= 1'b0;
      mon_busy <= 1'b0;
    end else begin
      mon_busy <= (slot_open & ~close & ~slot_end) | lis_start | slot_end | scoring & (score_set != 3'd7);
      if (slot_end) begin
        scoring <= 1'b1;
        score_set <= '0;
      end else if (scoring) begin
        scoring <= (score_set != 3'd7);
        score_set <= score_set + 3'd1;
      end
      if (scoring & (score_set == 3'd7)) begin
        mon_scores_valid <= 1'b1;
      end else if (mon_take | close | lis_start) begin
        mon_scores_valid <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_score
    logic score_clk;

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (scoring & (score_set == 3'(s)) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (score_clk)
    );

    always_ff @(posedge score_clk or negedge rst_n) begin
      if (!rst_n) begin
        scores[s*10 +: 10] <= '0;
      end else begin
        scores[s*10 +: 10] <= {total, 1'b0};
      end
    end
  end

endmodule
