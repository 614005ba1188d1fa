module fpr_csr (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        h_req,
  input  logic [15:2] h_addr,
  input  logic        h_write,
  input  logic [31:0] h_wdata,
  output logic        c_ack,
  output logic [31:0] c_rdata,
  output logic        c_error,
  output logic        c_ready,
  output logic        c_link_ready,
  output logic        cfg_run,
  output logic        cfg_listen_en,
  output logic        cfg_freeze,
  output logic [3:0]  cfg_bands,
  output logic [11:0] cfg_chip_period,
  output logic [11:0] cfg_frame_gap,
  output logic [3:0]  cfg_shift,
  output logic [9:0]  cfg_hysteresis,
  output logic [3:0]  cfg_holdoff,
  output logic [7:0]  cfg_set_valid,
  output logic        force_req,
  output logic [2:0]  force_set,
  input  logic        hop_decision,
  input  logic [2:0]  active_set,
  input  logic        seq_loaded,
  input  logic        kernel_loaded,
  input  logic        frame_busy,
  input  logic        decode_busy,
  input  logic [79:0] scores,
  input  logic        ev_short,
  input  logic        ev_long,
  input  logic        ev_unmarked,
  input  logic        ev_overrun,
  input  logic        ev_listen_short,
  input  logic        ev_force_reject,
  input  logic        ev_hop,
  input  logic        ev_hop_held,
  input  logic        ev_clip,
  input  logic        ev_band,
  input  logic        ev_frame,
  input  logic        tbl_req,
  input  logic [9:0]  tbl_addr,
  output logic        tbl_gnt,
  output logic [15:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic        host_tbl_wr,
  output logic [2:0]  host_tbl_set,
  output logic        table_en,
  output logic        table_wr,
  output logic [9:0]  table_addr,
  output logic [15:0] table_wr_data,
  input  logic [15:0] table_rd_data,
  output logic        cal_host_req,
  output logic        cal_host_wr,
  output logic [12:0] cal_host_addr,
  output logic [31:0] cal_host_wdata,
  input  logic        cal_host_ack,
  input  logic [31:0] cal_host_rdata
);

  localparam int COUNTERS = 7;

  logic        req_sync;
  logic        pending;
  logic        accept;
  logic        busy;
  logic        started;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic        is_register;
  logic        is_table;
  logic        is_cal;
  logic [4:0]  index;
  logic        table_go;
  logic [2:0]  host_reads;
  logic [2:0]  hop_reads;
  logic        done_register;
  logic        done_table;
  logic        done_cal;
  logic        done;
  logic        field_ok;
  logic        write_ok;
  logic        reg_write;
  logic [31:0] read_value;
  logic [31:0] result;
  logic [7:0]  flags;
  logic [7:0]  flag_events;
  logic [7:0]  flag_clear;
  logic        clipped;
  logic [15:0] counts [COUNTERS];
  logic [COUNTERS-1:0] count_events;
  logic [COUNTERS-1:0] count_clear;

  logic link_clk;
  logic result_clk;
  logic ctrl_clk;
  logic chip_clk;
  logic gap_clk;
  logic shift_clk;
  logic hysteresis_clk;
  logic holdoff_clk;
  logic valid_clk;
  logic force_clk;
  logic flags_clk;
  logic table_clk;

  // link levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_ready <= 1'b0;
    end else begin
      c_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      c_link_ready <= 1'b0;
    end else begin
      c_link_ready <= 1'b1;
    end
  end

  // request from hclk
  fpr_sync u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (h_req),
    .q     (req_sync)
  );

  assign pending = req_sync ^ c_ack;
  assign accept = pending & ~busy & rst_n;

  // every gate is open while reset is asserted, so gated flops also take
  // their reset at a clock edge when the reset has been low from power-up
  fpr_clock_gate u_link_gate (
    .clk     (clk),
    .enable  (accept | ~link_rst_n),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      addr <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else begin
      addr <= h_addr;
      write <= h_write;
      wdata <= h_wdata;
    end
  end

  assign is_register = (addr[15:12] == 4'h0);
  assign is_table = (addr[15:12] == 4'h1);
  assign is_cal = addr[15];
  assign index = addr[6:2];

  // access in progress
  assign table_go = busy & is_table & ~started & ~tbl_req;
  assign done_register = busy & is_register;

  // a table or calibration write completes at the edge that writes the
  // macro, so a core reset that clears the registered write enable also ends
  // it with ERROR (fpr_correct raises cal_host_ack in that cycle for a write)
  assign done_table = busy & is_table & started & (write ? table_wr : host_reads[2]);

  assign done_cal = busy & is_cal & cal_host_req & cal_host_ack;
  assign done = rst_n & (done_register | done_table | done_cal);

  // a core reset ends every pending request with an error and no access
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      cal_host_req <= 1'b0;
      c_ack <= 1'b0;
      c_error <= 1'b0;
    end else if (!rst_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      cal_host_req <= 1'b0;
      if (pending) begin
        c_ack <= ~c_ack;
        c_error <= 1'b1;
      end
    end else if (accept) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
      started <= 1'b0;
      cal_host_req <= 1'b0;
      c_ack <= ~c_ack;
      c_error <= done_register & ~write_ok;
    end else if (busy & ~started & (is_cal | table_go)) begin
      started <= 1'b1;
      cal_host_req <= is_cal;
    end
  end

  assign cal_host_wr = write;
  assign cal_host_addr = addr[14:2];
  assign cal_host_wdata = wdata;

  // read data, held until the next completion
  always_comb begin
    if (is_table) begin
      result = {16'd0, table_rd_data};
    end else if (is_cal) begin
      result = cal_host_rdata;
    end else begin
      result = read_value;
    end
  end

  fpr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (done & ~write | ~link_rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      c_rdata <= '0;
    end else begin
      c_rdata <= result;
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (index)
      5'd0: read_value[7:0] = {cfg_bands, 1'b0, cfg_freeze, cfg_listen_en, cfg_run};
      5'd1: read_value[11:0] = cfg_chip_period;
      5'd2: read_value[11:0] = cfg_frame_gap;
      5'd3: read_value[3:0] = cfg_shift;
      5'd4: read_value[9:0] = cfg_hysteresis;
      5'd5: read_value[7:0] = cfg_set_valid;
      5'd6: read_value[8:0] = {force_req, 5'd0, force_set};
      5'd7: read_value[7:0] = {decode_busy, frame_busy, kernel_loaded, seq_loaded, 1'b0, active_set};
      5'd8: read_value[8:0] = {clipped, flags};
      5'd9: read_value[15:0] = counts[0];
      5'd10: read_value[15:0] = counts[1];
      5'd11: read_value[15:0] = counts[2];
      5'd12: read_value[15:0] = counts[3];
      5'd13: read_value[15:0] = counts[4];
      5'd14: read_value[15:0] = counts[5];
      5'd15: read_value[15:0] = counts[6];
      5'd24: read_value[3:0] = cfg_holdoff;
      default: read_value[9:0] = scores[index[2:0]*10 +: 10];
    endcase
  end

  // register write checks
  always_comb begin
    case (index)
      5'd0: field_ok = (wdata[7:4] != 4'd0) & (wdata[7:4] <= 4'd12);
      5'd1: field_ok = (wdata[11:0] >= 12'd48);
      5'd2: field_ok = (wdata[11:0] >= 12'd80);
      5'd7: field_ok = 1'b0;
      5'd24: field_ok = 1'b1;
      default: field_ok = (index <= 5'd15);
    endcase
  end

  assign write_ok = ~write | field_ok;
  assign reg_write = rst_n & done_register & write & field_ok;

  // configuration
  fpr_clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd0) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_listen_en <= 1'b0;
      cfg_freeze <= 1'b0;
      cfg_bands <= 4'd12;
    end else begin
      cfg_run <= wdata[0];
      cfg_listen_en <= wdata[1];
      cfg_freeze <= wdata[2];
      cfg_bands <= wdata[7:4];
    end
  end

  fpr_clock_gate u_chip_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd1) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chip_period <= 12'd64;
    end else begin
      cfg_chip_period <= wdata[11:0];
    end
  end

  fpr_clock_gate u_gap_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd2) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_gap <= 12'd80;
    end else begin
      cfg_frame_gap <= wdata[11:0];
    end
  end

  fpr_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd3) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shift <= '0;
    end else begin
      cfg_shift <= wdata[3:0];
    end
  end

  fpr_clock_gate u_hysteresis_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd4) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hysteresis_clk)
  );

  always_ff @(posedge hysteresis_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hysteresis <= '0;
    end else begin
      cfg_hysteresis <= wdata[9:0];
    end
  end

  fpr_clock_gate u_holdoff_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd24) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_holdoff <= '0;
    end else begin
      cfg_holdoff <= wdata[3:0];
    end
  end

  fpr_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd5) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_set_valid <= '0;
    end else begin
      cfg_set_valid <= wdata[7:0];
    end
  end

  // the hop controller takes a pending force in its decision cycle, and a
  // write in that same cycle stays pending for the next boundary
  fpr_clock_gate u_force_gate (
    .clk     (clk),
    .enable  (reg_write & (index == 5'd6) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (force_clk)
  );

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n) begin
      force_set <= '0;
    end else begin
      force_set <= wdata[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_req <= 1'b0;
    end else if (reg_write & (index == 5'd6)) begin
      force_req <= wdata[8];
    end else if (hop_decision) begin
      force_req <= 1'b0;
    end
  end

  // flags, an event beats a clear
  assign flag_events = {ev_hop_held, ev_hop, ev_force_reject, ev_listen_short, ev_overrun, ev_unmarked, ev_long, ev_short};
  assign flag_clear = (reg_write & (index == 5'd8)) ? wdata[7:0] : 8'd0;

  fpr_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  ((|flag_events) | (|flag_clear) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // CLIPPED stays off the flags gate, so that gate keeps its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else if (ev_clip) begin
      clipped <= 1'b1;
    end else if (reg_write & (index == 5'd8) & wdata[8]) begin
      clipped <= 1'b0;
    end
  end

  // counters, a clear beats an event
  assign count_events = {ev_frame, ev_band, ev_listen_short, ev_overrun, ev_unmarked, ev_long, ev_short};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_count
    logic        count_clk;
    logic [15:0] value;

    assign count_clear[n] = reg_write & (index == 5'd9 + 5'(n));

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (count_clear[n] | count_events[n] & (value != 16'hffff) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_clear[n]) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counts[n] = value;
  end

  // code table port, the loader first
  assign tbl_gnt = tbl_req;
  assign tbl_rdata = table_rd_data;
  assign tbl_rvalid = hop_reads[2];
  assign host_tbl_wr = table_wr;
  assign host_tbl_set = table_addr[9:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      table_wr <= 1'b0;
      hop_reads <= '0;
      host_reads <= '0;
    end else begin
      table_en <= tbl_req | table_go;
      table_wr <= table_go & write;
      hop_reads <= {hop_reads[1:0], tbl_req};
      host_reads <= {host_reads[1:0], table_go & ~write};
    end
  end

  fpr_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (tbl_req | table_go | ~rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
      table_wr_data <= '0;
    end else begin
      table_addr <= tbl_req ? tbl_addr : addr[11:2];
      table_wr_data <= wdata[15:0];
    end
  end

endmodule
