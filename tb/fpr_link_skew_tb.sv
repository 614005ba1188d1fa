`timescale 1ns/1ps

module fpr_link_skew_tb;

  localparam int HELD = 47;
  localparam int REGISTERS = 25;
  localparam int HANG_LIMIT = 400;

  localparam int KIND_REGISTER = 0;
  localparam int KIND_TABLE = 1;
  localparam int KIND_CAL = 2;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        afe_in_valid = 1'b0;
  logic [47:0] afe_in_data = '0;
  logic        afe_in_band_start = 1'b0;
  logic        afe_in_frame_start = 1'b0;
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
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;
  logic [HELD-1:0] link_clear_n = '0;

  assign ahb_hready = ahb_hreadyout;

  fpr_engine dut (.*);

  // clocks, restarted at the same phase for every trial
  real core_half_ns = 5.0;
  real host_half_ns = 10.065;
  event restart;

  initial begin
    forever begin
      fork
        begin
          #1.0;
          forever #(core_half_ns) core_clk = ~core_clk;
        end
        begin
          #3.7;
          forever #(host_half_ns) hclk = ~hclk;
        end
        @(restart);
      join_any
      disable fork;
      core_clk = 1'b0;
      hclk = 1'b0;
    end
  end

  // clear of each held request flop, late by its own delay
  int clear_ps [HELD];

  for (genvar index = 0; index < HELD; index++) begin : g_clear
    always @(hresetn)
      link_clear_n[index] <= #(clear_ps[index] / 1000.0) hresetn;
  end

  // the copy edge is the rising edge of the link gate's clock
  real trial_start;
  real copy_time;
  bit  watching;

  always @(posedge dut.\u_csr.link_clk )
    if (watching && copy_time < 0.0)
      copy_time = $realtime - trial_start;

  // writes seen at the macro pins
  string writes [$];

  function automatic string table_write(logic [9:0] word, logic [15:0] data);
    logic [15:0] address;
    address = 16'h1000 + 16'(word) * 4;
    return $sformatf("table 0x%04h written 0x%04h", address, data);
  endfunction

  function automatic string cal_write(int bank, logic [9:0] word, logic [63:0] data, logic [63:0] mask);
    logic [15:0] base;
    base = 16'h8000 + 16'(bank * 1024 + word) * 8;
    if (mask === {{32{1'b1}}, 32'd0})
      return $sformatf("calibration 0x%04h written 0x%08h", base + 16'd4, data[63:32]);
    if (mask === {32'd0, {32{1'b1}}})
      return $sformatf("calibration 0x%04h written 0x%08h", base, data[31:0]);
    return $sformatf("calibration 0x%04h written 0x%016h mask 0x%016h", base, data, mask);
  endfunction

  always @(posedge dut.\u_table_ram.u_macro .A_CLK)
    if (dut.\u_table_ram.u_macro .A_MEN !== 1'b0 && dut.\u_table_ram.u_macro .A_WEN !== 1'b0)
      writes.push_back(table_write(dut.\u_table_ram.u_macro .A_ADDR, dut.\u_table_ram.u_macro .A_DIN));

  always @(posedge dut.\u_cal_ram0.u_macro .A_CLK)
    if (dut.\u_cal_ram0.u_macro .A_MEN !== 1'b0 && dut.\u_cal_ram0.u_macro .A_WEN !== 1'b0)
      writes.push_back(cal_write(0, dut.\u_cal_ram0.u_macro .A_ADDR, dut.\u_cal_ram0.u_macro .A_DIN,
                                 dut.\u_cal_ram0.u_macro .A_BM));

  always @(posedge dut.\u_cal_ram1.u_macro .A_CLK)
    if (dut.\u_cal_ram1.u_macro .A_MEN !== 1'b0 && dut.\u_cal_ram1.u_macro .A_WEN !== 1'b0)
      writes.push_back(cal_write(1, dut.\u_cal_ram1.u_macro .A_ADDR, dut.\u_cal_ram1.u_macro .A_DIN,
                                 dut.\u_cal_ram1.u_macro .A_BM));

  always @(posedge dut.\u_cal_ram2.u_macro .A_CLK)
    if (dut.\u_cal_ram2.u_macro .A_MEN !== 1'b0 && dut.\u_cal_ram2.u_macro .A_WEN !== 1'b0)
      writes.push_back(cal_write(2, dut.\u_cal_ram2.u_macro .A_ADDR, dut.\u_cal_ram2.u_macro .A_DIN,
                                 dut.\u_cal_ram2.u_macro .A_BM));

  // register map
  function automatic logic [15:0] register_address(int index);
    return index < 24 ? 16'(index * 4) : 16'h0060;
  endfunction

  function automatic string register_name(int index);
    case (index)
      0: return "CTRL";
      1: return "CHIP_PERIOD";
      2: return "FRAME_GAP";
      3: return "SHIFT";
      4: return "HYSTERESIS";
      5: return "SET_VALID";
      6: return "FORCE";
      7: return "STATUS";
      8: return "FLAGS";
      9: return "SHORT_COUNT";
      10: return "LONG_COUNT";
      11: return "UNMARKED_COUNT";
      12: return "OVERRUN_COUNT";
      13: return "LISTEN_SHORT_COUNT";
      14: return "BAND_COUNT";
      15: return "FRAME_COUNT";
      24: return "HOP_HOLDOFF";
      default: return $sformatf("SCORE%0d", index - 16);
    endcase
  endfunction

  // host side
  bit hung;

  task automatic ahb(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit okay);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > HANG_LIMIT) begin
        hung = 1'b1;
        break;
      end
      @(negedge hclk);
    end
    okay = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  // trial: both resets, link up, the access with hresetn at its time, readback
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] readback [REGISTERS];
  bit          readback_okay [REGISTERS];
  bit          access_okay;

  task automatic trial(input bit issue, input bit cut, input real cut_time);
    logic [31:0] value;
    bit          okay;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hung = 1'b0;
    watching = 1'b0;
    #20;
    -> restart;
    trial_start = $realtime;
    copy_time = -1.0;
    #100;
    core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (30) @(posedge hclk);
    writes.delete();

    if (issue) begin
      watching = 1'b1;
      fork
        ahb(access_address, 1'b1, access_data, value, access_okay);
        if (cut) begin
          #(trial_start + cut_time - $realtime);
          hresetn = 1'b0;
        end
      join
      if (cut) begin
        repeat (3) @(posedge hclk);
        hresetn <= 1'b1;
        repeat (30) @(posedge hclk);
      end
    end
    repeat (20) @(posedge core_clk);

    for (int index = 0; index < REGISTERS; index++) begin
      ahb(register_address(index), 1'b0, 32'd0, value, okay);
      readback[index] = value;
      readback_okay[index] = okay;
    end
  endtask

  // outcomes
  logic [31:0] base_values [REGISTERS];
  logic [31:0] done_values [REGISTERS];
  string       done_writes [$];

  function automatic string differences(bit performed);
    string text;
    bit    match;
    text = "";
    for (int index = 0; index < REGISTERS; index++) begin
      logic [31:0] expected;
      expected = performed ? done_values[index] : base_values[index];
      if (!readback_okay[index])
        text = {text, $sformatf(", %s read gets ERROR", register_name(index))};
      else if (readback[index] !== expected)
        text = {text, $sformatf(", %s reads 0x%08h, expected 0x%08h", register_name(index), readback[index], expected)};
    end
    match = writes.size() == (performed ? done_writes.size() : 0);
    if (match && performed)
      foreach (writes[entry])
        match &= writes[entry] == done_writes[entry];
    if (!match) begin
      foreach (writes[entry])
        text = {text, ", ", writes[entry]};
      if (writes.size() == 0)
        text = {text, ", no write at the macro"};
    end
    if (text.len() > 2)
      text = text.substr(2, text.len() - 1);
    return text;
  endfunction

  initial begin
    int kind;
    int seed;
    int draws;
    int first_ps;
    int last_ps;
    int step_ps;
    int trials;
    int failures;
    string access;
    string expected_write;
    string nothing;
    string whole;
    real copy_edge;

    if (!$value$plusargs("kind=%d", kind))
      kind = KIND_CAL;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("draws=%d", draws))
      draws = 8;
    if (!$value$plusargs("first_ps=%d", first_ps))
      first_ps = -2000;
    if (!$value$plusargs("last_ps=%d", last_ps))
      last_ps = 1000;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 100;

    case (kind)
      KIND_REGISTER: begin
        access_address = 16'h0014;
        access_data = 32'h0000_00ff;
        expected_write = "";
      end
      KIND_TABLE: begin
        access_address = 16'h1abc;
        access_data = 32'h0000_a5c3;
        expected_write = table_write(access_address[11:2], access_data[15:0]);
      end
      default: begin
        access_address = 16'h9abc;
        access_data = 32'h0000_0055;
        expected_write = $sformatf("calibration 0x%04h written 0x%08h", access_address, access_data);
      end
    endcase
    access = $sformatf("write 0x%08h to 0x%04h", access_data, access_address);
    if (expected_write != "")
      done_writes.push_back(expected_write);

    foreach (clear_ps[index])
      clear_ps[index] = 0;

    // the two allowed outcomes, from a trial without the access and one without the reset
    trial(1'b0, 1'b0, 0.0);
    foreach (base_values[index])
      base_values[index] = readback[index];
    nothing = differences(1'b0);
    if (hung)
      nothing = "a transfer hangs";
    if (nothing != "") begin
      $display("FAIL %s: the trial without an access: %s", access, nothing);
      $display("DONE trials 0 failed 1");
      $finish;
    end

    trial(1'b1, 1'b0, 0.0);
    copy_edge = copy_time;
    foreach (done_values[index])
      done_values[index] = base_values[index];
    if (kind == KIND_REGISTER)
      done_values[5] = access_data;
    whole = differences(1'b1);
    if (!access_okay)
      whole = "ERROR response";
    if (copy_edge < 0.0)
      whole = "no copy edge";
    if (hung)
      whole = "a transfer hangs";
    if (whole != "") begin
      $display("FAIL %s: the access without hresetn is not performed whole: %s", access, whole);
      $display("DONE trials 0 failed 1");
      $finish;
    end
    foreach (done_values[index])
      done_values[index] = readback[index];
    $display("INFO %s: copy edge E at %0.3f ns of the trial", access, copy_edge);

    trials = 0;
    failures = 0;
    for (int draw = -1; draw < draws; draw++) begin
      int    state;
      string skew;
      string line;

      // a directed skew first, h_addr[15] cleared 1.5 ns ahead of every other bit
      if (draw < 0) begin
        skew = "directed skew";
        foreach (clear_ps[index])
          clear_ps[index] = index == 13 ? 0 : 1500;
      end else begin
        skew = $sformatf("draw %0d", draw);
        state = seed * 7919 + draw;
        foreach (clear_ps[index])
          clear_ps[index] = $unsigned($random(state)) % 1501;
      end
      line = $sformatf("DELAYS %s, seed %0d, ps:", skew, seed);
      foreach (clear_ps[index])
        line = {line, $sformatf(" %0d", clear_ps[index])};
      $display("%s", line);

      for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
        string place;
        place = $sformatf("%s, hresetn at E%s%0.1f ns", skew, offset < 0 ? "-" : "+",
                          (offset < 0 ? -offset : offset) / 1000.0);
        trial(1'b1, 1'b1, copy_edge + offset / 1000.0);
        trials++;
        nothing = differences(1'b0);
        whole = differences(1'b1);
        if (hung) begin
          failures++;
          $display("FAIL %s, %s: a transfer hangs", access, place);
        end else if (nothing != "" && whole != "") begin
          failures++;
          $display("FAIL %s, %s: %s", access, place, nothing);
        end else begin
          $display("TRIAL %s, %s: %0s", access, place, nothing == "" ? "not performed" : "performed whole");
        end
      end
    end

    $display("DONE trials %0d failed %0d", trials, failures);
    $finish;
  end

endmodule
