module fpr_table_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr,
  input  logic [9:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data
);

  logic        macro_clk;
  logic        read_taken;
  logic [15:0] macro_dout;

  // the macro clock runs only in cycles with an access
  fpr_clock_gate u_gate (
    .clk     (clk),
    .enable  (en),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (en),
    .A_WEN       (wr),
    .A_REN       (~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // output capture at the macro pins
  always_ff @(posedge clk) begin
    read_taken <= en & ~wr;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rd_data <= macro_dout;
    end
  end

endmodule
