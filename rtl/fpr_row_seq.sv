module fpr_row_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic [3:0]  cfg_bands,
  input  logic        cfg_listen_en,
  input  logic [11:0] cfg_chip_period,
  input  logic [11:0] cfg_frame_gap,
  input  logic        frame_ready,
  input  logic [62:0] sequence_bits,
  output logic        boundary,
  output logic [3:0]  frame_bands,
  output logic        frame_listen_en,
  output logic        frame_busy,
  output logic        ev_frame,
  output logic [62:0] afe_row_drive,
  output logic        afe_row_strobe,
  output logic        afe_row_group,
  output logic        afe_row_park,
  output logic [2:0]  afe_col_band,
  output logic        afe_row_band_start,
  output logic        afe_row_frame_start
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    CHIPS,
    GAP
  } state_t;

  state_t      state;
  logic [3:0]  band;
  logic [5:0]  chip;
  logic [11:0] timer;
  logic [11:0] period_less;
  logic [11:0] gap_less;
  logic [62:0] first_chip;
  logic        timer_done;
  logic        last_chip;
  logic        last_band;

  // drive word of chip 0, row r takes a[(63 - r) mod 63]
  assign first_chip[0] = sequence_bits[0];

  for (genvar r = 1; r < 63; r++) begin : g_first_chip
    assign first_chip[r] = sequence_bits[63 - r];
  end

  assign timer_done = (timer == 12'd0);
  assign last_chip = (chip == 6'd62);
  assign last_band = (band == frame_bands - 4'd1);

  assign afe_row_group = band[0];
  assign afe_col_band = band[3:1];
  assign ev_frame = afe_row_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      boundary <= 1'b0;
      frame_busy <= 1'b0;
      afe_row_strobe <= 1'b0;
      afe_row_band_start <= 1'b0;
      afe_row_frame_start <= 1'b0;
    end else begin
      boundary <= 1'b0;
      afe_row_strobe <= 1'b0;
      afe_row_band_start <= 1'b0;
      afe_row_frame_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_run) begin
            state <= START;
            boundary <= 1'b1;
            frame_busy <= 1'b1;
          end
        end
        START: begin
          if (frame_ready) begin
            state <= CHIPS;
            afe_row_strobe <= 1'b1;
            afe_row_band_start <= 1'b1;
            afe_row_frame_start <= 1'b1;
          end
        end
        CHIPS: begin
          if (timer_done) begin
            if (!last_chip) begin
              afe_row_strobe <= 1'b1;
            end else if (!afe_row_park & (!last_band | frame_listen_en)) begin
              afe_row_strobe <= 1'b1;
              afe_row_band_start <= 1'b1;
            end else begin
              state <= GAP;
            end
          end
        end
        default: begin
          if (timer_done & cfg_run) begin
            state <= START;
            boundary <= 1'b1;
          end else if (timer_done) begin
            state <= IDLE;
            frame_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // frame settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bands <= '0;
      frame_listen_en <= 1'b0;
      period_less <= '0;
      gap_less <= '0;
    end else if ((state == START) & frame_ready) begin
      frame_bands <= cfg_bands;
      frame_listen_en <= cfg_listen_en;
      period_less <= cfg_chip_period - 12'd1;
      gap_less <= cfg_frame_gap - 12'd1;
    end
  end

  // chip timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if ((state == START) & frame_ready) begin
      timer <= cfg_chip_period - 12'd1;
    end else if ((state == CHIPS) & timer_done & last_chip & (afe_row_park | last_band & !frame_listen_en)) begin
      timer <= gap_less;
    end else if ((state == CHIPS) & timer_done) begin
      timer <= period_less;
    end else if ((state == CHIPS) | (state == GAP)) begin
      timer <= timer - 12'd1;
    end
  end

  // band, chip and drive word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
      chip <= '0;
      afe_row_park <= 1'b0;
      afe_row_drive <= '0;
    end else if ((state == START) & frame_ready) begin
      band <= '0;
      chip <= '0;
      afe_row_park <= 1'b0;
      afe_row_drive <= first_chip;
    end else if ((state == CHIPS) & timer_done & !last_chip) begin
      chip <= chip + 6'd1;
      afe_row_drive <= {afe_row_drive[61:0], afe_row_drive[62]};
    end else if ((state == CHIPS) & timer_done & !afe_row_park & !last_band) begin
      band <= band + 4'd1;
      chip <= '0;
      afe_row_drive <= {afe_row_drive[61:0], afe_row_drive[62]};
    end else if ((state == CHIPS) & timer_done & !afe_row_park & frame_listen_en) begin
      chip <= '0;
      afe_row_park <= 1'b1;
      afe_row_drive <= '0;
    end else if ((state == CHIPS) & timer_done) begin
      afe_row_park <= 1'b1;
      afe_row_drive <= '0;
    end else if (state != CHIPS) begin
      afe_row_park <= 1'b1;
    end
  end

endmodule
