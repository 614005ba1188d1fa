module fpr_decode_ctrl #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [3:0]  cfg_shift,
  input  logic        band_done,
  input  logic        band_buf,
  input  logic [3:0]  band_index,
  input  logic        band_swap,
  output logic [1:0]  buf_busy,
  output logic        swap_queued,
  output logic        decode_busy,
  output logic [1:0]  buf_rd_en,
  output logic [7:0]  buf_rd_addr,
  input  logic [47:0] buf_rd_data0,
  input  logic [47:0] buf_rd_data1,
  output logic [11:0] sample,
  output logic        coef_load,
  output logic        prod_load,
  output logic        acc_load,
  output logic        acc_first,
  output logic        kernel_rotate,
  output logic        kernel_swap,
  output logic        pass_done,
  output logic [5:0]  pass_row_base,
  output logic [3:0]  pass_column,
  output logic [3:0]  pass_band,
  output logic [3:0]  pass_shift,
  output logic        corr_prefetch,
  output logic [3:0]  corr_band,
  output logic [3:0]  corr_column,
  output logic [5:0]  corr_row_base
);

  localparam logic [5:0] LAST_STEP     = 6'd62;
  localparam logic [5:0] PREFETCH_STEP = 6'd32;
  localparam logic [5:0] LAST_PASS_MIN = 6'(63 - LANES);
  localparam logic [5:0] PASS_STRIDE   = 6'(LANES);

  // queued band
  logic        queued_valid;
  logic        queued_buf;
  logic [3:0]  queued_band;
  logic        queued_swap;

  // band being read
  logic [3:0]  current_band;
  logic [3:0]  current_shift;

  // position of the read in the read stage
  logic [5:0]  step;
  logic [5:0]  chip;
  logic [5:0]  row_base;
  logic [3:0]  column;
  logic        read_swap;

  // lane pipeline
  logic        macro_valid;
  logic        macro_buf;
  logic [1:0]  macro_lane;
  logic        macro_first;
  logic        macro_last;
  logic        data_buf;
  logic [1:0]  data_lane;
  logic        data_first;
  logic        data_last;
  logic        product_first;
  logic        product_last;
  logic        acc_last;

  logic        reading;
  logic        pass_end;
  logic        pass_last;
  logic        band_end;
  logic        continuing;
  logic        starting;
  logic        issue;
  logic        issue_buf;
  logic        issue_band_end;
  logic        next_buf;
  logic        next_swap;
  logic        queue_load;
  logic        queued_valid_next;
  logic        queued_buf_next;
  logic        queued_swap_next;
  logic        prefetch_next;
  logic        pass_start;
  logic [5:0]  step_next;
  logic [5:0]  chip_next;
  logic [5:0]  row_base_next;
  logic [3:0]  column_next;
  logic [1:0]  busy_next;
  logic        position_clk;
  logic        band_clk;
  logic        queue_clk;
  logic        prefetch_clk;
  logic        pass_clk;
  logic        sample_clk;
  logic [47:0] read_word;

  // read sequencing
  // a band continues from its last read, or the next one starts right after it
  assign reading        = |buf_rd_en;
  assign pass_end       = step == LAST_STEP;
  assign pass_last      = row_base >= LAST_PASS_MIN;
  assign band_end       = pass_end && pass_last && column == 4'd15;
  assign continuing     = reading && !band_end;
  assign starting       = !continuing && (queued_valid || band_done);
  assign issue          = continuing || starting;
  assign next_buf       = queued_valid ? queued_buf : band_buf;
  assign next_swap      = queued_valid ? queued_swap : band_swap;
  assign issue_buf      = starting ? next_buf : buf_rd_en[1];
  assign issue_band_end = continuing && step == LAST_STEP - 6'd1 && pass_last && column == 4'd15;

  assign step_next     = starting || pass_end ? 6'd0 : step + 6'd1;
  assign row_base_next = starting || (pass_end && pass_last) ? 6'd0 : pass_end ? row_base + PASS_STRIDE : row_base;
  assign chip_next     = step_next == 6'd0 ? row_base_next : chip == LAST_STEP ? 6'd0 : chip + 6'd1;
  assign column_next   = starting ? 4'd0 : pass_end && pass_last ? column + 4'd1 : column;

  fpr_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= '0;
      chip     <= '0;
      row_base <= '0;
      column   <= '0;
    end else begin
      step     <= step_next;
      chip     <= chip_next;
      row_base <= row_base_next;
      column   <= column_next;
    end
  end

  assign buf_rd_addr = {chip, column[3:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en <= '0;
      read_swap <= 1'b0;
    end else begin
      buf_rd_en <= {issue && issue_buf, issue && !issue_buf};
      read_swap <= starting && next_swap;
    end
  end

  // band taken at its first read
  fpr_clock_gate u_band_gate (
    .clk     (clk),
    .enable  (starting),
    .scan_en (scan_en),
    .gclk    (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_band  <= '0;
      current_shift <= '0;
    end else begin
      current_band  <= queued_valid ? queued_band : band_index;
      current_shift <= cfg_shift;
    end
  end

  // queue
  assign queue_load        = band_done && !(starting && !queued_valid);
  assign queued_valid_next = queue_load || (queued_valid && !starting);
  assign queued_buf_next   = queue_load ? band_buf : queued_buf;
  assign queued_swap_next  = queue_load ? band_swap : queued_swap;

  fpr_clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_load),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_buf  <= 1'b0;
      queued_band <= '0;
      queued_swap <= 1'b0;
    end else begin
      queued_buf  <= band_buf;
      queued_band <= band_index;
      queued_swap <= band_swap;
    end
  end

  assign busy_next[0] = (queued_valid_next && !queued_buf_next) || (issue && !issue_band_end && !issue_buf);
  assign busy_next[1] = (queued_valid_next && queued_buf_next) || (issue && !issue_band_end && issue_buf);

  // the shadow stays in use until the swap, two cycles after the band's first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      buf_busy     <= '0;
      swap_queued  <= 1'b0;
      decode_busy  <= 1'b0;
    end else begin
      queued_valid <= queued_valid_next;
      buf_busy     <= busy_next;
      swap_queued  <= (queued_valid_next && queued_swap_next) || (starting && next_swap) || read_swap;
      decode_busy  <= queued_valid_next || issue || reading || macro_valid || coef_load || prod_load || acc_load;
    end
  end

  // lane pipeline
  // a read registered at edge e is sampled by the macro at e + 1 and captured at e + 2, the sample
  // and coefficients load at e + 3, the product at e + 4 and the accumulator from e + 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      macro_buf     <= 1'b0;
      macro_lane    <= '0;
      macro_first   <= 1'b0;
      macro_last    <= 1'b0;
      kernel_swap   <= 1'b0;
      coef_load     <= 1'b0;
      data_buf      <= 1'b0;
      data_lane     <= '0;
      data_first    <= 1'b0;
      data_last     <= 1'b0;
      prod_load     <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      acc_load      <= 1'b0;
      acc_first     <= 1'b0;
      acc_last      <= 1'b0;
      pass_done     <= 1'b0;
    end else begin
      macro_valid   <= reading;
      macro_buf     <= buf_rd_en[1];
      macro_lane    <= column[1:0];
      macro_first   <= step == 6'd0;
      macro_last    <= step == LAST_STEP;
      kernel_swap   <= read_swap;
      coef_load     <= macro_valid;
      data_buf      <= macro_buf;
      data_lane     <= macro_lane;
      data_first    <= macro_first;
      data_last     <= macro_last;
      prod_load     <= coef_load;
      product_first <= data_first;
      product_last  <= data_last;
      acc_load      <= prod_load;
      acc_first     <= product_first;
      acc_last      <= product_last;
      pass_done     <= acc_load && acc_last;
    end
  end

  assign kernel_rotate = coef_load;

  // broadcast sample
  assign read_word = data_buf ? buf_rd_data1 : buf_rd_data0;

  fpr_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (coef_load),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= read_word[data_lane*12 +: 12];
  end

  // pass description, taken with the pass's first accumulate
  assign pass_start = acc_load && acc_first;

  fpr_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_row_base <= '0;
      pass_column   <= '0;
      pass_band     <= '0;
      pass_shift    <= '0;
    end else begin
      pass_row_base <= row_base;
      pass_column   <= column;
      pass_band     <= current_band;
      pass_shift    <= current_shift;
    end
  end

  // calibration prefetch of the pass's rows
  assign prefetch_next = continuing && step == PREFETCH_STEP - 6'd1;

  fpr_clock_gate u_prefetch_gate (
    .clk     (clk),
    .enable  (prefetch_next),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_band     <= '0;
      corr_column   <= '0;
      corr_row_base <= '0;
    end else begin
      corr_band     <= current_band;
      corr_column   <= column;
      corr_row_base <= row_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_prefetch <= 1'b0;
    end else begin
      corr_prefetch <= prefetch_next;
    end
  end

  // a finished band never lands in a buffer that the decoder still holds
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!band_done || !buf_busy[band_buf]);
    end
  end

endmodule
