`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int EXTRA = 256;
  localparam int MAX_SHIFTS = 16384;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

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
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // shift clocks, 25 MHz each, with hclk out of phase
  initial
    forever #20 core_clk = ~core_clk;

  initial begin
    #7;
    forever #20 hclk = ~hclk;
  end

  int length[CHAINS];
  int clock_of[CHAINS] = '{0, 0, 0, 0, 1};
  string clock_name[2] = '{"core_clk", "hclk"};
  int shifts;
  bit pattern[CHAINS][MAX_SHIFTS];
  int ones[CHAINS];
  int first_miss[CHAINS];
  int misses[CHAINS];

  // one bit in on each falling edge of the chain's clock, and the bit that
  // the last edge shifted out is taken first
  task automatic shift_chain(int chain);
    for (int step = 0; step < shifts; step++) begin
      if (clock_of[chain] == 0)
        @(negedge core_clk);
      else
        @(negedge hclk);
      if (step >= length[chain] && scan_out[chain] !== pattern[chain][step - length[chain]]) begin
        if (misses[chain] == 0)
          first_miss[chain] = step - length[chain];
        misses[chain]++;
      end
      scan_in[chain] = pattern[chain][step];
    end
  endtask

  initial begin
    int seed;
    int longest;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    length = '{0, 0, 0, 0, 0};
    void'($value$plusargs("length0=%d", length[0]));
    void'($value$plusargs("length1=%d", length[1]));
    void'($value$plusargs("length2=%d", length[2]));
    void'($value$plusargs("length3=%d", length[3]));
    void'($value$plusargs("length4=%d", length[4]));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("FAIL scan: no length given for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + EXTRA;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL scan: a chain of %0d flops is longer than this bench takes", longest);
      $finish;
    end

    // a pattern of one value would pass a chain that is stuck
    for (int chain = 0; chain < CHAINS; chain++) begin
      ones[chain] = 0;
      for (int step = 0; step < shifts; step++) begin
        pattern[chain][step] = 1'($urandom());
        ones[chain] += int'(pattern[chain][step]);
      end
      if (ones[chain] < shifts / 4 || ones[chain] > 3 * shifts / 4) begin
        $display("FAIL scan: pattern of chain %0d has %0d ones in %0d bits", chain, ones[chain], shifts);
        $finish;
      end
      misses[chain] = 0;
    end

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0)
        $display("PASS scan chain %0d on %s: %0d bits arrived intact after exactly %0d shifts",
                 chain, clock_name[clock_of[chain]], shifts - length[chain], length[chain]);
      else
        $display("FAIL scan chain %0d on %s: %0d of %0d bits wrong after %0d shifts, first at bit %0d",
                 chain, clock_name[clock_of[chain]], misses[chain], shifts - length[chain],
                 length[chain], first_miss[chain]);
    end
    $finish;
  end

endmodule
