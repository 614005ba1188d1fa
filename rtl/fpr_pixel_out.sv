module fpr_pixel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [11:0] px_data,
  input  logic [3:0]  px_band,
  input  logic        px_band_start,
  output logic        ev_band,
  output logic        pix_valid,
  output logic [11:0] pix_data,
  output logic        pix_band_start,
  output logic        pix_frame_start,
  output logic [3:0]  pix_band
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid       <= 1'b0;
      pix_data        <= '0;
      pix_band_start  <= 1'b0;
      pix_frame_start <= 1'b0;
      pix_band        <= '0;
    end else begin
      pix_valid       <= px_valid;
      pix_data        <= px_data;
      pix_band_start  <= px_band_start;
      pix_frame_start <= px_band_start && px_band == 4'd0;
      pix_band        <= px_band;
    end
  end

  assign ev_band = pix_band_start;

endmodule
