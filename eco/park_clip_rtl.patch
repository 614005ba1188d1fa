RTL of release 1.3, on release 1.1's patched RTL (release 1.2 has release 1.1's function).
fpr_row_seq parks the rows whenever no band chip is driven: in the frame gap, at a frame boundary
and while stopped, as well as in the listen slot. fpr_correct flags each pixel that it saturates, and
fpr_csr holds that in FLAGS bit 8, CLIPPED, in a register of its own outside the flags' clock gate.

diff -ruN a/rtl/fpr_correct.sv b/rtl/fpr_correct.sv
--- a/rtl/fpr_correct.sv
+++ b/rtl/fpr_correct.sv
@@ -30,7 +30,8 @@
   output logic        px_valid,
   output logic [11:0] px_data,
   output logic [3:0]  px_band,
-  output logic        px_band_start
+  output logic        px_band_start,
+  output logic        ev_clip
 );
 
   // words that the rows of one pass can span
@@ -310,6 +311,8 @@
     end
   end
 
+  assign ev_clip = gain_valid & ((quotient < 18'sd0) | (quotient > 18'sd4095));
+
   fpr_clock_gate u_pixel_gate (
     .clk     (clk),
     .enable  (gain_valid),
diff -ruN a/rtl/fpr_csr.sv b/rtl/fpr_csr.sv
--- a/rtl/fpr_csr.sv
+++ b/rtl/fpr_csr.sv
@@ -39,6 +39,7 @@
   input  logic        ev_force_reject,
   input  logic        ev_hop,
   input  logic        ev_hop_held,
+  input  logic        ev_clip,
   input  logic        ev_band,
   input  logic        ev_frame,
   input  logic        tbl_req,
@@ -90,6 +91,7 @@
   logic [7:0]  flags;
   logic [7:0]  flag_events;
   logic [7:0]  flag_clear;
+  logic        clipped;
   logic [15:0] counts [COUNTERS];
   logic [COUNTERS-1:0] count_events;
   logic [COUNTERS-1:0] count_clear;
@@ -240,7 +242,7 @@
       5'd5: read_value[7:0] = cfg_set_valid;
       5'd6: read_value[8:0] = {force_req, 5'd0, force_set};
       5'd7: read_value[7:0] = {decode_busy, frame_busy, kernel_loaded, seq_loaded, 1'b0, active_set};
-      5'd8: read_value[7:0] = flags;
+      5'd8: read_value[8:0] = {clipped, flags};
       5'd9: read_value[15:0] = counts[0];
       5'd10: read_value[15:0] = counts[1];
       5'd11: read_value[15:0] = counts[2];
@@ -426,6 +428,17 @@
     end
   end
 
+  // CLIPPED stays off the flags gate, so that gate keeps its enable
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (ev_clip) begin
+      clipped <= 1'b1;
+    end else if (reg_write & (index == 5'd8) & wdata[8]) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // counters, a clear beats an event
   assign count_events = {ev_frame, ev_band, ev_listen_short, ev_overrun, ev_unmarked, ev_long, ev_short};
 
diff -ruN a/rtl/fpr_engine.sv b/rtl/fpr_engine.sv
--- a/rtl/fpr_engine.sv
+++ b/rtl/fpr_engine.sv
@@ -129,6 +129,7 @@
   logic        ev_force_reject;
   logic        ev_hop;
   logic        ev_hop_held;
+  logic        ev_clip;
   logic        ev_band;
   logic        ev_frame;
 
@@ -195,6 +196,7 @@
     .ev_force_reject (ev_force_reject),
     .ev_hop          (ev_hop),
     .ev_hop_held     (ev_hop_held),
+    .ev_clip         (ev_clip),
     .ev_band         (ev_band),
     .ev_frame        (ev_frame),
     .tbl_req         (tbl_req),
@@ -553,7 +555,8 @@
     .px_valid       (px_valid),
     .px_data        (px_data),
     .px_band        (px_band),
-    .px_band_start  (px_band_start)
+    .px_band_start  (px_band_start),
+    .ev_clip        (ev_clip)
   );
 
   fpr_cal_ram u_cal_ram0 (
diff -ruN a/rtl/fpr_row_seq.sv b/rtl/fpr_row_seq.sv
--- a/rtl/fpr_row_seq.sv
+++ b/rtl/fpr_row_seq.sv
@@ -149,6 +149,7 @@
     end else if ((state == START) & frame_ready) begin
       band <= '0;
       chip <= '0;
+      afe_row_park <= 1'b0;
       afe_row_drive <= first_chip;
     end else if ((state == CHIPS) & timer_done & !last_chip) begin
       chip <= chip + 6'd1;
@@ -162,8 +163,10 @@
       afe_row_park <= 1'b1;
       afe_row_drive <= '0;
     end else if ((state == CHIPS) & timer_done) begin
-      afe_row_park <= 1'b0;
+      afe_row_park <= 1'b1;
       afe_row_drive <= '0;
+    end else if (state != CHIPS) begin
+      afe_row_park <= 1'b1;
     end
   end
 
