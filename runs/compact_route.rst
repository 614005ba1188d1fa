Release 2.0 routing and the clock tree's late leaves
====================================================

Both release 2.0 layouts routed without a violation, and on both the clock tree came out of routing late and uneven at the slow corner.
The tree is built and trimmed on placement parasitics, and in this outline some of its long leaf wires grow far past their estimates once routed.

First floorplan
---------------

The layout of the first floorplan (``runs/compact_global_route.rst``) went on, at low priority beside the second one, through detailed routing, the repair after it and two ECO rounds in a scratch folder.
Detailed routing ended with no violation and no antenna violation (155 diodes).
After the repair, ``check_clock_tree`` read on the extracted parasitics:

.. code-block:: text

   PASS insertion_delay core_clk slow: 2.592 ns at u_decode_ctrl.data_first_reg/CLK, limit 2.7
   FAIL skew core_clk slow: 0.884 ns over 5720 registers, from u_scaler.g_hold[8].sum[24]_reg/CLK 1.708 ns (register) to u_decode_ctrl.data_first_reg/CLK 2.592 ns (register), limit 0.6
   PASS skew core_clk fast: 0.331 ns over 5720 registers

The late register is on the branch of the ungated registers, which the tree builder had put behind eleven delay buffers (``delaybuf_92`` to ``delaybuf_102``, about 1.1 ns) to balance it against the gated branches.
Below them the trim had left ``sg13g2_buf_4`` on two levels, and the first drove 0.218 pF once routed, with a slew of 0.356 ns.
The ECO stage of release 1.0 only gives early branches smaller buffers, so its two rounds left the registers between 1.811 and 2.723 ns (with the 5% derate) and were stopped.

The ECO stage got a step for late branches, which release 2.0's settings turn on (``eco_late_branches``).
A delay buffer at the root of a branch whose latest register is more than the skew target after the earliest register leaves the chain, as long as the branch's earliest register stays behind the earliest one, counting the buffer's own delay as the gain.
Where no delay buffer qualifies, a late branch's buffer is given a larger size.
On the repaired database of the first floorplan the step chose four buffers of the eleven, 0.46 ns, which brings the branch to 1.857 to 2.262 ns against a target of 2.294 ns.
Releases 1.0 to 1.3 do not turn the step on.

Second floorplan
----------------

Detailed routing of the second floorplan ended with no violation (71 diodes).
On its extracted parasitics setup read -2.380 ns on 48 endpoints at the slow corner and hold -0.230 ns on 21, with slews of up to 3.0 ns on a few long data nets.
The repair fixed setup and slew, inserted 229 hold buffers and 73 diodes, and routed the changed nets again.

That second routing made a clock net much longer.
``delaynet_67_core_clk``, which feeds the leaf buffer ``clkbuf_leaf_7_core_clk``, had 0.251 pF after detailed routing and 0.602 pF after the repair, through 2.5 kOhm of wire and vias, so the leaf behind it arrives about 1 ns late:

.. code-block:: text

   3    0.630    0.111    0.178    1.436 ^ delaybuf_67_core_clk/X (sg13g2_buf_16)
   6    0.077    0.175    1.044    2.480 ^ clkbuf_leaf_7_core_clk/X (sg13g2_buf_4)
   1    0.018    0.131    0.264    2.744 ^ u_hop.u_kload_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...
                   0.030    0.001    3.024 ^ kload_data[0]_reg/CLK (sg13g2_sdfrbpq_1)

   FAIL insertion_delay core_clk slow: 3.024 ns at kload_data[0]_reg/CLK, limit 2.7
   FAIL skew core_clk slow: 1.384 ns over 5720 registers, from u_scaler.g_hold[14].sum[4]_reg/CLK 1.641 ns (register) to kload_data[0]_reg/CLK 3.024 ns (register), limit 0.6

The loads of ``delaynet_67_core_clk`` lie within 350 um of its driver, so the net's length is a detour of the reroute, not of the placement.
The repair's legalization had moved the leaf buffer ``clkbuf_leaf_7_core_clk`` by two rows, from (429.1, 850.5) to (430.1, 842.9) um, to make room for the new cells, so the net lost its wire and was routed again through the crowded rows.

ECO on the second floorplan
---------------------------

The first ECO round of the second layout judged, on the extracted parasitics of the repair:

.. code-block:: text

   eco: core_clk registers from 1.723 to 3.176 ns at the slow corner, with the 5% late derate
   eco: round 1, 0 macro pins and 59 nets over a limit, 170 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 1, 25 delay buffers taken from late branches (delaybuf_8_core_clk delaybuf_0_core_clk ...), 0 late branches given larger buffers

