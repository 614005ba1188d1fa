RTL of the hop hold-off, release 1.1, on the release 1.0 RTL.
fpr_hop counts frame boundaries since the last change of the active set and holds a change by
the hop rule while that count is at most HOP_HOLDOFF.FRAMES. fpr_csr holds FRAMES at 0x060 and
sets FLAGS bit 7 HOP_HELD, and fpr_ahb_port maps 0x060.

diff --git a/rtl/fpr_ahb_port.sv b/rtl/fpr_ahb_port.sv
index e1dcdca..0f30460 100644
--- a/rtl/fpr_ahb_port.sv
+++ b/rtl/fpr_ahb_port.sv
@@ -72,7 +72,7 @@ module fpr_ahb_port (
   always_comb begin
     case (ahb_haddr[15:12])
       4'h0:
-        mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= 5'd23);
+        mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= 5'd24);
       4'h1, 4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd:
         mapped = 1'b1;
       default:
diff --git a/rtl/fpr_csr.sv b/rtl/fpr_csr.sv
index be48fd7..2e9f7b3 100644
--- a/rtl/fpr_csr.sv
+++ b/rtl/fpr_csr.sv
@@ -20,6 +20,7 @@ module fpr_csr (
   output logic [11:0] cfg_frame_gap,
   output logic [3:0]  cfg_shift,
   output logic [9:0]  cfg_hysteresis,
+  output logic [3:0]  cfg_holdoff,
   output logic [7:0]  cfg_set_valid,
   output logic        force_req,
   output logic [2:0]  force_set,
@@ -37,6 +38,7 @@ module fpr_csr (
   input  logic        ev_listen_short,
   input  logic        ev_force_reject,
   input  logic        ev_hop,
+  input  logic        ev_hop_held,
   input  logic        ev_band,
   input  logic        ev_frame,
   input  logic        tbl_req,
@@ -85,9 +87,9 @@ module fpr_csr (
   logic        reg_write;
   logic [31:0] read_value;
   logic [31:0] result;
-  logic [6:0]  flags;
-  logic [6:0]  flag_events;
-  logic [6:0]  flag_clear;
+  logic [7:0]  flags;
+  logic [7:0]  flag_events;
+  logic [7:0]  flag_clear;
   logic [15:0] counts [COUNTERS];
   logic [COUNTERS-1:0] count_events;
   logic [COUNTERS-1:0] count_clear;
@@ -99,6 +101,7 @@ module fpr_csr (
   logic gap_clk;
   logic shift_clk;
   logic hysteresis_clk;
+  logic holdoff_clk;
   logic valid_clk;
   logic force_clk;
   logic flags_clk;
@@ -237,7 +240,7 @@ module fpr_csr (
       5'd5: read_value[7:0] = cfg_set_valid;
       5'd6: read_value[8:0] = {force_req, 5'd0, force_set};
       5'd7: read_value[7:0] = {decode_busy, frame_busy, kernel_loaded, seq_loaded, 1'b0, active_set};
-      5'd8: read_value[6:0] = flags;
+      5'd8: read_value[7:0] = flags;
       5'd9: read_value[15:0] = counts[0];
       5'd10: read_value[15:0] = counts[1];
       5'd11: read_value[15:0] = counts[2];
@@ -245,6 +248,7 @@ module fpr_csr (
       5'd13: read_value[15:0] = counts[4];
       5'd14: read_value[15:0] = counts[5];
       5'd15: read_value[15:0] = counts[6];
+      5'd24: read_value[3:0] = cfg_holdoff;
       default: read_value[9:0] = scores[index[2:0]*10 +: 10];
     endcase
   end
@@ -256,6 +260,7 @@ module fpr_csr (
       5'd1: field_ok = (wdata[11:0] >= 12'd48);
       5'd2: field_ok = (wdata[11:0] >= 12'd80);
       5'd7: field_ok = 1'b0;
+      5'd24: field_ok = 1'b1;
       default: field_ok = (index <= 5'd15);
     endcase
   end
@@ -345,6 +350,21 @@ module fpr_csr (
     end
   end
 
+  fpr_clock_gate u_holdoff_gate (
+    .clk     (clk),
+    .enable  (reg_write & (index == 5'd24) | ~rst_n),
+    .scan_en (scan_en),
+    .gclk    (holdoff_clk)
+  );
+
+  always_ff @(posedge holdoff_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_holdoff <= '0;
+    end else begin
+      cfg_holdoff <= wdata[3:0];
+    end
+  end
+
   fpr_clock_gate u_valid_gate (
     .clk     (clk),
     .enable  (reg_write & (index == 5'd5) | ~rst_n),
@@ -388,8 +408,8 @@ module fpr_csr (
   end
 
   // flags, an event beats a clear
-  assign flag_events = {ev_hop, ev_force_reject, ev_listen_short, ev_overrun, ev_unmarked, ev_long, ev_short};
-  assign flag_clear = (reg_write & (index == 5'd8)) ? wdata[6:0] : 7'd0;
+  assign flag_events = {ev_hop_held, ev_hop, ev_force_reject, ev_listen_short, ev_overrun, ev_unmarked, ev_long, ev_short};
+  assign flag_clear = (reg_write & (index == 5'd8)) ? wdata[7:0] : 8'd0;
 
   fpr_clock_gate u_flags_gate (
     .clk     (clk),
diff --git a/rtl/fpr_engine.sv b/rtl/fpr_engine.sv
index cf972d7..7f5eba6 100644
--- a/rtl/fpr_engine.sv
+++ b/rtl/fpr_engine.sv
@@ -110,6 +110,7 @@ module fpr_engine #(
   logic [11:0] cfg_frame_gap;
   logic [3:0]  cfg_shift;
   logic [9:0]  cfg_hysteresis;
+  logic [3:0]  cfg_holdoff;
   logic [7:0]  cfg_set_valid;
   logic        force_req;
   logic        mon_take;
@@ -127,6 +128,7 @@ module fpr_engine #(
   logic        ev_listen_short;
   logic        ev_force_reject;
   logic        ev_hop;
+  logic        ev_hop_held;
   logic        ev_band;
   logic        ev_frame;
 
@@ -174,6 +176,7 @@ module fpr_engine #(
     .cfg_frame_gap   (cfg_frame_gap),
     .cfg_shift       (cfg_shift),
     .cfg_hysteresis  (cfg_hysteresis),
+    .cfg_holdoff     (cfg_holdoff),
     .cfg_set_valid   (cfg_set_valid),
     .force_req       (force_req),
     .force_set       (force_set),
@@ -191,6 +194,7 @@ module fpr_engine #(
     .ev_listen_short (ev_listen_short),
     .ev_force_reject (ev_force_reject),
     .ev_hop          (ev_hop),
+    .ev_hop_held     (ev_hop_held),
     .ev_band         (ev_band),
     .ev_frame        (ev_frame),
     .tbl_req         (tbl_req),
@@ -274,6 +278,7 @@ module fpr_engine #(
     .frame_new_kernel (frame_new_kernel),
     .cfg_freeze       (cfg_freeze),
     .cfg_hysteresis   (cfg_hysteresis),
+    .cfg_holdoff      (cfg_holdoff),
     .cfg_set_valid    (cfg_set_valid),
     .force_req        (force_req),
     .force_set        (force_set),
@@ -299,7 +304,8 @@ module fpr_engine #(
     .seq_loaded       (seq_loaded),
     .kernel_loaded    (kernel_loaded),
     .ev_hop           (ev_hop),
-    .ev_force_reject  (ev_force_reject)
+    .ev_force_reject  (ev_force_reject),
+    .ev_hop_held      (ev_hop_held)
   );
 
   // ingress and band buffers
diff --git a/rtl/fpr_hop.sv b/rtl/fpr_hop.sv
index a4c1ffe..f0a0b55 100644
--- a/rtl/fpr_hop.sv
+++ b/rtl/fpr_hop.sv
@@ -8,6 +8,7 @@ module fpr_hop (
   output logic        frame_new_kernel,
   input  logic        cfg_freeze,
   input  logic [9:0]  cfg_hysteresis,
+  input  logic [3:0]  cfg_holdoff,
   input  logic [7:0]  cfg_set_valid,
   input  logic        force_req,
   input  logic [2:0]  force_set,
@@ -33,7 +34,8 @@ module fpr_hop (
   output logic        seq_loaded,
   output logic        kernel_loaded,
   output logic        ev_hop,
-  output logic        ev_force_reject
+  output logic        ev_force_reject,
+  output logic        ev_hop_held
 );
 
   typedef enum logic [2:0] {
@@ -74,6 +76,9 @@ module fpr_hop (
   logic        better;
   logic        force_ok;
   logic        quieter;
+  logic        rule_change;
+  logic [4:0]  hold_count;
+  logic        held;
   logic        change;
   logic [2:0]  new_set;
   logic        start_burst;
@@ -107,6 +112,8 @@ module fpr_hop (
   assign scan_score = scores[scan_index*10 +: 10];
   assign better = scan_mask[scan_index] & (~found | (scan_score < best_score));
   assign quieter = ({1'b0, best_score} + {1'b0, cfg_hysteresis}) < {1'b0, active_score};
+  assign rule_change = found & (best_set != active_set) & quieter;
+  assign held = (hold_count <= {1'b0, cfg_holdoff});
 
   always_comb begin
     change = 1'b0;
@@ -114,7 +121,7 @@ module fpr_hop (
     if ((state == DECIDE) & force_ok) begin
       change = (force_set != active_set);
     end else if (state == COMPARE) begin
-      change = found & (best_set != active_set) & quieter;
+      change = rule_change & ~held;
       new_set = best_set;
     end
   end
@@ -129,10 +136,12 @@ module fpr_hop (
       mon_take <= 1'b0;
       ev_hop <= 1'b0;
       ev_force_reject <= 1'b0;
+      ev_hop_held <= 1'b0;
     end else begin
       mon_take <= 1'b0;
       ev_hop <= change;
       ev_force_reject <= 1'b0;
+      ev_hop_held <= (state == COMPARE) & rule_change & held;
       case (state)
         IDLE: begin
           if (boundary) begin
@@ -197,6 +206,19 @@ module fpr_hop (
     end
   end
 
+  // boundaries since the last change of the active set
+  // the count steps at DECIDE, ahead of the compare of the same boundary, so a
+  // compare reads 1 to 15 while a hold is possible and the count stops at 16
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_count <= 5'd16;
+    end else if (change) begin
+      hold_count <= '0;
+    end else if ((state == DECIDE) & ~hold_count[4]) begin
+      hold_count <= hold_count + 5'd1;
+    end
+  end
+
   // set scan, one set per cycle
   // every gate is open while reset is asserted, so gated flops also take
   // their reset at a clock edge when the reset has been low from power-up
