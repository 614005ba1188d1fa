module fpr_ingress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        afe_in_valid,
  input  logic [47:0] afe_in_data,
  input  logic        afe_in_band_start,
  input  logic        afe_in_frame_start,
  input  logic [3:0]  frame_bands,
  input  logic        frame_listen_en,
  input  logic        frame_new_kernel,
  input  logic [1:0]  buf_busy,
  output logic [1:0]  buf_wr_en,
  output logic [7:0]  buf_wr_addr,
  output logic [47:0] buf_wr_data,
  output logic        band_done,
  output logic        band_buf,
  output logic [3:0]  band_index,
  output logic        band_swap,
  output logic        lis_start,
  output logic        lis_valid,
  output logic [47:0] lis_data,
  output logic        lis_abort,
  output logic        ev_short,
  output logic        ev_long,
  output logic        ev_unmarked,
  output logic        ev_overrun
);

  typedef enum logic [2:0] {
    NONE,
    BAND,
    LISTEN,
    DISCARD,
    DROPPED
  } kind_t;

  logic        beat_valid;
  logic [47:0] beat_data;
  logic        beat_band;
  logic        beat_frame;
  logic        synced;
  kind_t       kind;
  kind_t       new_kind;
  logic [3:0]  index;
  logic [3:0]  new_index;
  logic [7:0]  count;
  logic        complete;
  logic        long_seen;
  logic        buffer;
  logic        new_buffer;
  logic [1:0]  handed;
  logic [1:0]  free;
  logic        swap_pending;
  logic        start;
  logic        store;
  logic        last_beat;
  logic        beyond;

  logic        beat_clk;
  logic        track_clk;

  // beat register at the port
  // every gate is open while reset is asserted, so gated flops also take
  // their reset at a clock edge when the reset has been low from power-up
  fpr_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (afe_in_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_band <= 1'b0;
      beat_frame <= 1'b0;
    end else begin
      beat_data <= afe_in_data;
      beat_band <= afe_in_band_start;
      beat_frame <= afe_in_frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= afe_in_valid;
    end
  end

  // band tracking
  assign start = beat_valid & beat_band & (beat_frame | synced);
  assign complete = (count == 8'd252);
  assign free = ~buf_busy & ~handed;

  always_comb begin
    if (beat_frame) begin
      new_index = '0;
    end else if (index == 4'd15) begin
      new_index = index;
    end else begin
      new_index = index + 4'd1;
    end
  end

  // the buffers alternate, and a buffer left by a short band is taken again
  always_comb begin
    new_buffer = ~buffer;
    if (new_index >= frame_bands) begin
      new_kind = ((new_index == frame_bands) & frame_listen_en) ? LISTEN : DISCARD;
    end else if (free[~buffer]) begin
      new_kind = BAND;
    end else if (free[buffer]) begin
      new_kind = BAND;
      new_buffer = buffer;
    end else begin
      new_kind = DROPPED;
    end
  end

  assign store = beat_valid & (start ? (new_kind == BAND) : (kind == BAND) & ~complete);
  assign last_beat = beat_valid & ~start & (kind == BAND) & (count == 8'd251);
  assign beyond = beat_valid & ~start & ((kind == BAND) | (kind == LISTEN)) & complete;

  fpr_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (beat_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      kind <= NONE;
      index <= '0;
      count <= '0;
      long_seen <= 1'b0;
      buffer <= 1'b1;
      buf_wr_addr <= '0;
      buf_wr_data <= '0;
    end else if (start) begin
      synced <= 1'b1;
      kind <= new_kind;
      index <= new_index;
      count <= 8'd1;
      long_seen <= 1'b0;
      buffer <= (new_kind == BAND) ? new_buffer : buffer;
      buf_wr_addr <= '0;
      buf_wr_data <= beat_data;
    end else begin
      synced <= synced;
      kind <= kind;
      index <= index;
      count <= complete ? count : count + 8'd1;
      long_seen <= long_seen | beyond;
      buffer <= buffer;
      buf_wr_addr <= count;
      buf_wr_data <= beat_data;
    end
  end

  assign lis_data = buf_wr_data;

  // a buffer is held from its hand-over until the decoder shows it busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handed <= '0;
      swap_pending <= 1'b0;
    end else begin
      handed[0] <= handed[0] & ~buf_busy[0] | last_beat & ~buffer;
      handed[1] <= handed[1] & ~buf_busy[1] | last_beat & buffer;
      if (last_beat) begin
        swap_pending <= 1'b0;
      end else if (start & beat_frame & frame_new_kernel) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // writes, hand-over and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= '0;
      band_done <= 1'b0;
      lis_start <= 1'b0;
      lis_valid <= 1'b0;
      lis_abort <= 1'b0;
      ev_short <= 1'b0;
      ev_long <= 1'b0;
      ev_unmarked <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      buf_wr_en[0] <= store & ~(start ? new_buffer : buffer);
      buf_wr_en[1] <= store & (start ? new_buffer : buffer);
      band_done <= last_beat;
      lis_start <= start & (new_kind == LISTEN);
      lis_valid <= beat_valid & (start ? (new_kind == LISTEN) : (kind == LISTEN) & ~complete);
      lis_abort <= start & (kind == LISTEN) & ~complete;
      ev_short <= start & (kind == BAND) & ~complete;
      ev_long <= beyond & ~long_seen;
      ev_unmarked <= beat_valid & (start ? (new_kind == DISCARD) : ~synced | (kind == DISCARD));
      ev_overrun <= start & (new_kind == DROPPED);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_buf <= 1'b0;
      band_index <= '0;
      band_swap <= 1'b0;
    end else if (last_beat) begin
      band_buf <= buffer;
      band_index <= index;
      band_swap <= swap_pending;
    end
  end

endmodule
