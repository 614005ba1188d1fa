module fpr_scaler #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic [LANES*28-1:0] lane_acc,
  input  logic               pass_done,
  input  logic [5:0]         pass_row_base,
  input  logic [3:0]         pass_column,
  input  logic [3:0]         pass_band,
  input  logic [3:0]         pass_shift,
  output logic               sc_valid,
  output logic [15:0]        sc_data,
  output logic [5:0]         sc_row,
  output logic [3:0]         sc_column,
  output logic [3:0]         sc_band
);

  logic [27:0]        hold [LANES];
  logic [3:0]         hold_column;
  logic [3:0]         hold_band;
  logic [3:0]         hold_shift;
  logic               hold_clk;
  logic [LANES-1:0]   select;
  logic               emitting;
  logic               emit_clk;
  logic               result_clk;
  logic [5:0]         row;
  logic               emit_last;
  logic [27:0]        value;
  logic signed [28:0] doubled;
  logic signed [28:0] shifted;
  logic [15:0]        rounded;
  logic [15:0]        saturated;

  // results of the finished pass
  fpr_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (pass_done),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_hold
    logic [27:0] sum;

    always_ff @(posedge hold_clk) begin
      sum <= lane_acc[i*28 +: 28];
    end

    assign hold[i] = sum;
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_column <= '0;
      hold_band   <= '0;
      hold_shift  <= '0;
    end else begin
      hold_column <= pass_column;
      hold_band   <= pass_band;
      hold_shift  <= pass_shift;
    end
  end

  // one lane per cycle, rows above 62 dropped
  // the lane select is one-hot to keep the wide result mux shallow
  assign emitting  = |select;
  assign emit_last = select[LANES-1] || row == 6'd62;

  fpr_clock_gate u_emit_gate (
    .clk     (clk),
    .enable  (pass_done | emitting),
    .scan_en (scan_en),
    .gclk    (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      row    <= '0;
    end else begin
      select <= pass_done ? LANES'(1) : emit_last ? '0 : select << 1;
      row    <= pass_done ? pass_row_base : row + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= emitting;
    end
  end

  always_comb begin
    value = '0;
    for (int i = 0; i < LANES; i++) begin
      value = value | (hold[i] & {28{select[i]}});
    end
  end

  // (y + 2^(s-1)) >> s is taken as ((2y >> s) + 1) >> 1, which also gives y at s = 0.
  // the limits are checked on 2y >> s, so the increment only needs the low 17 bits
  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> hold_shift;
  assign rounded = 16'((shifted[16:0] + 17'd1) >> 1);

  always_comb begin
    if (shifted > 29'sd65534) begin
      saturated = 16'h7fff;
    end else if (shifted < -29'sd65537) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded;
    end
  end

  fpr_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (emitting),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sc_data   <= saturated;
    sc_row    <= row;
    sc_column <= hold_column;
    sc_band   <= hold_band;
  end

  // the hold registers are free again long before the next pass ends
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!pass_done || !emitting);
    end
  end

endmodule
