`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_NS = 80.0;
  localparam int CYCLES = 400;
  localparam int OUTPUTS = 12;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [62:0] afe_row_drive;
  logic        afe_row_strobe;
  logic        afe_row_group;
  logic        afe_row_park;
  logic [2:0]  afe_col_band;
  logic        afe_row_band_start;
  logic        afe_row_frame_start;
  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_band_start;
  logic        pix_frame_start;
  logic [3:0]  pix_band;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [4:0]  scan_out;

  fpr_engine dut (
    .core_clk            (core_clk),
    .hclk                (hclk),
    .core_rst_n          (core_rst_n),
    .hresetn             (hresetn),
    .afe_in_valid        (1'b0),
    .afe_in_data         (48'd0),
    .afe_in_band_start   (1'b0),
    .afe_in_frame_start  (1'b0),
    .afe_row_drive       (afe_row_drive),
    .afe_row_strobe      (afe_row_strobe),
    .afe_row_group       (afe_row_group),
    .afe_row_park        (afe_row_park),
    .afe_col_band        (afe_col_band),
    .afe_row_band_start  (afe_row_band_start),
    .afe_row_frame_start (afe_row_frame_start),
    .pix_valid           (pix_valid),
    .pix_data            (pix_data),
    .pix_band_start      (pix_band_start),
    .pix_frame_start     (pix_frame_start),
    .pix_band            (pix_band),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (16'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (5'd0),
    .scan_out            (scan_out)
  );

  // hclk rises at 0, 20, 40, 60 and 80 ns, so hresetn is released on an
  // edge after exactly the minimum length
  initial
    forever #5 core_clk = ~core_clk;

  initial
    forever #10 hclk = ~hclk;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (4)
      @(posedge hclk);
    hresetn <= 1'b1;
  end

  string names[OUTPUTS] = '{"afe_row_strobe", "afe_row_band_start", "afe_row_frame_start", "afe_row_park",
                            "afe_row_group", "afe_col_band", "pix_valid", "pix_band_start", "pix_frame_start",
                            "pix_band", "ahb_hreadyout", "ahb_hresp"};
  logic [3:0] values[OUTPUTS];
  int unknown[OUTPUTS];
  realtime first_unknown[OUTPUTS];
  bit watching = 1'b0;

  always_comb begin
    values[0] = {3'd0, afe_row_strobe};
    values[1] = {3'd0, afe_row_band_start};
    values[2] = {3'd0, afe_row_frame_start};
    values[3] = {3'd0, afe_row_park};
    values[4] = {3'd0, afe_row_group};
    values[5] = {1'b0, afe_col_band};
    values[6] = {3'd0, pix_valid};
    values[7] = {3'd0, pix_band_start};
    values[8] = {3'd0, pix_frame_start};
    values[9] = pix_band;
    values[10] = {3'd0, ahb_hreadyout};
    values[11] = {3'd0, ahb_hresp};
  end

  task automatic look();
    for (int k = 0; k < OUTPUTS; k++)
      if ($isunknown(values[k])) begin
        if (unknown[k] == 0)
          first_unknown[k] = $realtime;
        unknown[k]++;
      end
  endtask

  // every change after the reset is looked at, as well as both edges of
  // each clock
  always @(values[0] or values[1] or values[2] or values[3] or values[4] or values[5] or values[6] or
           values[7] or values[8] or values[9] or values[10] or values[11] or core_clk or hclk)
    if (watching)
      look();

  // before the reset acts, the registers behind the outputs are unknown
  int unknown_at_start;

  initial begin
    for (int k = 0; k < OUTPUTS; k++)
      unknown[k] = 0;
    #0.001;
    unknown_at_start = 0;
    for (int k = 0; k < OUTPUTS; k++)
      unknown_at_start += int'($isunknown(values[k]));
    #(RESET_NS - 0.001);
    watching = 1'b1;
    #0.001;
    look();
    repeat (CYCLES)
      @(negedge core_clk);
    watching = 1'b0;
    $display("INFO %0d of %0d outputs were unknown before the reset acted", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0)
      $display("FAIL simulation: no output started unknown, so the simulation is not four-state");
    for (int k = 0; k < OUTPUTS; k++)
      if (unknown[k] == 0)
        $display("PASS %s: known from the end of both resets (%0.0f ns) for %0d core cycles", names[k],
                 RESET_NS, CYCLES);
      else
        $display("FAIL %s: unknown %0d times after both resets, first at %0.3f ns", names[k], unknown[k],
                 first_unknown[k]);
    $finish;
  end

endmodule
