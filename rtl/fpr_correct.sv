module fpr_correct #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        corr_prefetch,
  input  logic [3:0]  corr_band,
  input  logic [3:0]  corr_column,
  input  logic [5:0]  corr_row_base,
  input  logic        sc_valid,
  input  logic [15:0] sc_data,
  input  logic [5:0]  sc_row,
  input  logic [3:0]  sc_column,
  input  logic [3:0]  sc_band,
  input  logic        cal_host_req,
  input  logic        cal_host_wr,
  input  logic [12:0] cal_host_addr,
  input  logic [31:0] cal_host_wdata,
  output logic        cal_host_ack,
  output logic [31:0] cal_host_rdata,
  output logic [2:0]  cal_en,
  output logic        cal_wr,
  output logic [9:0]  cal_addr,
  output logic [63:0] cal_wr_data,
  output logic [63:0] cal_wr_mask,
  input  logic [63:0] cal_rd_data0,
  input  logic [63:0] cal_rd_data1,
  input  logic [63:0] cal_rd_data2,
  output logic        px_valid,
  output logic [11:0] px_data,
  output logic [3:0]  px_band,
  output logic        px_band_start,
  output logic        ev_clip
);

  // words that the rows of one pass can span
  function automatic int pass_words(int lanes);
    int words;
    int last;
    words = 0;
    for (int base = 0; base < 63; base += lanes) begin
      last = base + lanes - 1 > 62 ? 62 : base + lanes - 1;
      if (last / 4 - base / 4 + 1 > words) begin
        words = last / 4 - base / 4 + 1;
      end
    end
    return words;
  endfunction

  localparam int WORDS     = pass_words(LANES);
  localparam int SLOT_BITS = $clog2(WORDS);

  logic                 fetching;
  logic [3:0]           fetch_word;
  logic [6:0]           last_row;
  logic [3:0]           last_word;
  logic                 fetch_clk;
  logic                 host_go;
  logic                 port_go;
  logic                 port_clk;
  logic                 write_clk;
  logic                 fetch_sampled;
  logic                 fetch_captured;
  logic                 fill;
  logic                 host_issued;
  logic                 host_sampled;
  logic                 host_captured;
  logic                 host_returned;
  logic [1:0]           read_bank;
  logic [63:0]          read_data;
  logic [SLOT_BITS-1:0] fill_slot;
  logic                 fill_slot_clk;
  logic                 rdata_clk;
  logic [63:0]          words [WORDS];
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_slot_clk;
  logic [15:0]          entry;
  logic signed [16:0]   difference;
  logic                 offset_clk;
  logic                 offset_valid;
  logic signed [16:0]   offset_difference;
  logic [7:0]           offset_gain;
  logic [3:0]           offset_band;
  logic                 offset_start;
  logic                 gain_clk;
  logic                 gain_valid;
  logic signed [24:0]   gain_product;
  logic [3:0]           gain_band;
  logic                 gain_start;
  logic signed [24:0]   biased;
  logic signed [17:0]   quotient;
  logic [11:0]          pixel;
  logic                 pixel_clk;

  // prefetch, one word a cycle from the pass's first row to its last
  assign last_row  = 7'(corr_row_base) + 7'(LANES - 1);
  assign last_word = last_row > 7'd62 ? 4'd15 : last_row[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else begin
      fetching <= corr_prefetch || (fetching && fetch_word != last_word);
    end
  end

  fpr_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (corr_prefetch | fetching),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
    end else begin
      fetch_word <= corr_prefetch ? corr_row_base[5:2] : fetch_word + 4'd1;
    end
  end

  // macro port, prefetch first, host in the free cycles
  assign host_go = cal_host_req && !fetching && !host_issued && !host_sampled && !host_captured && !host_returned;
  assign port_go = fetching || host_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_en <= '0;
    end else if (fetching) begin
      cal_en <= 3'(1) << corr_band[3:2];
    end else if (host_go) begin
      cal_en <= 3'(1) << cal_host_addr[12:11];
    end else begin
      cal_en <= '0;
    end
  end

  fpr_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_go),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  logic [31:0] write_word;
  logic        write_high;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_wr <= 1'b0;
    end else begin
      cal_wr <= !fetching && cal_host_wr;
    end
  end

  always_ff @(posedge port_clk) begin
    cal_addr <= fetching ? {corr_band[1:0], corr_column, fetch_word} : cal_host_addr[10:1];
  end

  fpr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (host_go & cal_host_wr),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= cal_host_wdata;
    write_high <= cal_host_addr[0];
  end

  // both halves take the same host word, and the mask picks the half
  assign cal_wr_data = {write_word, write_word};
  assign cal_wr_mask = {{32{write_high}}, {32{~write_high}}};

  // read data returns three cycles after the port registers load; a write is
  // answered in the host_issued cycle, whose closing edge writes the macro, so
  // a core reset that clears the registered enable also ends it with ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_sampled  <= 1'b0;
      fetch_captured <= 1'b0;
      fill           <= 1'b0;
      host_issued    <= 1'b0;
      host_sampled   <= 1'b0;
      host_captured  <= 1'b0;
      host_returned  <= 1'b0;
    end else begin
      fetch_sampled  <= fetching;
      fetch_captured <= fetch_sampled;
      fill           <= fetch_captured;
      host_issued    <= host_go;
      host_sampled   <= host_issued & ~cal_wr;
      host_captured  <= host_sampled;
      host_returned  <= host_captured;
    end
  end

  assign cal_host_ack = host_issued & cal_wr | host_returned;

  assign read_bank = host_captured ? cal_host_addr[12:11] : corr_band[3:2];

  always_comb begin
    case (read_bank)
      2'd0:    read_data = cal_rd_data0;
      2'd1:    read_data = cal_rd_data1;
      default: read_data = cal_rd_data2;
    endcase
  end

  fpr_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (host_captured & ~cal_host_wr),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cal_host_rdata <= cal_host_addr[0] ? read_data[63:32] : read_data[31:0];
  end

  // prefetch buffer
  fpr_clock_gate u_fill_slot_gate (
    .clk     (clk),
    .enable  (corr_prefetch | fill),
    .scan_en (scan_en),
    .gclk    (fill_slot_clk)
  );

  always_ff @(posedge fill_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
    end else begin
      fill_slot <= corr_prefetch ? '0 : fill_slot + 1'b1;
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill && fill_slot == SLOT_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
    end

    assign words[i] = word;
  end

  // offset
  // the pass's pixels come in row order, so the word moves on after each row 4n + 3
  fpr_clock_gate u_read_slot_gate (
    .clk     (clk),
    .enable  (corr_prefetch | (sc_valid & sc_row[1:0] == 2'd3)),
    .scan_en (scan_en),
    .gclk    (read_slot_clk)
  );

  always_ff @(posedge read_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else begin
      read_slot <= corr_prefetch ? '0 : read_slot + 1'b1;
    end
  end

  assign entry      = words[read_slot][sc_row[1:0]*16 +: 16];
  assign difference = $signed({sc_data[15], sc_data}) - $signed({{3{entry[7]}}, entry[7:0], 6'd0});

  fpr_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (sc_valid),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_difference <= difference;
    offset_gain       <= entry[15:8];
    offset_band       <= sc_band;
    offset_start      <= sc_row == 6'd0 && sc_column == 4'd0;
  end

  // gain
  fpr_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (offset_valid),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_product <= offset_difference * $signed({1'b0, offset_gain});
    gain_band    <= offset_band;
    gain_start   <= offset_start;
  end

  // round and saturate
  assign biased   = gain_product + 25'sd64;
  assign quotient = 18'(biased >>> 7);

  always_comb begin
    if (quotient < 18'sd0) begin
      pixel = 12'd0;
    end else if (quotient > 18'sd4095) begin
      pixel = 12'd4095;
    end else begin
      pixel = quotient[11:0];
    end
  end

  assign ev_clip = gain_valid & ((quotient < 18'sd0) | (quotient > 18'sd4095));

  fpr_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (gain_valid),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_data <= '0;
      px_band <= '0;
    end else begin
      px_data <= pixel;
      px_band <= gain_band;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid  <= 1'b0;
      gain_valid    <= 1'b0;
      px_valid      <= 1'b0;
      px_band_start <= 1'b0;
    end else begin
      offset_valid  <= sc_valid;
      gain_valid    <= offset_valid;
      px_valid      <= gain_valid;
      px_band_start <= gain_valid && gain_start;
    end
  end

  // a pass's words are complete before its first pixel and kept until its last
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(sc_valid && fill));
    end
  end

endmodule
