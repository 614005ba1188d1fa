module fpr_kernel #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               kload_valid,
  input  logic [5:0]         kload_tap,
  input  logic [9:0]         kload_data,
  input  logic               rotate,
  input  logic               swap,
  output logic [LANES*10-1:0] taps
);

  localparam int TAPS = 63;

  logic [9:0] shadow [TAPS];
  logic [9:0] active [TAPS];
  logic       active_clk;

  // shadow, written one tap per table word
  // h[j] goes to tap (63 - j) mod 63, which is its place at step 0 of a pass
  // every gate is open while reset is asserted, so gated flops also take
  // their reset at a clock edge when the reset has been low from power-up
  for (genvar i = 0; i < TAPS; i++) begin : g_shadow
    localparam logic [5:0] INDEX = 6'((TAPS - i) % TAPS);

    logic       shadow_clk;
    logic [9:0] tap;

    fpr_clock_gate u_gate (
      .clk     (clk),
      .enable  ((kload_valid && kload_tap == INDEX) || !rst_n),
      .scan_en (scan_en),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else begin
        tap <= kload_data;
      end
    end

    assign shadow[i] = tap;
  end

  // rotating register
  fpr_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (rotate | swap | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_active
    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[i] <= '0;
      end else begin
        active[i] <= swap ? shadow[i] : active[(i + TAPS - 1) % TAPS];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_taps
    assign taps[i*10 +: 10] = active[i];
  end

  // the shadow must not change while it is moved into the rotating register
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(swap && kload_valid));
    end
  end

endmodule
