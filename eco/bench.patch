Bench of the hop hold-off, a new run +test=holdoff in tb/fpr_engine_tb.sv.
The runs of release 1.0 change in three places only:
  0x060 is taken out of the unmapped addresses that register_rules checks.
  The address map gains HOP_HOLDOFF at 0x060 in register_address, mirror_write and judge_read.
  The FLAGS model gains bit 7 HOP_HELD, so the write-one-to-clear masks and the FLAGS read check use 8 bits,
  and the host run clears FLAGS with 0xFF instead of 0x7F.
The hold model in frame_boundary never holds while FRAMES is 0, which every other run leaves at its reset value.
The watchdog allows the holdoff run 4 ms, and every other run keeps its 3 ms.
The run is added to the bench plusargs of the ECO's design file, which make writes.

diff --git a/tb/fpr_engine_tb.sv b/tb/fpr_engine_tb.sv
index 377e2b6..03e33cd 100644
--- a/tb/fpr_engine_tb.sv
+++ b/tb/fpr_engine_tb.sv
@@ -21,6 +21,7 @@ module fpr_engine_tb;
   localparam logic [15:0] FLAGS = 16'h0020;
   localparam logic [15:0] COUNTER_BASE = 16'h0024;
   localparam logic [15:0] SCORE_BASE = 16'h0040;
+  localparam logic [15:0] HOP_HOLDOFF = 16'h0060;
   localparam logic [15:0] CODE_BASE = 16'h1000;
   localparam logic [15:0] CAL_BASE = 16'h8000;
 
@@ -33,6 +34,7 @@ module fpr_engine_tb;
   localparam int C_FRAME = 6;
   localparam int FLAG_FORCE_REJECT = 5;
   localparam int FLAG_HOPPED = 6;
+  localparam int FLAG_HOP_HELD = 7;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -58,6 +60,7 @@ module fpr_engine_tb;
   localparam int CAL_MARGIN = 160;
   localparam int OVERRUN_MARGIN = 24;
   localparam int WATCHDOG_US = 3000;
+  localparam int HOLDOFF_WATCHDOG_US = 4000;
 
   // loop bounds held in variables, so the compiler keeps the loops rolled
   int chip_total = CHIPS;
@@ -171,6 +174,7 @@ module fpr_engine_tb;
   int cfg_valid = 0;
   int cfg_force_set = 0;
   int cfg_force_pending = 0;
+  int cfg_holdoff = 0;
   longint run_clear_cycle = -100000;
 
   // counters and flags, with a short history for reads that overlap events
@@ -196,6 +200,8 @@ module fpr_engine_tb;
   bit fetch_known[8] = '{default: 1'b0};
   int fetch_valid = 0;
   int slot_sums[8][16];
+  // stops at 16, above any FRAMES, so a reset or a long quiet spell holds nothing
+  int boundaries_since_change = 16;
 
   // row monitor
   int reset_cycles = 0;
@@ -364,7 +370,7 @@ module fpr_engine_tb;
     int held;
     bit seen;
     int mask;
-    mask = 32'h7F & ~flags_unknown;
+    mask = 32'hFF & ~flags_unknown;
     first = flag_entries > HISTORY ? flag_entries - HISTORY : 0;
     held = -1;
     seen = 1'b0;
@@ -483,6 +489,7 @@ module fpr_engine_tb;
     cfg_valid = 0;
     cfg_force_set = 0;
     cfg_force_pending = 0;
+    cfg_holdoff = 0;
     history_reset();
     active_set = 0;
     code_loaded = 1'b0;
@@ -494,6 +501,7 @@ module fpr_engine_tb;
       fetch_known[set_index] = 1'b0;
     end
     slot_done = 1'b0;
+    boundaries_since_change = 16;
     fetch_valid = 0;
     frame_open = 1'b0;
     chip_open = 1'b0;
@@ -515,7 +523,7 @@ module fpr_engine_tb;
 
   // hop decision and loads at a frame boundary
 
