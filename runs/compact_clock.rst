Release 2.0 clock tree: the clock wire estimate and tree-only ECO rounds
=========================================================================

The routed tree of release 2.0 missed the skew target of 0.6 ns at the slow corner after every earlier run (``runs/compact_route.rst``: 0.933 ns after detailed routing, 1.158 ns after the repair with the tree's cells locked).
This record finds the cause in the clock wire estimate that the tree builder and the trim work with, and follows a layout built again from placement with a calibrated estimate.

Where the estimate goes wrong
-----------------------------

The clock paths of the earliest and the latest register of the routed layout of the second floorplan (``build/fpr_engine_compact_base/5_2_route.odb``) were timed once on its extracted parasitics and once on placement estimates with the platform's clock wire figures, without the 5% derate (arrival in ns at each buffer output, slow corner):

.. code-block:: text

   stage                               extracted   estimate
   clkbuf_0_core_clk/X                     0.373      0.541   long trunk from the pin buffer
   clkbuf_3_5__f_core_clk/X                0.774      1.004
   u_scaler.g_hold[14].sum[4]_reg/CLK      1.627      1.877   earliest register
   delaybuf_92_core_clk/X                  0.316      0.314   eleven delay buffers, short wires
   delaybuf_101_core_clk/X                 1.221      1.248
   clkbuf_5_1__f_core_clk_regs/X           2.487      2.303   leaf net longer once routed
   afe_row_band_start_reg/CLK              2.560      2.314   latest register

The estimate makes the long wires of the strong buffers slow (0.168 ns too much on the first trunk stage alone), while the chains of delay buffers, whose wires are short, come out right.
The tree builder therefore balanced the branch of the ungated registers, which has short wires, with eleven delay buffers against gated branches that routing then made about 0.25 ns faster.

``flow/compact/clock_rc.tcl`` writes every register's slow-corner ``core_clk`` arrival of a routed layout on its extracted parasitics or on placement estimates with given clock wire figures, and ``flow/compact/clock_rc.py`` compares them.
On the same database (5,726 register clock pins):

.. code-block:: text

   estimate                       min    max spread error mean     sd     low    high
   platform, 2.49 ohm 0.145 fF  1.695  2.373  0.678     +0.165  0.081  -0.246  +0.409
   1.0 ohm 0.17 fF per um       1.561  2.400  0.839     +0.042  0.065  -0.233  +0.174
   0.8 ohm 0.17 fF per um       1.533  2.397  0.863     +0.014  0.065  -0.260  +0.133
   extracted                    1.504  2.560  1.056

The clock wires of that layout run mostly on Metal3 and Metal2, with about a fifth on Metal4 and Metal5, whose resistance per um is well under the platform's clock figure.
Release 2.0 takes 1.0 ohm and 0.17 fF per um (``clock_wire_rc`` in ``flow/compact/settings.tcl``), which every stage of release 2.0 sets after the shared loading.
The spread of the error, about 0.065 ns, is the same for every figure tried: it is the leaf nets that routing makes longer than their estimate, which no wire figure mends and which the ECO stage's late-branch step is for.

Tree-only ECO rounds on the old layout
--------------------------------------

Before the new layout, the ECO stage ran on the repaired layout of the locked run with rounds that change only the tree (``eco_clock_alone``), so that the reroute takes up no other net.
Round 1 took 23 delay buffers out of late branches and routed again without a violation, but the latest register stayed at 2.953 ns with the derate (2.944 ns before): it is behind ``clknet_4_8_0_u_kernel.active_clk``, which the repair's reroute had lengthened, and no delay buffer or larger size helps there.
Round 2 then chose 1,212 early branches to be given smaller buffers, bringing the whole tree up towards that late register, past the insertion target, and the run was stopped.
Since then the early branches are judged only once the late ones have their delay buffers and sizes, and a release can cap the latest register that they are brought up to (``eco_insertion_ceiling``, 2.7 ns with the derate for release 2.0).
Releases 1.0 to 1.3 set neither, and their outputs were rebuilt byte for byte at that commit (``runs/signoff_whole.rst``).

New layout with the calibrated estimate
---------------------------------------

The layout was built again from the placed database of the second floorplan (placement does not read the clock wire figures, since the clocks are ideal until the tree) with the clock wire estimate above, in a scratch build folder at 7 threads.

=============================================  ====================  ====================
``core_clk``, slow corner                      Platform estimate     Calibrated estimate
=============================================  ====================  ====================
Tree stage, after the trim (estimate)          1.971 to 2.491 ns     1.835 to 2.245 ns
Global route, setup before repair              -1.642 ns (534)       -1.806 ns (695)
Global route, setup after repair               -0.115 ns (8)         -0.078 ns (3)
Global route, hold after repair                +0.041 ns             -0.145 ns (1, fast)
Detailed route, skew (limit 0.6 ns)            0.933 ns              0.671 ns
Detailed route, insertion delay (limit 2.7)    2.560 ns              2.325 ns
Repair after routing, hold buffers             229                   43
Repair after routing, nets routed again        3,860                 1,653
Repair after routing, skew                     1.158 ns (locked)     0.671 ns
Repair after routing, insertion delay          2.804 ns (locked)     2.329 ns
ECO stage, skew                                not reached           0.471 ns
ECO stage, insertion delay                     not reached           2.187 ns
=============================================  ====================  ====================

Skew and insertion delay are ``scripts/check_clock_tree.tcl`` on the extracted parasitics of each database, without the derate.
After the repair the late pair is the same as before (``u_scaler.g_hold[14].sum[4]_reg`` at 1.658 ns, ``afe_row_band_start_reg`` at 2.329 ns), but 0.26 ns closer.
The repair buffered 2 macro inputs and 12 nets, repaired 32 setup endpoints (-0.693 ns before) and put in 43 hold buffers; detailed routing and the repair ended with no router or antenna violation (72 and then 108 diodes).

The first run of the repair and the ECO on this layout left two macro data pins over their slew limit to the end (``u_band_ram0.u_macro/A_DIN[35]`` and ``u_band_ram1.u_macro/A_DIN[35]``, 0.65 ns against 0.60 ns): both stages looked the pin up by its escaped name, which matches no bus pin, so ``insert_buffer`` got no load, added nothing and only warned (RSZ-3015).
Both stages now look a pin up by its plain name first, and the repair and the ECO ran again on the same detailed route; the table gives that second run.

The ECO stage then ran with the tree-only rounds, each judged on an extraction of the round before:

.. code-block:: text

   eco: core_clk registers from 1.741 to 2.445 ns at the slow corner, with the 5% late derate
   eco: round 1, 1 macro pins and 21 nets over a limit, 1 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 1, 4 delay buffers taken from late branches (delaybuf_75_core_clk delaybuf_84_core_clk delaybuf_87_core_clk delaybuf_91_core_clk), 0 late branches given larger buffers
   eco: round 1 changes only the clock tree
   eco: core_clk registers from 1.751 to 2.305 ns at the slow corner, with the 5% late derate
   eco: round 2, 0 delay buffers taken from late branches (), 4 late branches given larger buffers
   eco: round 2 changes only the clock tree
   eco: core_clk registers from 1.789 to 2.300 ns at the slow corner, with the 5% late derate
   eco: round 3, 1 macro pins and 21 nets over a limit, 10 endpoints under 0.055 ns of hold slack, 11 early branches given smaller buffers
   eco: round 3 changes only the clock tree
   eco: core_clk registers from 1.801 to 2.300 ns at the slow corner, with the 5% late derate
   eco: round 4, 1 macro pins and 21 nets over a limit, 9 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: 1387 nets rerouted
   eco: core_clk registers from 1.805 to 2.296 ns at the slow corner, with the 5% late derate
   eco: round 5, 0 macro pins and 0 nets over a limit, 4 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: 348 nets rerouted
   eco: core_clk registers from 1.801 to 2.296 ns at the slow corner, with the 5% late derate
   eco: done after 5 rounds, 0 pins, nets, hold endpoints or early branches left

The three tree-only rounds routed 0, 5 and 12 nets again, and the two rounds of buffers and hold repair after them left the tree where it was (1.801 to 2.296 ns with the derate).
The 21 nets over a limit were the enable nets of the kernel's shadow clock gates and their like, with slews of up to 6.5 ns on the extracted parasitics; round 4 gave each a buffer beside its driver.
Every round routed without a router or antenna violation (161 diodes at the end).
On the ECO's database and its extracted parasitics:

.. code-block:: text

   PASS insertion_delay core_clk slow: 2.187 ns at sequence_bits[46]_reg/CLK, limit 2.7
   PASS skew core_clk slow: 0.471 ns over 5720 registers, from u_scaler.g_hold[13].sum[21]_reg/CLK 1.716 ns (register) to sequence_bits[46]_reg/CLK 2.187 ns (register), limit 0.6
   INFO macro_lead core_clk slow u_band_ram0.u_macro/A_CLK: 0.252 ns before the registers' mean arrival of 1.952 ns
   INFO macro_lead core_clk slow u_band_ram1.u_macro/A_CLK: 0.339 ns before the registers' mean arrival of 1.952 ns
   INFO macro_lead core_clk slow u_cal_ram0.u_macro/A_CLK: 0.585 ns before the registers' mean arrival of 1.952 ns
   INFO macro_lead core_clk slow u_cal_ram1.u_macro/A_CLK: 0.576 ns before the registers' mean arrival of 1.952 ns
   INFO macro_lead core_clk slow u_cal_ram2.u_macro/A_CLK: 0.424 ns before the registers' mean arrival of 1.952 ns
   INFO macro_lead core_clk slow u_table_ram.u_macro/A_CLK: 0.494 ns before the registers' mean arrival of 1.952 ns
   PASS skew_with_macros core_clk slow: 0.484 ns over 5720 registers and 6 macro pins counted 0.500 ns later, from u_scaler.g_hold[13].sum[21]_reg/CLK 1.716 ns (register) to u_band_ram0.u_macro/A_CLK 2.200 ns (macro), limit 0.6
   PASS skew core_clk fast: 0.301 ns over 5720 registers
   PASS skew hclk slow: 0.149 ns over 90 registers

The band buffers lead the registers by less than the planned 0.5 ns (0.252 and 0.339 ns), as ``u_band_ram0`` did in release 1.0 (0.31 ns); the calibration macros and the code table lead by 0.42 to 0.59 ns.

The final stage on that ECO database then read setup misses that the ECO had not judged:

.. code-block:: text

   func   slow  setup  -0.733 ns  TNS -24.007 ns  61 endpoints
   shift  slow  setup  -0.495 ns  TNS  -0.589 ns   2 endpoints
   func   fast  hold   +0.062 ns

The worst path runs from ``u_row_seq.timer[1]_reg`` (clock at 2.20 ns) to ``afe_row_drive[20]_reg`` (2.04 ns), whose branch lost its delay buffers in round 1; the repair after routing had left +0.021 ns.
The ECO rounds repaired hold only, with setup as a margin, so the tree-only rounds' moves of up to 0.4 ns reached setup unrepaired.
A release can now have the later rounds repair setup before hold and count setup misses (``eco_setup_repair``, set for release 2.0), and the ECO stage ran again from the same repaired layout.
The spares stage that had started on the first ECO database was stopped.

ECO with setup repair
---------------------

The ECO stage ran again on the same repaired layout with ``eco_setup_repair`` (commit 01d14e5).
The three tree-only rounds gave the same arrivals as before, and from round 2 on the rounds counted the setup misses that the tree's moves had made:

.. code-block:: text

   eco: round 2, 46 endpoints under 0 ns of setup slack
   eco: round 4, 1 macro pins and 21 nets over a limit, 9 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 4, 46 endpoints under 0 ns of setup slack
   eco: 1396 nets rerouted
   eco: core_clk registers from 1.796 to 2.284 ns at the slow corner, with the 5% late derate
   eco: round 5, 0 macro pins and 2 nets over a limit, 6 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 5, 7 endpoints under 0 ns of setup slack
   eco: 981 nets rerouted
   eco: round 6, 0 macro pins and 1 nets over a limit, 0 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 6, 26 endpoints under 0 ns of setup slack
   eco: 297 nets rerouted
   eco: core_clk registers from 1.796 to 2.284 ns at the slow corner, with the 5% late derate
   eco: done after 6 rounds, 2 pins, nets, hold or setup endpoints or early branches left

Round 4's setup repair went from -5.199 ns (a clock gate enable behind one of the slow nets that the same round buffered) to -0.025 ns on the round's own parasitics, but each reroute moved some endpoints back under zero, and the six rounds ended with two misses.
The final stage of this ECO database (``build/fpr_engine_compact_base``, the base of release 2.0 without its spares) read:

.. code-block:: text

   func   slow  setup  -0.030 ns  TNS -0.054 ns  2 endpoints
   func   fast  hold   +0.059 ns
   shift  slow  setup  -0.038 ns  TNS -0.038 ns  1 endpoint
   cells 40,091, utilization 73.3%, 166 diodes, 0 router and 0 antenna violations

Both functional misses end at ``afe_row_drive[21]_reg`` and its neighbour, behind the row sequencer's timer, through a chain of 25 small gates that ends in ``_42289_`` (``sg13g2_nand2_2``), which drives 0.29 pF with a slew of 0.94 ns; setup repair could not buffer that net in any round (RSZ-0075, ``makeBufferedNet failed for driver _42289_/Y``).

The tree on the final layout, ``scripts/check_clock_tree.tcl`` on its extracted parasitics:

.. code-block:: text

   PASS insertion_delay core_clk slow: 2.175 ns at sequence_bits[46]_reg/CLK, limit 2.7
   PASS skew core_clk slow: 0.464 ns over 5720 registers, from g_lane[6].u_lane.product[11]_reg/CLK 1.711 ns (register) to sequence_bits[46]_reg/CLK 2.175 ns (register), limit 0.6
   INFO macro_lead core_clk slow u_band_ram0.u_macro/A_CLK: 0.271 ns before the registers' mean arrival of 1.949 ns
   INFO macro_lead core_clk slow u_band_ram1.u_macro/A_CLK: 0.352 ns before the registers' mean arrival of 1.949 ns
   INFO macro_lead core_clk slow u_cal_ram0.u_macro/A_CLK: 0.582 ns before the registers' mean arrival of 1.949 ns
   INFO macro_lead core_clk slow u_cal_ram1.u_macro/A_CLK: 0.573 ns before the registers' mean arrival of 1.949 ns
   INFO macro_lead core_clk slow u_cal_ram2.u_macro/A_CLK: 0.421 ns before the registers' mean arrival of 1.949 ns
   INFO macro_lead core_clk slow u_table_ram.u_macro/A_CLK: 0.486 ns before the registers' mean arrival of 1.949 ns
   PASS skew_with_macros core_clk slow: 0.467 ns over 5720 registers and 6 macro pins counted 0.500 ns later, from g_lane[6].u_lane.product[11]_reg/CLK 1.711 ns (register) to u_band_ram0.u_macro/A_CLK 2.178 ns (macro), limit 0.6
   PASS skew core_clk fast: 0.247 ns over 5720 registers, from u_scaler.g_hold[14].sum[4]_reg/CLK 0.752 ns (register) to u_kernel.active[1][76]_reg/CLK 0.999 ns (register), limit 0.6
   PASS insertion_delay hclk slow: 1.080 ns at u_ahb_port.u_ack_sync.stage1_reg/CLK, limit 2.7
   PASS skew hclk slow: 0.150 ns over 90 registers, from h_addr[3]_reg/CLK 0.930 ns (register) to u_ahb_port.u_ack_sync.stage1_reg/CLK 1.080 ns (register), limit 0.6

The layout of this base is ``doc/images/compact_final.png``.
The spare stage started on it. Its plan (``make compact-gds``, ``build/fpr_engine_compact/reports/9_0_plan.rpt``) put 2,002 cells in 91 clusters and left a row point at (1130.2, 1234.2) um, in the narrow rows between the code table and the calibration column at the north edge, 438.5 um from a spare of its kind, against the coverage bound of 200 um. The spares were placed and their 546 tie nets routed with no router violation, but with 3 antenna violations that the jumper-only repair left. The check round on the extracted parasitics of the spares layout then stopped the build:

.. code-block:: text

   FAIL slew_capacitance: 0 macro pins and 1 nets over a limit
   PASS hold: 0 endpoints under 0.055 ns, worst 0.058 ns
   FAIL setup: 5 endpoints under 0 ns, worst -0.080 ns
   PASS skew core_clk slow: 0.488 ns over 5720 registers, limit 0.6
   PASS skew core_clk fast: 0.260 ns over 5720 registers, limit 0.6
   PASS skew hclk slow: 0.159 ns over 90 registers, limit 0.6
   FAIL clock_pin_slew: 233.8 ps at afe_row_band_start_reg/CLK, typical corner, limit 150 ps

The clock pin slew limit of 150 ps at the typical corner was not judged by the ECO stage, whose late-branch step bounds slew only by the sizes it tries; the leaf of the ungated registers, which lost delay buffers above it, is the one that breaks it. The setup misses grew from 0.038 to 0.080 ns with the spares' routing. So the spares, the views and the sign-off of release 2.0 wait for the setup fix, the clock pin slew at the typical corner in the ECO's tree rounds, and a spare plan that covers those rows.

A probe on the final database put a ``sg13g2_buf_4`` beside ``_42289_`` and timed it on placement estimates: the two functional misses left the three worst ``core_clk`` endpoints. The probe is not part of the flow, and its estimate is not the extracted timing that the ECO judges on.

Weakness seen in these runs: the extraction names some internal nodes of a net after the net, and where a buffer instance of the same name exists (``eco_drive14460``), the parasitics reader takes the node for a pin of that instance and drops the entry with STA-1652 (98 warnings in each of the first four ECO rounds, on the repair's extraction and those of the tree-only rounds, and 376 in the last round). The repair's and the ECO's buffer and net names come from one prefix each; they are kept, since release 1.0's repair uses them too. Eight entries sampled from the warnings were all coupling capacitances to such nodes; the rest were not read one by one. The final stage's extraction and sign-off's own judge the layout.

Clock nets on Metal4 and Metal5
-------------------------------

A second scratch layout from the same tree routed the clock nets on Metal4 and Metal5 only (``set_routing_layers -clock``), to keep them away from the Metal2 and Metal3 wiring that repairs take up.
After detailed routing its skew was 0.685 ns (1.610 to 2.295 ns), no better than with every layer, and its repair needed 129 hold buffers against 43, so it was stopped and not adopted.
