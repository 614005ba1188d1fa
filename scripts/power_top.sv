`timescale 1ns/1ps

// The bench may not write files, so the activity of its power window is
// counted here. Every net of the netlist is sampled just after each edge of
// either clock, which is when a simulation without delays changes them,
// and the run stops at the end of the window.
module fpr_power_top;

  fpr_engine_tb bench ();

  // NETS, WORDS and the task sample_nets, made from the netlist
  `include "activity_nets.svh"

  logic [64*WORDS-1:0] last;
  logic [64*WORDS-1:0] now;
  logic [64*WORDS-1:0] changed;
  int unsigned toggles [NETS];
  longint unsigned high_ps [NETS];
  longint unsigned rise_ps [NETS];
  bit active = 1'b0;
  string activity_file;
  realtime from_ns;
  realtime to_ns;

  function automatic longint unsigned time_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic take();
    longint unsigned at_ps;
    at_ps = time_ps();
    sample_nets(now);
    changed = now ^ last;
    for (int word = 0; word < WORDS; word++) begin
      if (changed[64*word +: 64] != 64'd0) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (changed[64*word + bit_index]) begin
            int net;
            net = 64*word + bit_index;
            toggles[net]++;
            if (now[net])
              rise_ps[net] = at_ps;
            else
              high_ps[net] += at_ps - rise_ps[net];
          end
        end
      end
    end
    last = now;
  endtask

  always @(bench.core_clk or bench.hclk) begin
    if (active) begin
      #0.001;
      take();
    end
  end

  initial begin
    int channel;
    longint unsigned end_ps;
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER window missing");
        $finish;
      end
      #(from_ns);
      sample_nets(last);
      for (int net = 0; net < NETS; net++) begin
        toggles[net] = 0;
        high_ps[net] = 0;
        rise_ps[net] = time_ps();
      end
      active = 1'b1;
      $display("POWER window from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      active = 1'b0;
      take();
      end_ps = time_ps();
      channel = $fopen(activity_file, "w");
      $fwrite(channel, "window_ps %0d %0d\n", longint'(from_ns * 1000.0), end_ps);
      for (int net = 0; net < NETS; net++) begin
        if (last[net])
          high_ps[net] += end_ps - rise_ps[net];
        $fwrite(channel, "%0d %0d %0d\n", net, toggles[net], high_ps[net]);
      end
      $fclose(channel);
      $display("POWER window to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
