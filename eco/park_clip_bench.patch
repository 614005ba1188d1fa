Bench of release 1.3, on release 1.1's patched bench, with a new run +test=park_clip in tb/fpr_engine_tb.sv.
Every run checks afe_row_park in each core cycle: 1 whenever no band chip is driven, from the edge after the one
at which the core leaves reset, 0 while the core is in reset, and a drive word of 0 whenever the rows are parked.
The FLAGS model gains bit 8 CLIPPED, which the pixel scoreboard sets for each pixel whose quotient lies outside
0 to 4095, so the write-one-to-clear masks and the FLAGS read check use 9 bits.
The workload and partial runs expect CLIPPED as the model gives it and read FLAGS after each band while their own
thread cannot want the bus. Those reads hold the idle bus at 0, so the runs draw the same random numbers and send
the same samples as before.
A frame that follows a stop is not held to the boundary delay of consecutive frames.
The run is added to the bench plusargs of the release 1.3 design file.

diff -ruN a/tb/fpr_engine_tb.sv b/tb/fpr_engine_tb.sv
--- a/tb/fpr_engine_tb.sv
+++ b/tb/fpr_engine_tb.sv
@@ -35,6 +35,7 @@
   localparam int FLAG_FORCE_REJECT = 5;
   localparam int FLAG_HOPPED = 6;
   localparam int FLAG_HOP_HELD = 7;
+  localparam int FLAG_CLIPPED = 8;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -187,6 +188,7 @@
   longint flag_time[HISTORY];
   int flag_value[HISTORY];
   int flag_entries = 0;
+  int clipped_pixels = 0;
 
   // hop model
   int active_set = 0;
@@ -226,6 +228,16 @@
   int boundary_delay_max = 0;
   bit boundary_loaded = 1'b0;
 
+  // core reset as its two-stage synchronizer takes it
+  int reset_high_edges = 0;
+  int reset_low_edges = 0;
+  bit core_down = 1'b0;
+  bit core_reset_seen = 1'b0;
+  int edges_up = 0;
+  realtime reset_change_time = -1.0;
+  realtime core_edge_time = 0.0;
+  longint reset_unsure_until = 0;
+
   // afe model
   int afe_latency = 6;
   int afe_jitter = 0;
@@ -293,6 +305,9 @@
 
   // host side
   int host_resets = 0;
+  longint main_resumes_after = 0;
+  bit main_waits_pixels = 1'b0;
+  int band_flag_checks = 0;
   int address_phases = 0;
   longint issue_cycle = 0;
   longint done_cycle = 0;
@@ -370,7 +385,7 @@
     int held;
     bit seen;
     int mask;
-    mask = 32'hFF & ~flags_unknown;
+    mask = 32'h1FF & ~flags_unknown;
     first = flag_entries > HISTORY ? flag_entries - HISTORY : 0;
     held = -1;
     seen = 1'b0;
@@ -862,6 +877,60 @@
     end
   endfunction
 