-  function automatic void hop_rule();
+  function automatic int hop_rule();
     int candidates;
     int best;
     candidates = cfg_valid & fetch_valid;
@@ -531,15 +539,19 @@ module fpr_engine_tb;
       if (!score_known[active_set])
         fail("bench: hop decision needs the unknown score of the active set");
       if (score_model[best] + cfg_hysteresis < score_model[active_set])
-        active_set = best;
+        return best;
     end
+    return active_set;
   endfunction
 
   function automatic void frame_boundary();
     int previous;
+    int wanted;
     bit forced;
     previous = active_set;
     forced = 1'b0;
+    if (boundaries_since_change < 16)
+      boundaries_since_change++;
     if (ingress_kind == K_SLOT && ingress_count < BAND_WORDS) begin
       count_event(C_LISTEN_SHORT);
       ingress_kind = K_NONE;
@@ -553,10 +565,16 @@ module fpr_engine_tb;
         set_flag(FLAG_FORCE_REJECT);
       end
     end
-    if (!forced && slot_done && cfg_freeze == 0)
-      hop_rule();
+    if (!forced && slot_done && cfg_freeze == 0) begin
+      wanted = hop_rule();
+      if (wanted != active_set && boundaries_since_change <= cfg_holdoff)
+        set_flag(FLAG_HOP_HELD);
+      else
+        active_set = wanted;
+    end
     slot_done = 1'b0;
     if (active_set != previous) begin
+      boundaries_since_change = 0;
       code_loaded = 1'b0;
       kernel_loaded = 1'b0;
       if (forced)
@@ -1127,7 +1145,7 @@ module fpr_engine_tb;
   endtask
 
   function automatic bit register_address(logic [15:0] address);
-    return address <= 16'h005C;
+    return address <= HOP_HOLDOFF;
   endfunction
 
   function automatic bit mapped(logic [15:0] address);
@@ -1184,10 +1202,11 @@ module fpr_engine_tb;
             cfg_force_pending = 1;
         end
         FLAGS: begin
-          flags_model &= ~int'(data[6:0]);
-          flags_unknown &= ~int'(data[6:0]);
+          flags_model &= ~int'(data[7:0]);
+          flags_unknown &= ~int'(data[7:0]);
           flag_record();
         end
+        HOP_HOLDOFF: cfg_holdoff = int'(data[3:0]);
         default: begin
           index = (int'(address) - int'(COUNTER_BASE)) / 4;
           counter[index] = 0;
@@ -1299,13 +1318,14 @@ module fpr_engine_tb;
         HYSTERESIS: expected = 32'(cfg_hysteresis);
         SET_VALID: expected = 32'(cfg_valid);
         FORCE: expected = {23'h0, 1'(cfg_force_pending), 5'h0, 3'(cfg_force_set)};
