module fpr_hop (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        boundary,
  output logic        frame_ready,
  output logic [62:0] sequence_bits,
  output logic        frame_new_kernel,
  input  logic        cfg_freeze,
  input  logic [9:0]  cfg_hysteresis,
  input  logic [3:0]  cfg_holdoff,
  input  logic [7:0]  cfg_set_valid,
  input  logic        force_req,
  input  logic [2:0]  force_set,
  input  logic        host_tbl_wr,
  input  logic [2:0]  host_tbl_set,
  input  logic        mon_busy,
  input  logic        mon_scores_valid,
  output logic        mon_take,
  input  logic [79:0] scores,
  input  logic        swap_queued,
  output logic        tbl_req,
  output logic [9:0]  tbl_addr,
  input  logic        tbl_gnt,
  input  logic [15:0] tbl_rdata,
  input  logic        tbl_rvalid,
  output logic        kload_valid,
  output logic [5:0]  kload_tap,
  output logic [9:0]  kload_data,
  output logic        mload_valid,
  output logic [4:0]  mload_index,
  output logic [15:0] mload_data,
  output logic [2:0]  active_set,
  output logic        seq_loaded,
  output logic        kernel_loaded,
  output logic        ev_hop,
  output logic        ev_force_reject,
  output logic        ev_hop_held
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DECIDE,
    SCAN,
    COMPARE,
    LOAD,
    BURST
  } state_t;

  typedef enum logic [1:0] {
    SEQUENCE,
    KERNEL,
    MONITOR
  } phase_t;

  state_t      state;
  phase_t      start_phase;
  phase_t      req_phase;
  phase_t      req_next;
  phase_t      rx_phase;
  phase_t      rx_next;
  logic [5:0]  req_count;
  logic [5:0]  rx_count;
  logic        req_last;
  logic        rx_last;
  logic        need_kernel;
  logic [7:0]  candidates;
  logic [7:0]  scan_mask;
  logic [2:0]  scan_index;
  logic [9:0]  scan_score;
  logic [9:0]  best_score;
  logic [2:0]  best_set;
  logic        found;
  logic [9:0]  active_score;
  logic        better;
  logic        force_ok;
  logic        quieter;
  logic        rule_change;
  logic [4:0]  hold_count;
  logic        held;
  logic        change;
  logic [2:0]  new_set;
  logic        start_burst;
  logic        load_sequence;
  logic        load_kernel;
  logic        rx_frame_ready;
  logic        host_dirty;

  logic        scan_clk;
  logic        candidate_clk;
  logic        kload_clk;
  logic        mload_clk;

  // code table word of a load step
  function automatic logic [9:0] table_word(input phase_t phase, input logic [5:0] count, input logic [2:0] set);
    case (phase)
      SEQUENCE: table_word = {set, 5'b10000, count[1:0]};
      KERNEL: table_word = {set, 1'b0, count};
      default: table_word = {count[4:2], 5'b10000, count[1:0]};
    endcase
  endfunction

  function automatic logic last_step(input phase_t phase, input logic [5:0] count);
    case (phase)
      SEQUENCE: last_step = (count == 6'd3);
      KERNEL: last_step = (count == 6'd62);
      default: last_step = (count == 6'd31);
    endcase
  endfunction

  // decision
  assign force_ok = force_req & cfg_set_valid[force_set];
  assign scan_score = scores[scan_index*10 +: 10];
  assign better = scan_mask[scan_index] & (~found | (scan_score < best_score));
  assign quieter = ({1'b0, best_score} + {1'b0, cfg_hysteresis}) < {1'b0, active_score};
  assign rule_change = found & (best_set != active_set) & quieter;
  assign held = (hold_count <= {1'b0, cfg_holdoff});

  always_comb begin
    change = 1'b0;
    new_set = force_set;
    if ((state == DECIDE) & force_ok) begin
      change = (force_set != active_set);
    end else if (state == COMPARE) begin
      change = rule_change & ~held;
      new_set = best_set;
    end
  end

  assign start_burst = (state == LOAD) & cfg_set_valid[active_set] & (kernel_loaded | ~swap_queued);
  assign start_phase = ~seq_loaded ? SEQUENCE : (~kernel_loaded ? KERNEL : MONITOR);
  assign host_dirty = host_tbl_wr & (host_tbl_set == active_set);
  assign load_sequence = start_burst & ~seq_loaded;
  assign load_kernel = start_burst & ~kernel_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mon_take <= 1'b0;
      ev_hop <= 1'b0;
      ev_force_reject <= 1'b0;
      ev_hop_held <= 1'b0;
    end else begin
      mon_take <= 1'b0;
      ev_hop <= change;
      ev_force_reject <= 1'b0;
      ev_hop_held <= (state == COMPARE) & rule_change & held;
      case (state)
        IDLE: begin
          if (boundary) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!mon_busy) begin
            state <= DECIDE;
            mon_take <= 1'b1;
          end
        end
        DECIDE: begin
          ev_force_reject <= force_req & ~force_ok;
          if (!force_ok & mon_scores_valid & !cfg_freeze) begin
            state <= SCAN;
          end else begin
            state <= LOAD;
          end
        end
        SCAN: begin
          if (scan_index == 3'd7) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          state <= LOAD;
        end
        LOAD: begin
          if (!cfg_set_valid[active_set]) begin
            state <= IDLE;
          end else if (start_burst) begin
            state <= BURST;
          end
        end
        default: begin
          if (tbl_rvalid & rx_last & (rx_phase == MONITOR)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // active set and loaded flags
  // a burst sets the flag of a copy only when it reads that copy, since its
  // reads reach the macro after a host write of the same cycle. such a write
  // still clears the flag of every copy that the burst does not read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= '0;
      seq_loaded <= 1'b0;
      kernel_loaded <= 1'b0;
    end else if (change) begin
      active_set <= new_set;
      seq_loaded <= 1'b0;
      kernel_loaded <= 1'b0;
    end else begin
      seq_loaded <= load_sequence | seq_loaded & ~host_dirty;
      kernel_loaded <= load_kernel | kernel_loaded & ~host_dirty;
    end
  end

  // boundaries since the last change of the active set
  // the count steps at DECIDE, ahead of the compare of the same boundary, so a
  // compare reads 1 to 15 while a hold is possible and the count stops at 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 5'd16;
    end else if (change) begin
      hold_count <= '0;
    end else if ((state == DECIDE) & ~hold_count[4]) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // set scan, one set per cycle
  // every gate is open while reset is asserted, so gated flops also take
  // their reset at a clock edge when the reset has been low from power-up
  fpr_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  ((state == DECIDE) | (state == SCAN) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_mask <= '0;
      scan_index <= '0;
      found <= 1'b0;
      best_score <= '0;
      best_set <= '0;
      active_score <= '0;
    end else if (state == DECIDE) begin
      scan_mask <= candidates & cfg_set_valid;
      scan_index <= '0;
      found <= 1'b0;
      best_score <= best_score;
      best_set <= best_set;
      active_score <= active_score;
    end else begin
      scan_mask <= scan_mask;
      scan_index <= scan_index + 3'd1;
      found <= found | better;
      best_score <= better ? scan_score : best_score;
      best_set <= better ? scan_index : best_set;
      active_score <= (scan_index == active_set) ? scan_score : active_score;
    end
  end

  // sets valid when the monitor took its sequences
  fpr_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (start_burst | ~rst_n),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else begin
      candidates <= cfg_set_valid;
    end
  end

  // table reads, issued back to back
  assign req_last = last_step(req_phase, req_count);
  assign rx_last = last_step(rx_phase, rx_count);
  assign req_next = (req_phase == SEQUENCE) & need_kernel ? KERNEL : MONITOR;
  assign rx_next = (rx_phase == SEQUENCE) & need_kernel ? KERNEL : MONITOR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_kernel <= 1'b0;
      tbl_req <= 1'b0;
      tbl_addr <= '0;
      req_phase <= SEQUENCE;
      req_count <= '0;
    end else if (start_burst) begin
      need_kernel <= ~kernel_loaded;
      tbl_req <= 1'b1;
      tbl_addr <= table_word(start_phase, 6'd0, active_set);
      req_phase <= start_phase;
      req_count <= '0;
    end else if (tbl_req & tbl_gnt & req_last & (req_phase == MONITOR)) begin
      tbl_req <= 1'b0;
    end else if (tbl_req & tbl_gnt & req_last) begin
      tbl_addr <= table_word(req_next, 6'd0, active_set);
      req_phase <= req_next;
      req_count <= '0;
    end else if (tbl_req & tbl_gnt) begin
      tbl_addr <= table_word(req_phase, req_count + 6'd1, active_set);
      req_count <= req_count + 6'd1;
    end
  end

  // returned words, in request order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_phase <= SEQUENCE;
      rx_count <= '0;
    end else if (start_burst) begin
      rx_phase <= start_phase;
      rx_count <= '0;
    end else if (tbl_rvalid & rx_last) begin
      rx_phase <= rx_next;
      rx_count <= '0;
    end else if (tbl_rvalid) begin
      rx_count <= rx_count + 6'd1;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_sequence
    localparam int WIDTH = (w == 3) ? 15 : 16;
    logic word_clk;

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (tbl_rvalid & (rx_phase == SEQUENCE) & (rx_count[1:0] == 2'(w)) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_bits[w*16 +: WIDTH] <= '0;
      end else begin
        sequence_bits[w*16 +: WIDTH] <= tbl_rdata[WIDTH-1:0];
      end
    end
  end

  // kernel stream to the shadow register
  fpr_clock_gate u_kload_gate (
    .clk     (clk),
    .enable  (tbl_rvalid & (rx_phase == KERNEL) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (kload_clk)
  );

  always_ff @(posedge kload_clk or negedge rst_n) begin
    if (!rst_n) begin
      kload_tap <= '0;
      kload_data <= '0;
    end else begin
      kload_tap <= rx_count;
      kload_data <= tbl_rdata[9:0];
    end
  end

  // sequences to the monitor
  fpr_clock_gate u_mload_gate (
    .clk     (clk),
    .enable  (tbl_rvalid & (rx_phase == MONITOR) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (mload_clk)
  );

  always_ff @(posedge mload_clk or negedge rst_n) begin
    if (!rst_n) begin
      mload_index <= '0;
      mload_data <= '0;
    end else begin
      mload_index <= rx_count[4:0];
      mload_data <= tbl_rdata;
    end
  end

  // frame start once the sequence and kernel are in
  assign rx_frame_ready = tbl_rvalid & rx_last & (rx_phase != MONITOR) & (rx_next == MONITOR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kload_valid <= 1'b0;
      mload_valid <= 1'b0;
      frame_ready <= 1'b0;
      frame_new_kernel <= 1'b0;
    end else begin
      kload_valid <= tbl_rvalid & (rx_phase == KERNEL);
      mload_valid <= tbl_rvalid & (rx_phase == MONITOR);
      frame_ready <= rx_frame_ready | start_burst & (start_phase == MONITOR) | (state == LOAD) & ~cfg_set_valid[active_set];
      if (rx_frame_ready) begin
        frame_new_kernel <= need_kernel;
      end else if ((state == LOAD) & (~cfg_set_valid[active_set] | start_burst & (start_phase == MONITOR))) begin
        frame_new_kernel <= 1'b0;
      end
    end
  end

endmodule