+  // parked rows
+
+  always @(core_rst_n)
+    reset_change_time = $realtime;
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    if (core_rst_n === 1'b1) begin
+      reset_low_edges = 0;
+      if (reset_high_edges < 3)
+        reset_high_edges++;
+    end else begin
+      reset_high_edges = 0;
+      if (reset_low_edges < 3)
+        reset_low_edges++;
+    end
+    if (reset_low_edges == 2) begin
+      core_down = 1'b1;
+      core_reset_seen = 1'b1;
+    end else if (core_down && reset_high_edges == 2) begin
+      core_down = 1'b0;
+      edges_up = 0;
+    end else if (edges_up < 2) begin
+      edges_up++;
+    end
+  end
+
+  // from the edge after the one at which the core leaves reset, while core_rst_n stays high
+  function automatic bit park_due();
+    return core_reset_seen && !core_down && edges_up >= 1 && reset_low_edges == 0 && core_cycle >= reset_unsure_until;
+  endfunction
+
+  function automatic string sequencer_phase();
+    if (!frame_open)
+      return cfg_run != 0 ? "first frame boundary" : "stopped";
+    if (core_cycle - strobe_cycle < frame_chip + frame_gap)
+      return "frame gap";
+    return cfg_run != 0 ? "frame boundary" : "stopped";
+  endfunction
+
+  function automatic void park_reset_check();
+    // a reset edge on a clock edge may be taken at that edge or the next
+    if (reset_change_time == core_edge_time)
+      reset_unsure_until = core_cycle + 4;
+    if (!core_reset_seen || core_cycle < reset_unsure_until)
+      return;
+    if (core_down && (afe_row_park !== 1'b0 || afe_row_drive !== '0))
+      fail("afe_row_park or afe_row_drive not 0 while the core is in reset");
+    if (!core_down && edges_up == 0 && (afe_row_park !== 1'b0 || afe_row_drive !== '0))
+      fail("afe_row_park or afe_row_drive not 0 at the edge at which the core leaves reset");
+    if (afe_row_park === 1'b1 && afe_row_drive !== '0)
+      fail($sformatf("afe_row_drive %h while the rows are parked", afe_row_drive));
+  endfunction
+
   // row port monitor
 
   function automatic void row_monitor();
@@ -874,6 +943,8 @@
           fail("afe_row_drive or afe_row_park changed inside a chip");
         if (!chip_park && (afe_row_group !== chip_group || afe_col_band !== chip_column_band))
           fail("afe_row_group or afe_col_band changed inside a chip");
+      end else if (park_due() && afe_row_park !== 1'b1) begin
+        fail($sformatf("afe_row_park low with no band chip driven (%s)", sequencer_phase()));
       end
       return;
     end
@@ -890,6 +961,9 @@
         if (spacing < frame_chip + frame_gap)
           fail($sformatf("frame started %0d cycles after the last chip, CHIP_PERIOD + FRAME_GAP is %0d",
                          spacing, frame_chip + frame_gap));
+      end
+      // a frame after a stop starts whenever RUN is set again
+      if (frame_open && run_clear_cycle < frame_start_cycle) begin
         if (spacing - frame_chip - frame_gap > boundary_delay_max)
           boundary_delay_max = int'(spacing - frame_chip - frame_gap);
         // the monitor's 32-word fetch follows the frame start, so only the 67-word load may delay it
@@ -1005,6 +1079,8 @@
     int d;
     int expected;
     int earlier;
+    bit clip;
+    bit clip_before;
     logic [15:0] entry;
     if (pix_valid !== 1'b1)
       return;
@@ -1025,16 +1101,26 @@
       fail($sformatf("bench: pixel uses calibration word %0d, which the bench never wrote", word));
     entry = cal_now[word][16 * (row % 4) +: 16];
     expected = correct(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
+    clip = clips(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
+    earlier = -1;
+    if (core_cycle < cal_until[word]) begin
+      entry = cal_before[word][16 * (row % 4) +: 16];
+      earlier = correct(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
+      clip_before = clips(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
+    end
     if (int'(pix_data) != expected) begin
-      earlier = -1;
-      if (core_cycle < cal_until[word]) begin
-        entry = cal_before[word][16 * (row % 4) +: 16];
-        earlier = correct(d, signed10({{2{entry[7]}}, entry[7:0]}), int'(entry[15:8]));
-      end
       if (int'(pix_data) != earlier)
         fail($sformatf("band %0d frame %0d column %0d row %0d: pixel %0d, expected %0d (sum %0d, SHIFT %0d, d %0d, set %0d)",
                        expect_band[slot], expect_frame[slot], column, row, pix_data, expected,
                        expect_sum[slot][expect_position], expect_shift[slot], d, version_set[expect_version[slot]]));
+      clip = clip_before;
+    end else if (int'(pix_data) == earlier && clip_before != clip) begin
+      // a calibration write in flight leaves the saturation open
+      flags_unknown[FLAG_CLIPPED] = 1'b1;
+    end
+    if (clip) begin
+      clipped_pixels++;
+      set_flag(FLAG_CLIPPED);
     end
     if (expect_golden[slot] >= 0 && pix_data !== golden_pixels[expect_golden[slot] + expect_position])
       fail($sformatf("band %0d column %0d row %0d: pixel %0d, golden vector %0d", expect_band[slot], column, row, pix_data,
@@ -1053,6 +1139,7 @@
   endfunction
 
   always @(negedge core_clk) begin
+    park_reset_check();
     if (core_rst_n !== 1'b1) begin
       reset_cycles++;
       if (reset_cycles == 1)
@@ -1102,10 +1189,16 @@
     issue_time = $realtime;
     address_phases++;
     @(negedge hclk);
-    ahb_hsel = 1'($urandom);
+    if (op_quiet) begin
+      ahb_hsel = 1'b0;
+      ahb_haddr = '0;
+      ahb_hwrite = 1'b0;
+    end else begin
+      ahb_hsel = 1'($urandom);
+      ahb_haddr = 16'($urandom);
+      ahb_hwrite = 1'($urandom);
+    end
     ahb_htrans = 2'b00;
-    ahb_haddr = 16'($urandom);
-    ahb_hwrite = 1'($urandom);
     ahb_hsize = 3'd2;
     ahb_hwdata = wdata;
     waits = 0;
@@ -1202,8 +1295,8 @@
             cfg_force_pending = 1;
         end
         FLAGS: begin
-          flags_model &= ~int'(data[7:0]);
-          flags_unknown &= ~int'(data[7:0]);
+          flags_model &= ~int'(data[8:0]);
+          flags_unknown &= ~int'(data[8:0]);
           flag_record();
         end
         HOP_HOLDOFF: cfg_holdoff = int'(data[3:0]);
@@ -1248,13 +1341,19 @@
   bit op_write = 1'b0;
   bit op_align = 1'b1;
   int op_expected = OKAY;
+  bit op_quiet = 1'b0;
+  bit bus_taken = 1'b0;
   int op_posted = 0;
   int op_done = 0;
   logic [31:0] op_rdata = '0;
   int op_resp = OKAY;
 
   task automatic host_op(int kind, logic [15:0] address, logic [31:0] data, int expected, logic [2:0] size, bit align,
-                         bit write_bit);
+                         bit write_bit, bit quiet = 1'b0);
+    while (bus_taken)
+      @(negedge hclk);
+    bus_taken = 1'b1;
+    op_quiet = quiet;
     op_kind = kind;
     op_address = address;
     op_data = data;
@@ -1264,6 +1363,7 @@
     op_write = write_bit;
     op_posted++;
     wait (op_done == op_posted);
+    bus_taken = 1'b0;
   endtask
 
   task automatic transfer(input logic [15:0] address, input bit write_bit, input logic [2:0] size, input logic [31:0] data,
@@ -1290,6 +1390,11 @@
     host_op(OP_CHECK, address, 32'h0, OKAY, 3'd2, 1'b1, 1'b0);
   endtask
 
+  // a check that draws no random numbers for the idle bus
+  task automatic check_quiet(logic [15:0] address);
+    host_op(OP_CHECK, address, 32'h0, OKAY, 3'd2, 1'b1, 1'b0, 1'b1);
+  endtask
+
   function automatic logic [31:0] status_model();
     return {24'h0, 2'b00, kernel_loaded, code_loaded, 1'b0, 3'(active_set)};
   endfunction
@@ -1325,7 +1430,7 @@
           return;
         end
         FLAGS: begin
-          if (value[31:8] != 0 || !flags_held(int'(value), from, to))
+          if (value[31:9] != 0 || !flags_held(int'(value), from, to))
             fail($sformatf("FLAGS reads %h, expected %h (bits %h not judged)", value, flags_model, flags_unknown));
           return;
         end
@@ -1463,6 +1568,8 @@
   task automatic wait_frame(int frames = 1);
     int target;
     longint limit;
+    main_resumes_after = frame_open ? frame_start_cycle + longint'(frame_bands + frame_listen) * CHIPS * frame_chip +
+                                      frame_gap : core_cycle;
     target = frame_no + frames;
     limit = core_cycle + longint'(frames) * frame_estimate();
     while (frame_no < target) begin
@@ -1470,11 +1577,13 @@
       if (core_cycle > limit)
         fail($sformatf("no frame start within %0d cycles", limit));
     end
+    main_resumes_after = core_cycle;
   endtask
 
   task automatic wait_quiet();
     longint limit;
     limit = core_cycle + frame_estimate() + 4 * BAND_CYCLES;
+    main_waits_pixels = 1'b1;
     forever begin
       @(negedge core_clk);
       if (expect_count == 0 && queue_time.size() == 0 && cfg_run == 0 &&
@@ -1483,9 +1592,32 @@
       if (core_cycle > limit)
         fail("the engine does not go quiet");
     end
+    main_waits_pixels = 1'b0;
     check_status(-1, -1, 0, 0);
   endtask
 
+  task automatic pause(int cycles);
+    main_resumes_after = core_cycle + cycles;
+    wait_core(cycles);
+  endtask
+
+  // FLAGS after each band, read only while the run's own thread cannot want the bus, so that its transfers and
+  // the random numbers they draw stay where they were
+  task automatic watch_band_flags();
+    int seen;
+    seen = bands_decoded;
+    forever begin
+      @(negedge core_clk);
+      if (bands_decoded != seen) begin
+        seen = bands_decoded;
+        if (main_resumes_after > core_cycle + 100 || (main_waits_pixels && expect_count > 0)) begin
+          check_quiet(FLAGS);
+          band_flag_checks++;
+        end
+      end
+    end
+  endtask
+
   task automatic wait_pixels(int position);
     longint limit;
     limit = core_cycle + frame_estimate();
@@ -1569,12 +1701,15 @@
     write(SET_VALID, 1);
     $display("full load at %0d lanes: chip period %0d cycles, band %0d cycles", LANES_EXPECTED, FULL_CHIP, BAND_CYCLES);
     exact_band_cycles = 1'b1;
+    fork
+      watch_band_flags();
+    join_none
     set_ctrl(1, 0, 0, 12);
     wait_frame(1);
     frame = frame_no;
     $display("FIGURE power_start_ns %0d", $time);
     set_ctrl(1, 0, 0, 3);
-    wait_core(2 * CHIPS * FULL_CHIP + 400);
+    pause(2 * CHIPS * FULL_CHIP + 400);
     check_status(0, 1, 1, 1);
     wait_frame(1);
     set_ctrl(0, 0, 0, 3);
@@ -1582,7 +1717,8 @@
     $display("FIGURE power_end_ns %0d", $time);
     check_counters();
     check_status(0, 1, 0, 0);
-    if (counter[C_OVERRUN] != 0 || flags_model != 0 || counter[C_BAND] != 15 || counter[C_FRAME] != 2)
+    if (counter[C_OVERRUN] != 0 || (flags_model & ~(1 << FLAG_CLIPPED)) != 0 || counter[C_BAND] != 15 ||
+        counter[C_FRAME] != 2)
       fail("bench: workload model counts are off");
     if (bands_decoded != 15)
       fail($sformatf("%0d of 15 bands decoded", bands_decoded));
@@ -1592,6 +1728,8 @@
       fail("band 0 of a frame did not meet an idle decoder");
     $display("FIGURE band_cycles %0d", max_band_cycles);
     $display("FIGURE latency_cycles %0d", max_latency);
+    $display("workload: %0d pixels clipped, FLAGS compared after %0d of 15 bands and at the end", clipped_pixels,
+             band_flag_checks);
   endtask
 
   task automatic test_idle();
@@ -1627,6 +1765,9 @@
     write(FRAME_GAP, 80);
     write(SHIFT, 0);
     write(SET_VALID, 1);
+    fork
+      watch_band_flags();
+    join_none
     set_ctrl(1, 1, 0, 1);
     wait_frame(1);
     $display("FIGURE power_start_ns %0d", $time);
@@ -1638,8 +1779,10 @@
     check(SCORE_BASE);
     check_counters();
     check_status(0, 1, 0, 0);
-    if (bands_decoded != 2 || counter[C_FRAME] != 2 || flags_model != 0)
+    if (bands_decoded != 2 || counter[C_FRAME] != 2 || (flags_model & ~(1 << FLAG_CLIPPED)) != 0)
       fail($sformatf("%0d of 2 bands decoded", bands_decoded));
+    $display("partial: %0d pixels clipped, FLAGS compared after %0d of 2 bands and at the end", clipped_pixels,
+             band_flag_checks);
   endtask
 
   task automatic test_golden();
@@ -1969,6 +2112,165 @@
     $display("holdoff: %0d frames, %0d code set versions", frame_no, version_count);
   endtask
 
+  // calibration entries {gain, offset} with a decoder output of 0; the quotients are 1280, 0, 4095, -1, 4096,
+  // -16192 and 16320
+  localparam logic [15:0] CAL_PLAIN = {8'd128, 8'hEC};
+  localparam logic [15:0] CAL_ZERO = {8'd1, 8'h01};
+  localparam logic [15:0] CAL_FULL = {8'd65, 8'h82};
+  localparam logic [15:0] CAL_BELOW = {8'd2, 8'h01};
+  localparam logic [15:0] CAL_ABOVE = {8'd64, 8'h80};
+  localparam logic [15:0] CAL_FLOOR = {8'd255, 8'h7F};
+  localparam logic [15:0] CAL_CEILING = {8'd255, 8'h80};
+
+  // band 0 clips every pixel, band 1 none, band 2 one below 0 and band 3 one above 4095 in its last pixel
+  function automatic logic [15:0] clip_case(int band, int column, int row);
+    case (band)
+      0: return row % 4 == 0 ? CAL_CEILING : row % 4 == 1 ? CAL_FLOOR : row % 4 == 2 ? CAL_ABOVE : CAL_BELOW;
+      1: return row % 3 == 0 ? CAL_ZERO : row % 3 == 1 ? CAL_FULL : CAL_PLAIN;
+      2: return column == 7 && row == 30 ? CAL_BELOW : CAL_ZERO;
+      default: return column == 15 && row == 62 ? CAL_ABOVE : CAL_FULL;
+    endcase
+  endfunction
+
+  task automatic write_clip_cases(int band);
+    logic [63:0] value;
+    for (int word = 0; word < 256; word++) begin
+      for (int field = 0; field < 4; field++)
+        value[16 * field +: 16] = clip_case(band, word / 16, 4 * (word % 16) + field);
+      write_cal_word(256 * band + word, value);
+    end
+  endtask
+
+  task automatic wait_bands(int bands);
+    longint limit;
+    limit = core_cycle + frame_estimate() + BAND_CYCLES;
+    while (bands_decoded < bands) begin
+      @(negedge core_clk);
+      if (core_cycle > limit)
+        fail($sformatf("%0d of %0d bands decoded", bands_decoded, bands));
+    end
+  endtask
+
+  // core reset between clock edges, then FLAGS from the first hclk cycle after the release
+  task automatic reset_core_flags();
+    logic [31:0] value;
+    int resp;
+    int attempts;
+    @(negedge core_clk);
+    #2.5;
+    core_rst_n = 1'b0;
+    #95;
+    core_rst_n = 1'b1;
+    transfer(FLAGS, 1'b0, 3'd2, 32'h0, 1'b0, value, resp);
+    if (resp != ERROR)
+      fail($sformatf("FLAGS read in the first hclk cycle after a core reset answered %0d with %h", resp, value));
+    attempts = 0;
+    do begin
+      transfer(FLAGS, 1'b0, 3'd2, 32'h0, 1'b1, value, resp);
+      attempts++;
+      if (attempts > 20)
+        fail("the host port answers ERROR long after a core reset");
+    end while (resp != OKAY);
+    if (value !== 32'h0)
+      fail($sformatf("FLAGS reads %h in the first transfer after a core reset", value));
+  endtask
+
+  task automatic test_park_clip();
+    int version;
+    afe_latency = 6;
+    afe_jitter = 3;
+    sample_amplitude = 0;
+    sample_extremes = 1'b0;
+    noise_mode = NOISE_RANDOM;
+    power_on();
+    check(FLAGS);
+    version = new_version(0, -1);
+    write_set(0, version);
+    for (int band = 0; band < 4; band++)
+      write_clip_cases(band);
+    write(CHIP_PERIOD, 128);
+    write(FRAME_GAP, 300);
+    write(SHIFT, 6);
+    write(SET_VALID, 1);
+    pause(200);
+
+    // clears among the clipped pixels of band 0
+    set_ctrl(1, 1, 0, 4);
+    wait_pixels(1);
+    while (bands_decoded == 0) begin
+      write(FLAGS, 32'h100);
+      check(FLAGS);
+    end
+    check(FLAGS);
+    bench_expect(clipped_pixels == BAND_PIXELS, "every pixel of band 0 clipped");
+    write(FLAGS, 32'h100);
+    check(FLAGS);
+    bench_expect(!flags_model[FLAG_CLIPPED], "CLIPPED cleared after band 0");
+
+    // exactly 0 and exactly 4095 are not clipped
+    wait_bands(2);
+    check(FLAGS);
+    bench_expect(!flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS, "band 1 without clipped pixels");
+
+    // one pixel below 0, kept by writes of 0 and of the other bits
+    wait_bands(3);
+    check(FLAGS);
+    bench_expect(flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS + 1, "one pixel of band 2 clipped");
+    write(FLAGS, 32'h0);
+    check(FLAGS);
+    write(FLAGS, 32'hFFFF_FEFF);
+    check(FLAGS);
+    bench_expect(flags_model == (1 << FLAG_CLIPPED), "CLIPPED kept alone");
+    write(FLAGS, 32'h100);
+    check(FLAGS);
+    set_ctrl(0, 1, 0, 4);
+
+    // one pixel above 4095, the last of band 3, then stopped
+    wait_bands(4);
+    check(FLAGS);
+    bench_expect(flags_model[FLAG_CLIPPED] && clipped_pixels == BAND_PIXELS + 2, "last pixel of band 3 clipped");
+    write(FLAGS, 32'h100);
+    check(FLAGS);
+    wait_quiet();
+    pause(300);
+
+    // core reset in the frame gap, while band 0 clips
+    write(CHIP_PERIOD, 48);
+    write(FRAME_GAP, 600);
+    set_ctrl(1, 0, 0, 1);
+    wait_frame(1);
+    wait_core(CHIPS * 48 + 250);
+    bench_expect(flags_model[FLAG_CLIPPED] && core_cycle - strobe_cycle > frame_chip &&
+                 core_cycle - strobe_cycle < frame_chip + frame_gap, "reset in the frame gap");
+    reset_core_flags();
+    check(FLAGS);
+
+    // core reset in mid-band, after a frame that clipped
+    write(CHIP_PERIOD, 48);
+    write(FRAME_GAP, 600);
+    write(SHIFT, 6);
+    write(SET_VALID, 1);
+    set_ctrl(1, 0, 0, 1);
+    wait_frame(2);
+    wait_core(30 * 48 + 20);
+    bench_expect(flags_model[FLAG_CLIPPED] && frame_index == 0 && chip_index == 30, "reset in mid-band");
+    reset_core_flags();
+    check(FLAGS);
+
+    // running again after the reset
+    write(CHIP_PERIOD, 48);
+    write(FRAME_GAP, 80);
+    write(SET_VALID, 1);
+    set_ctrl(1, 1, 0, 1);
+    wait_frame(1);
+    set_ctrl(0, 1, 0, 1);
+    wait_quiet();
+    pause(300);
+    check_counters();
+    bench_expect(flags_model == (1 << FLAG_CLIPPED) && counter[C_BAND] == 1, "band after the resets");
+    $display("park_clip: %0d pixels clipped", clipped_pixels);
+  endtask
+
   task automatic test_malformed();
     int versions[2];
     int start;
@@ -2720,6 +3022,7 @@
       "golden": test_golden();
       "hop": test_hop();
       "holdoff": test_holdoff();
+      "park_clip": test_park_clip();
       "malformed": test_malformed();
       "host": test_host();
       "reset_core": test_reset_core();
diff -ruN a/tb/fpr_tb_ref.sv b/tb/fpr_tb_ref.sv
--- a/tb/fpr_tb_ref.sv
+++ b/tb/fpr_tb_ref.sv
@@ -34,9 +34,20 @@
     return int'(value);
   endfunction
 
+  // corrected pixel before saturation
+  function automatic longint quotient(int d, int offset, int gain);
+    return ((longint'(d) - 64 * longint'(offset)) * longint'(gain) + 64) >>> 7;
+  endfunction
+
+  function automatic bit clips(int d, int offset, int gain);
+    longint value;
+    value = quotient(d, offset, gain);
+    return value < 0 || value > 4095;
+  endfunction
+
   function automatic int correct(int d, int offset, int gain);
     longint value;
-    value = ((longint'(d) - 64 * longint'(offset)) * longint'(gain) + 64) >>> 7;
+    value = quotient(d, offset, gain);
     if (value > 4095)
       value = 4095;
     else if (value < 0)
