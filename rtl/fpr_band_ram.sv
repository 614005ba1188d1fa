module fpr_band_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  logic        macro_clk;
  logic        read_taken;
  logic [47:0] macro_dout;

  // the macro clock runs only in cycles with an access
  fpr_clock_gate u_gate (
    .clk     (clk),
    .enable  (wr_en | rd_en),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (wr_en | rd_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // output capture at the macro pins
  always_ff @(posedge clk) begin
    read_taken <= rd_en & ~wr_en;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rd_data <= macro_dout;
    end
  end

endmodule
