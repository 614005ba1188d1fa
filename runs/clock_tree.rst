Clock tree: depth, root buffer and early macro clocks
=====================================================

``make cts`` builds the ``core_clk`` and ``hclk`` trees on the placed database with ``clock_tree_synthesis``, sink clusters of at most 8 flops within 60 um, and then repairs setup and hold at both corners.
The figures below are at the slow corner with placement parasitics, on the netlist of 29,785 synthesized cells.

Tree depth and root
-------------------

The first tree, with a buffer every 100 um, reached 3.33 ns of insertion delay against the limit of 2.7 ns:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
        2    0.183    0.553    0.562    0.562 ^ core_clk (in)
                   0.703    0.000    0.562 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
   2.62    3.33 latency
           0.72 skew

Three things made it deep.
The tree builder puts its root buffer in the middle of the sinks, so the port's assumed driver (sg13g2_buf_2) drove about 1 mm of wire from the north pin and took 0.56 ns.
With repeaters every 100 um, a clock gate sat behind nine buffers of about 0.12 ns each.
The 196 clock gates, which the builder treats like macro pins, were clustered four at a time across up to 1,569 um.

The root now gets an sg13g2_buf_16 beside each clock pin, inserted after the tree, because the builder skips a clock net that already carries a buffer (``CTS-0105``) and then leaves it unbuilt.
Buffers are placed every 300 um, and the gates are clustered eight at a time within 200 um.
Repeaters added afterwards with ``repair_clock_nets -max_wire_length 300`` lengthened every branch of the H-tree and were dropped.

=========================  ==========  ==================  ===================
Buffer distance            Pin buffer  Gate clusters       Latency range (ns)
=========================  ==========  ==================  ===================
100 um                     no          4 within 1,569 um   2.62 to 3.33
200 um                     yes         4 within 1,569 um   2.01 to 2.86
300 um                     yes         4 within 1,569 um   1.91 to 2.52
300 um, repaired to 300    no          4 within 1,569 um   1.96 to 3.05
400 um                     yes         4 within 1,569 um   1.84 to 2.52
400 um                     yes         8 within 200 um     1.74 to 2.52
300 um                     yes         8 within 200 um     1.76 to 2.38
=========================  ==========  ==================  ===================

The range is that of ``report_clock_latency``, from the early arrival of the first register to the late arrival of the last, so it holds the 5% derates on both sides.
The last row is the flow's setting.
On the late arrivals alone, the ``core_clk`` flops are clocked between 1.94 and 2.38 ns (spread 0.45 ns) at the slow corner and between 0.93 and 1.26 ns (spread 0.33 ns) at the fast corner.
The ``hclk`` flops are clocked between 1.01 and 1.07 ns at the slow corner.

Early macro clocks
------------------

The tree builder balanced each macro's clock gate against the flops with a chain of delay buffers, five of them (0.5 ns) in front of ``u_cal_ram1.u_gate``, so the macro clock pins were clocked with the flops and the macro inputs missed hold:

.. code-block:: text

     2    0.022    0.030    0.100    2.000 ^ delaybuf_19_core_clk/X (sg13g2_buf_16)
     1    0.009    0.078    0.169    2.169 ^ u_cal_ram1.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                   0.104    0.001    2.170 ^ u_cal_ram1.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                            0.755    2.901   library hold time

``set_clock_latency`` on a pin does not steer the builder, so the script moves each macro gate's clock input up its own branch after the tree.
It takes the tree net whose arrival brings the macro pin nearest to 0.5 ns ahead of the mean flop arrival, skips nets that already drive eight loads, and removes the delay buffers that are left without a load.

===========================  ============  ============
Macro clock pin              Ahead, slow   Ahead, fast
===========================  ============  ============
``u_band_ram0``              0.554 ns      0.252 ns
``u_band_ram1``              0.471 ns      0.213 ns
``u_cal_ram0``               0.533 ns      0.263 ns
``u_cal_ram1``               0.534 ns      0.264 ns
``u_cal_ram2``               0.495 ns      0.210 ns
``u_table_ram``              0.514 ns      0.228 ns
===========================  ============  ============

Timing after the tree, with the scan enable free, before and after hold repair with a margin of 0.06 ns.
The column without the lead is the same script with the lead set to zero, which leaves every macro gate where the builder put it. It was run before the fanout clones below were added.

====================================  =====================  =========================
After the tree                        Macro clocks balanced  Macro clocks 0.5 ns early
====================================  =====================  =========================
Hold misses, slow (WNS, TNS in ns)    158 (-0.641, -60.0)    66 (-0.150, -4.5)
Hold misses, fast                     223 (-0.292, -28.4)    117 (-0.138, -5.3)
Delay cells added by hold repair      334                    246
Setup WNS, slow, after repair         0.370 ns               0.370 ns
Hold WNS after repair, slow and fast  0.096, 0.050 ns        0.081, 0.058 ns
====================================  =====================  =========================

The 570 macro inputs needed far fewer delay cells than the 1,000 budgeted.
Setup stays met at 0.370 ns, because the macro input paths have more than 8 ns and the read paths gain the lead.

Fanout
------

IHP's fanout limit of 8 holds on clock nets too.
With buffers every 300 um, a branch shorter than that gets no buffer at its end, so the builder joins two levels, and nine buffers at the top of large gated branches (``u_monitor.sequence_clk``, the four ``u_correct.g_word`` gates and four gates from synthesis) drove sixteen loads each.
Buffers forced at every branch point removed them but deepened the tree, and a distance of 200 um left two:

===================================  ===============  ==================  ===========
Tree                                 Buffers over 8   Latest flop (ns)    Spread (ns)
===================================  ===============  ==================  ===========
300 um                               9 (16 loads)     2.384               0.445
300 um, branch buffers from 50 um    0                3.206               0.401
300 um, branch buffers from 100 um   0                3.153               0.430
200 um                               2 (16 loads)     2.558               0.394
300 um, clones                       0                2.384               0.445
===================================  ===============  ==================  ===========

The script now clones each such buffer in place after the tree, and the clone takes the eastern eight loads, so no branch gets deeper.
The gate above drives one more buffer, which moved the latest flop at the fast corner from 1.255 to 1.282 ns.

Not checked here: clock slew at the typical corner and the port registers' distance from the mean arrival, which sign-off measures on the routed layout.