+        HOP_HOLDOFF: expected = 32'(cfg_holdoff);
         STATUS: begin
           if (value[31:8] != 0 || value[3] || value[2:0] != 3'(active_set))
             fail($sformatf("STATUS reads %h, active set %0d expected", value, active_set));
           return;
         end
         FLAGS: begin
-          if (value[31:7] != 0 || !flags_held(int'(value), from, to))
+          if (value[31:8] != 0 || !flags_held(int'(value), from, to))
             fail($sformatf("FLAGS reads %h, expected %h (bits %h not judged)", value, flags_model, flags_unknown));
           return;
         end
@@ -1808,6 +1828,147 @@ module fpr_engine_tb;
              boundary_delay_max);
   endtask
 
+  // one frame boundary of the holdoff run; the listen noise then follows the new active set, so the hop rule
+  // wants another set at every boundary
+  task automatic holdoff_boundary(bit hop, bit held);
+    int previous;
+    write(FLAGS, 32'hFF);
+    previous = active_set;
+    wait_frame(1);
+    noise_target = active_set;
+    bench_expect((active_set != previous) == hop,
+                 $sformatf("frame %0d %s set %0d", frame_no, hop ? "leaves" : "keeps", previous));
+    bench_expect(flags_model[FLAG_HOP_HELD] == held,
+                 $sformatf("HOP_HELD %0d expected at frame %0d", held, frame_no));
+    check_status(active_set, 1, 1, -1);
+    check(FLAGS);
+  endtask
+
+  task automatic test_holdoff();
+    int version;
+    int forced;
+    afe_latency = 9;
+    afe_jitter = 4;
+    sample_amplitude = 200;
+    noise_mode = NOISE_FOLLOW;
+    noise_target = 0;
+    power_on();
+    for (int set_index = 0; set_index < 4; set_index++) begin
+      version = new_version(set_index, -1);
+      write_set(set_index, version);
+    end
+    write_cal_band(0);
+    write(CHIP_PERIOD, 48);
+    write(FRAME_GAP, 80);
+    write(SHIFT, 9);
+    write(SET_VALID, 8'h0F);
+    set_ctrl(1, 1, 0, 1);
+    holdoff_boundary(1'b0, 1'b0);
+
+    // FRAMES 0 after reset, hops at consecutive boundaries
+    holdoff_boundary(1'b1, 1'b0);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // FRAMES 1
+    write(HOP_HOLDOFF, 1);
+    holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // FRAMES 15, with a frozen boundary, a short listen slot, a rejected force and a force of the active set inside
+    write(HOP_HOLDOFF, 15);
+    holdoff_boundary(1'b0, 1'b1);
+    set_ctrl(1, 1, 1, 1);
+    holdoff_boundary(1'b0, 1'b0);
+    set_ctrl(1, 1, 0, 1);
+    add_fault(frame_no, 1, 30, 2, FAULT_DROP);
+    holdoff_boundary(1'b0, 1'b0);
+    bench_expect(counter[C_LISTEN_SHORT] == 1, "short listen slot");
+    write(FORCE, 32'h106);
+    holdoff_boundary(1'b0, 1'b1);
+    bench_expect(flags_model[FLAG_FORCE_REJECT] == 1'b1, "rejected force");
+    check(FORCE);
+    write(FORCE, 32'(256 | active_set));
+    holdoff_boundary(1'b0, 1'b0);
+    check(FORCE);
+    holdoff_boundary(1'b0, 1'b1);
+
+    // HOP_HELD is cleared by a one only
+    write(FLAGS, 32'h7F);
+    check(FLAGS);
+    for (int boundary = 7; boundary <= 15; boundary++)
+      holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // a forced change restarts the hold
+    write(HOP_HOLDOFF, 2);
+    holdoff_boundary(1'b0, 1'b1);
+    forced = (active_set + 1) % 4;
+    write(FORCE, 32'(256 | forced));
+    holdoff_boundary(1'b1, 1'b0);
+    bench_expect(active_set == forced, "force during a hold");
+    holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // FRAMES lowered and raised during a hold
+    write(HOP_HOLDOFF, 6);
+    holdoff_boundary(1'b0, 1'b1);
+    write(HOP_HOLDOFF, 1);
+    holdoff_boundary(1'b1, 1'b0);
+    holdoff_boundary(1'b0, 1'b1);
+    write(HOP_HOLDOFF, 3);
+    holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b0, 1'b1);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // hop 40 boundaries after the last change
+    // the listen slot is off for 38 of them, because frames without it are half as long. a hold count that
+    // wraps instead of stopping would hold this hop.
+    write(HOP_HOLDOFF, 15);
+    set_ctrl(1, 0, 0, 1);
+    holdoff_boundary(1'b0, 1'b1);
+    for (int boundary = 2; boundary <= 38; boundary++)
+      holdoff_boundary(1'b0, 1'b0);
+    set_ctrl(1, 1, 0, 1);
+    holdoff_boundary(1'b0, 1'b0);
+    holdoff_boundary(1'b1, 1'b0);
+
+    // core reset inside a hold
+    write(HOP_HOLDOFF, 15);
+    holdoff_boundary(1'b0, 1'b1);
+    wait_core(random_range(500, 3000));
+    core_rst_n = 1'b0;
+    #80;
+    core_rst_n = 1'b1;
+    wait_host_ready();
+    check_reset_values();
+    check(HOP_HOLDOFF);
+
+    // HOP_HOLDOFF keeps bits 3 to 0, and every FRAMES value is legal
+    write_expect(HOP_HOLDOFF, 32'hFFFF_FFF7, OKAY);
+    check(HOP_HOLDOFF);
+    for (int frames = 0; frames < 16; frames++) begin
+      write_expect(HOP_HOLDOFF, {28'($urandom), 4'(frames)}, OKAY);
+      check(HOP_HOLDOFF);
+    end
+
+    // nothing held after the reset, the first hop starts a new hold
+    noise_target = 0;
+    write(CHIP_PERIOD, 48);
+    write(SHIFT, 9);
+    write(SET_VALID, 8'h0F);
+    set_ctrl(1, 1, 0, 1);
+    holdoff_boundary(1'b0, 1'b0);
+    holdoff_boundary(1'b1, 1'b0);
+    holdoff_boundary(1'b0, 1'b1);
+    set_ctrl(0, 1, 0, 1);
+    wait_quiet();
+    check_counters();
+    if (counter[C_OVERRUN] != 0 || counter[C_SHORT] != 0)
+      fail("bench: band dropped in the holdoff run");
+    $display("holdoff: %0d frames, %0d code set versions", frame_no, version_count);
+  endtask
+
   task automatic test_malformed();
     int versions[2];
     int start;
@@ -1991,8 +2152,7 @@ module fpr_engine_tb;
   task automatic register_rules();
     logic [31:0] value;
     int resp;
-    logic [15:0] unmapped[9] = '{16'h0060, 16'h007C, 16'h0100, 16'h0FFC, 16'h2000, 16'h4000, 16'h7FFC, 16'hE000,
-                                 16'hFFFC};
+    logic [15:0] unmapped[8] = '{16'h007C, 16'h0100, 16'h0FFC, 16'h2000, 16'h4000, 16'h7FFC, 16'hE000, 16'hFFFC};
     check_reset_values();
     write(CHIP_PERIOD, 32'hFFFF_F030);
     write(FRAME_GAP, 32'hABCD_E0FF);
@@ -2070,7 +2230,7 @@ module fpr_engine_tb;
 
     // counter and flag reads while beats with no frame mark arrive
     write(CTRL, 32'hC0);
-    write(FLAGS, 32'h7F);
+    write(FLAGS, 32'hFF);
     write(COUNTER_BASE + 16'(4 * C_UNMARKED), 0);
     from = core_cycle + 20;
     for (int beat = 0; beat < 700; beat++) begin
@@ -2119,7 +2279,7 @@ module fpr_engine_tb;
     write(SHIFT, 9);
     write(HYSTERESIS, 1023);
     write(SET_VALID, 7);
-    write(FLAGS, 32'h7F);
+    write(FLAGS, 32'hFF);
     for (int index = 0; index < 7; index++)
       write(COUNTER_BASE + 16'(4 * index), 0);
     set_ctrl(1, 1, 0, 2);
@@ -2526,8 +2686,14 @@ module fpr_engine_tb;
   endtask
 
   initial begin
+    int limit_us;
+    limit_us = WATCHDOG_US;
     #(WATCHDOG_US * 1000.0);
-    fail($sformatf("watchdog: the run took more than %0d us", WATCHDOG_US));
+    if (test_name == "holdoff") begin
+      limit_us = HOLDOFF_WATCHDOG_US;
+      #((HOLDOFF_WATCHDOG_US - WATCHDOG_US) * 1000.0);
+    end
+    fail($sformatf("watchdog: the run took more than %0d us", limit_us));
   end
 
   initial begin
@@ -2553,6 +2719,7 @@ module fpr_engine_tb;
       "partial": test_partial();
       "golden": test_golden();
       "hop": test_hop();
+      "holdoff": test_holdoff();
       "malformed": test_malformed();
       "host": test_host();
       "reset_core": test_reset_core();