The late step found 25 delay buffers to take, five of them from the chain of the ungated registers' branch (0.558 ns) and two (0.262 ns) above the leaf behind ``delaynet_67_core_clk``, which still leaves that leaf's registers at about 2.9 ns with the derate.
The round then put in 59 drive buffers and 365 hold buffers, and its incremental global route disabled the non-default rule of clock nets one after another to reduce congestion (GRT-0273, nine nets) and had not ended after 70 minutes.
The run was stopped there, so no routed layout of release 2.0 has a tree within the limits.

Clock cells kept in place through the repair
--------------------------------------------

The repair after routing and the ECO rounds now lock the tree's unchanged cells around their legalization when a release's settings ask for it (``lock_clock_tree``, set for release 2.0), so that no clock net loses its wire because a clock cell moved.
The repair of the second layout ran again from its detailed route with it (16 nets buffered, 3,860 nets routed again, no router or antenna violation, 119 diodes).
``delaynet_67_core_clk`` kept its length (0.289 pF, against 0.251 pF after detailed routing and 0.602 pF in the first repair), but another clock net grew although none of its cells moved, because the detailed router also rips up and routes again the wires next to the new cells:

.. code-block:: text

   clknet_4_8_0_u_kernel.active_clk: 0.265 pF after detailed routing, 0.465 pF after the repair
   7    0.578    0.076    0.205    1.698 ^ clkbuf_4_8_0_u_kernel.active_clk/X (sg13g2_buf_16)
   8    0.049    0.093    1.102    2.800 ^ clkbuf_leaf_11_u_kernel.active_clk/X (sg13g2_buf_16)
   FAIL insertion_delay core_clk slow: 2.804 ns at u_kernel.active[1][51]_reg/CLK, limit 2.7
   FAIL skew core_clk slow: 1.158 ns over 5720 registers, from u_scaler.g_hold[13].sum[21]_reg/CLK 1.647 ns (register) to u_kernel.active[1][51]_reg/CLK 2.804 ns (register), limit 0.6

The first ECO round on it chose 23 delay buffers and put in 411 hold buffers, and its incremental global route again disabled the non-default rule of clock nets (GRT-0273).
It was still running when the session's runs ended.

==================================  ===============  ===============  ===============
Slow corner, ``core_clk``           Detailed route   First repair     Repair, locked
==================================  ===============  ===============  ===============
Skew (limit 0.6 ns)                 0.933 ns         1.384 ns         1.158 ns
Insertion delay (limit 2.7 ns)      2.560 ns         3.024 ns         2.804 ns
==================================  ===============  ===============  ===============

The releases 1.0 to 1.3 do not set ``lock_clock_tree``, and their repair and ECO stages gave the same outputs with the change (``runs/signoff_whole.rst``).

What was not run
----------------

The final layout, the spares, the views, the own checks and the sign-off of release 2.0 have not run, so setup and hold after the repair, the clock pin slew, the gating share, the power ratios, the static drop, DRC and LVS of a release 2.0 layout are not known.

On the detailed route of the second layout, before the repair, the tree already read a skew of 0.933 ns at the slow corner (``check_clock_tree`` on ``5_2_route.odb``: 1.627 ns at ``u_scaler.g_hold[14].sum[4]_reg`` to 2.560 ns at ``afe_row_band_start_reg``, an ungated register), with an insertion delay of 2.560 ns.
A judging run of the ECO stage on that database (round 4, which changes nothing) chose 23 delay buffers in 17 chains.
By their own delays they would bring the latest register from 2.688 to about 2.279 ns with the derate, against the earliest at 1.709 ns, which is about 0.54 ns without it.
The late step therefore belongs before the repair's reroute, or the reroute must leave the clock nets alone.

The causes found point to these changes, none of them tried yet:

* hold the clock nets' wires during the detailed routes of the repair and the ECO rounds, as the release 1.3 stages hold every other net, since locking the clock cells alone still lets the router take their wires up;
* judge the trim of the buffers above the gates on global-route parasitics, or with a lower slew target, since the placement parasitics understate the long leaf wires in this outline;
* route the clock nets first with their non-default rule, and look at the congestion where the repair's hold buffers go, before another ECO round.

The first and second of these causes are taken up in ``runs/compact_clock.rst``: the tree is now built on a calibrated clock wire estimate, and the ECO's first rounds change the tree alone.
