module fpr_mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [11:0] sample,
  input  logic [9:0]  coef_in,
  input  logic        coef_load,
  input  logic        prod_load,
  input  logic        acc_load,
  input  logic        acc_first,
  output logic [27:0] acc
);

  logic               coef_clk;
  logic               product_clk;
  logic               acc_clk;
  logic signed [9:0]  coef;
  logic signed [21:0] product;
  logic [27:0]        acc_base;

  // coefficient, loaded with the broadcast sample
  fpr_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (coef_load),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
    end else begin
      coef <= coef_in;
    end
  end

  // product
  fpr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (prod_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= $signed(sample) * coef;
    end
  end

  // accumulator
  fpr_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_load),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  assign acc_base = acc_first ? 28'd0 : acc;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_base + 28'(product);
    end
  end

endmodule
