Release 1.4 layout: a clock gate across a band buffer, and the ECO's gate and early-register steps
==================================================================================================

Release 1.4 is the first fresh run of the flow since release 1.0, on the
RTL that now holds release 1.3's function and the four mends. Synthesis,
placement, the clock tree, global and detailed routing and the repair after
routing ran at 8 threads without a change of script or setting, and ended
with setup met and a few hold misses for the ECO stage:

.. code-block:: text

   stage            slow setup  slow hold  fast hold   router
   clock tree          +0.263     +0.068     +0.060
   global route        +0.019     +0.005     +0.007
   repair after route  +0.083     -0.082    -0.069    0 violations

The tree stage's estimate put the ``core_clk`` registers from 2.062 to
2.497 ns at the slow corner after the trim. On the extracted parasitics of
the repaired layout they read 1.760 to 2.962 ns with the 5% late derate.

First ECO: a late leaf behind one clock gate
--------------------------------------------

The first ECO run found its latest register 0.5 ns past the others and
gave 961 tree buffers smaller sizes in round 1 to bring the whole tree up
towards it, past the insertion target of 2.7 ns. The run was stopped in
round 2.

Every register later than 2.45 ns (74 of 5,721) sat behind one clock gate,
``u_ingress.u_track_gate``, which clocks the band buffers' write address and
data registers and the ingress counters. Placement had left the gate by its
enable logic north of band buffer ``u_band_ram0``, while the tree builder
put the root buffer of its subtree in the ingress channel south of that
macro, 174 um away. The gate's small output drove the wire around the
macro (capture clock path of ``buf_wr_addr[3]_reg``, slow corner):

.. code-block:: text

   stage                                   cap (pF)  slew (ns)  delay (ns)
                                           est  ext   est  ext   est  ext
   u_ingress.u_track_gate.u_cell/GCLK      0.04 0.10  0.27 0.65  0.30 0.62
   clkbuf_0_u_ingress.track_clk/X          0.20 0.19  0.10 0.12  0.24 0.35
   clkbuf_4_12__f_u_ingress.track_clk/X    0.06 0.21  0.04 0.10  0.11 0.15
   buf_wr_addr[3]_reg/CLK arrival                               12.24 12.68

Second ECO: the gate moved to its root
--------------------------------------

The ECO stage then moved every gate that lay more than 60 um from the tree
buffer that it alone drives beside that buffer. Round 1 moved two gates
(``u_ingress.u_track_gate`` and ``_46724_``, 171 um), and the latest
register fell to 2.450 ns. Rounds 2 and 3 gave 57 and 8 early branches
smaller buffers, and hold and setup were met (slow setup +0.531 ns, fast
hold +0.061 ns on the final layout). Two faults were left:

.. code-block:: text

   eco: done after 3 rounds, 2 pins, nets, hold or setup endpoints or early branches left
   router_violations 19

   core_clk slow   5721 flops   1.774   2.121   2.450 ns   spread 0.677 ns

The moved gate's enable net now had to cross ``u_band_ram0``, and the
router left 19 shorts on Metal4 against the macro and the grid's straps. Seven
scaler registers stayed 0.12 to 0.18 ns ahead of the early-branch floor,
on leaves that also clock later registers, so no buffer size could delay
them, and the register spread stayed over the skew limit of 0.6 ns.

Third ECO: the root moved to its gate, and buffers at early clock pins
----------------------------------------------------------------------

The gate now stays by its enable logic and the root buffer moves beside it,
so that the strong buffer drives the long wire and no enable net crosses a
macro. Once the branches are sized, a register still more than the skew
target (0.5 ns with the derate) ahead of the latest one gets a
``sg13g2_buf_1`` in front of its clock pin, two when it is more than 0.1 ns
short.

The third ECO run, on the same repaired layout:

.. code-block:: text

   eco: round 1, 2 root buffers moved beside the clock gate that drives them
   eco: core_clk registers from 1.946 to 2.450 ns at the slow corner, with the 5% late derate
   eco: round 2, 0 macro pins and 0 nets over a limit, 15 endpoints under 0.055 ns of hold slack, 57 early branches given smaller buffers
   eco: round 2, 58 early registers given buffers in front of their clock pins
   eco: core_clk registers from 1.956 to 2.451 ns at the slow corner, with the 5% late derate
   eco: round 3, 0 macro pins and 0 nets over a limit, 0 endpoints under 0.055 ns of hold slack, 6 early branches given smaller buffers
   eco: round 3, 19 early registers given buffers in front of their clock pins
   eco: done after 3 rounds, 0 pins, nets, hold or setup endpoints or early branches left
   router_violations 9

The moved root buffers' output nets now cross ``u_band_ram0`` in their
place: the router left both
(``clknet_0_u_ingress.track_clk`` and ``clknet_0__23114_``) with nine
shorts on Metal4, against the macro's obstruction and its VDD and VSS
pins, inside the macro's outline. A scratch run that routed the two nets
again with the global router's Metal2 to Metal4 capacity closed over every
macro still left six such shorts, so the incremental route of the ECO
stage, not its guides alone, takes nets across the macro. Detailed routing
of the whole layout had routed the same crossing (the gate's output net)
around the macro without a violation. The early-register step also buffered
registers that were only a few picoseconds under its floor; it should take
a margin.

The final stage renames 70 nets that ``insert_buffer`` had given the names
of instances, which sign-off's Yosys could not read from the netlist.

=====================================  ===========  ===============  ===============
Final layout of ``build/fpr_engine``   First ECO    Second ECO       Third ECO
=====================================  ===========  ===============  ===============
``core_clk`` registers, slow (ns)      stopped      1.774 to 2.450   1.956 to 2.450
Register spread, slow (ns)             1.0 and up   0.677            0.494
Setup, slow, func / shift (ns)         n/a          +0.531 / +0.263  +0.533 / +0.510
Hold, fast (ns)                        n/a          +0.061           +0.061
Router violations after the ECO        n/a          19               9
=====================================  ===========  ===============  ===============

The shorts are open. They are the next work: a crossing net must either
keep the wire that detailed routing gave it, or be routed with the macro's
layers closed to the detailed router as well, for example by routing
blockages over the macros during the ECO's reroute.

Sign-off of the third layout
----------------------------

``make signoff-own`` passed all eight own checks, and ``signoff run
signoff/fpr_engine.toml --record`` on the same build gave:

.. code-block:: text

   FAIL  routing      3 of 6 items passed
         fail opens: 17 of 39216 signal nets open: eco_skew14613_net (eco_skew14620/X on Metal1 at 1111.215 443.180 um does not reach eco_skew14621/A), ...
         fail shorts: 2 shorts: VSS to clknet_0_u_ingress.track_clk on Metal4 at 316.320 788.930 um, VSS to clknet_0__23114_ on Via4 at 460.320 773.640 um
   FAIL  lvs          10 of 12 items passed
   FAIL  parasitics   0 of 3 items passed
   PASS  drc          3 of 3 items passed, 1473 s
   figures: ... setup_slack_ns=0.509781 hold_slack_ns=0.060641 clock_skew_ns=0.470 clock_slew_ps=119.485 ir_drop_pct=0.0488
   SIGNOFF OPEN fpr_engine (not signed off): 27 passed; open: routing, lvs, parasitics

Every open net belongs to the early-register buffers, between two of them
or between one and its register. Their cause was not traced. A likely one
is the second buffer that went on a pin in the same round or a later one,
after the first buffer's net had been given its wire. The first sign-off run, before the final
stage renamed the nets, also failed ``record`` against release 1.0's
figures and could not read the netlist for six checks.

Fourth layout: the incremental routes mended
--------------------------------------------

Both faults of the third layout came from the incremental routes of the
stages that edit a routed layout, each in an OpenROAD session of its own.
Such a session's global router starts from the guides stored in the
database, on a grid without the global route stage's layer adjustments, and
takes a net whose wire the script destroyed as unchanged:

* The 17 open nets had no guides and no wire at all in ``5_4_eco.odb``.
  They were nets that ``insert_buffer`` had made in rounds 2 and 3, most of
  them with one buffer on the pin; a pin with two buffers was not the cause.
* The two moved root nets kept the guides of round 1 across
  ``u_band_ram0``. The macro's VDD, VSS and VDDARRAY pins and obstructions
  cover Metal4 over it with gaps of about 2.3 um, and the full detailed
  route of the gate's output net had gone round the macro's east end
  (Metal3 to x = 607 um, Metal4 down, Metal5 back). The scratch run of the
  third layout set the region adjustments but, by all that the first
  scratch run below shows, left the nets to a global router that did not
  take them up again, so its six shorts do not show that the ECO's route
  crosses macros of itself.

Two scratch runs on the third layout's ``5_4_eco.odb`` showed it. With the
root nets' non-default rule taken off and their wires destroyed, the
detailed router alone still left eight shorts on the old guides. With the
layer adjustments, no Metal2 to Metal4 over the macros, and every net
without a wire made anew inside ``global_route -start_incremental`` and
``-end_incremental``, the 17 nets got guides, the two root nets were guided
round the east end of ``u_band_ram0``, and the detailed route ended with 0
violations and every net wired.

``flow/scripts/incremental_route.tcl`` now does this for the repair after
routing, each ECO round and the spares stage, and stops the stage when a
net is left without a wire (the check listed the 17 nets of the third
layout). The early-register step takes a margin of 0.03 ns below its floor.
The stages ran again from the repair after routing, at 8 threads:

.. code-block:: text

   route repair: 0 macro inputs and 7 nets buffered
   route repair: 1059 nets rerouted
   eco: core_clk registers from 1.759 to 2.965 ns at the slow corner, with the 5% late derate
   eco: round 1, 2 root buffers moved beside the clock gate that drives them
   eco: core_clk registers from 2.057 to 2.587 ns at the slow corner, with the 5% late derate
   eco: round 2, 0 macro pins and 0 nets over a limit, 22 endpoints under 0.055 ns of hold slack, 174 early branches given smaller buffers
   eco: round 2, 444 early registers given buffers in front of their clock pins
   eco: core_clk registers from 2.074 to 2.604 ns at the slow corner, with the 5% late derate
   eco: round 3, 0 macro pins and 0 nets over a limit, 0 endpoints under 0.055 ns of hold slack, 20 early branches given smaller buffers
   eco: round 3, 54 early registers given buffers in front of their clock pins
   eco: core_clk registers from 2.065 to 2.604 ns at the slow corner, with the 5% late derate
   eco: done after 3 rounds, 18 pins, nets, hold or setup endpoints or early branches left
   router_violations 0

The moved root nets now take the detour round the macro, which puts the
ingress registers 0.15 ns later than on the third layout (2.604 against
2.450 ns with the derate). The early floor rose with them, and round 2's
smaller branch buffers left 444 registers under it, so 596 ``sg13g2_buf_1``
stand at register clock pins in the final layout, against 84 on the
third. The 18 items left are registers 0.03 to 0.04 ns under the floor,
inside the margin. A tree that keeps the gate's subtree on one side of the
macro would need neither the detour nor most of these buffers; that was not
tried.

=====================================  ===============  ===============
Final layout of ``build/fpr_engine``   Third ECO        Fourth layout
=====================================  ===============  ===============
``core_clk`` registers, slow (ns)      1.956 to 2.450   2.065 to 2.604
Register skew, slow, clock tree check  0.470            0.513
Insertion delay, slow (ns)             2.334            2.480
Setup, slow, func (ns, flow report)    +0.533           +0.602
Hold, fast (ns, flow report)           +0.061           +0.062
Clock pin buffers of the ECO           84               596
Router violations after the ECO        9                0
Nets without a wire                    17               0
Cells placed                           39,171           39,710
Idle and partial-load power ratios     12.43%, 27.15%   12.18%, 26.94%
=====================================  ===============  ===============

``make signoff-own`` passed all eight own checks on the fourth layout, and
``signoff run signoff/fpr_engine.toml -j 6 --record``, once the views in
``views/`` were copies of its own (``make update-views``) and the three
rows of its misses had left ``signoff/pending``, gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   figures: ... setup_slack_ns=0.33781 hold_slack_ns=0.061587 ...
   SIGNOFF PASS fpr_engine: 30 passed; not applicable: frozen, levels, faults, record

Its report gives setup +0.602 ns in func mode and +0.338 ns in shift mode
at the slow corner, hold +0.062 ns at the fast corner, a register skew of
0.513 ns, a clock pin slew of 119.3 ps at typical, 0 DRC violations and an
IR drop of 0.044%.

Release 1.4 with its spares
---------------------------

``make spares-gds spares-views spares-tables`` on the fourth layout placed
2,178 spare cells in 99 clusters and routed their 594 tie nets with every
other cell locked. ``signoff run signoff/fpr_engine_spares.toml`` on it
failed ``antenna``, and passed every other check that ended before the run
was stopped during ``drc``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: cal_rd_data1[43] on Metal3 at _42004_/B (ratio 621.84, at most 200.00)

The net belongs to the signed-off layout, where it carried a jumper (Metal3
to Metal5 and back) beside ``_42004_``. The spares stage's detailed router
had rerouted that part of it, round a spare, with a Metal3 run of 700 um
and no jumper. The stage's antenna rounds (``repair_antennas
-jumper_only``) work on the global route, which still held the old route,
so four rounds left the violation. The stage now makes each net that breaks
a rule anew before its antenna round, so the global route takes it again
and a jumper can go in, and the detailed router routes it afresh. On the
rebuilt spares layout the antenna check of the stage found 0 violations,
and:

.. code-block:: text

   figures: ... setup_slack_ns=0.32048 hold_slack_ns=0.060753 ...
   SIGNOFF PASS fpr_engine_spares: 31 passed; not applicable: levels, faults, record
   signoff-own: all 8 checks passed on build/fpr_engine_spares/6_final.odb
   spare_coverage: every kind within 200 um of every row point

The worst kind is 166.4 um from a row point. The bad input of the coverage
check named the east-end cluster of the lower channel by its release 1.2
name (``spare_c034_``), which this plan numbers ``c33``; with the old name
the make target stopped on its own guard ("the sed changed nothing"), and
with the new one the check fails as it should.

Release 2.0 on the mended RTL
-----------------------------

Release 2.0's stages first ran through the ECO on the same RTL at 7
threads, beside the third layout and at a lower priority. After the repair
after routing, recovery of ``core_rst_n``'s clear at the lane registers
(``g_lane[5].u_lane.product[5]_reg/RESET_B``) missed by 1.73 ns: the
repair's incremental route had rerouted the reset net ``_17699_``, from
``_42237_`` (a ``sg13g2_nand2b_1`` by the north edge) to the reset tree
330 um west and 280 um south, at 0.397 pF, so the cell's output slew was
3.7 ns. The ECO's tree-only rounds then left 917
endpoints under 0 ns of setup, since setup is repaired only in a round that
does not change the tree, and every round did.

With the mended incremental routes (``make compact-views``, from the repair
after routing, at 7 threads) the ECO's first round found no setup miss, and
after its third round ``_17699_`` read 0.183 pF and recovery met with
+0.88 ns. The ECO took five rounds, the first four
changing the tree alone:

.. code-block:: text

   eco: core_clk registers from 1.713 to 2.615 ns at the slow corner, with the 5% late derate
   eco: round 1, 1 root buffers moved beside the clock gate that drives them
   eco: round 1, 2 delay buffers taken from late branches (delaybuf_59_core_clk delaybuf_48_core_clk), 0 late branches given larger buffers
   eco: round 2, 0 delay buffers taken from late branches (), 3 late branches given larger buffers
   eco: round 3, 0 macro pins and 1 nets over a limit, 5 endpoints under 0.055 ns of hold slack, 62 early branches given smaller buffers
   eco: round 3, 92 early registers given buffers in front of their clock pins
   eco: round 4, 0 macro pins and 0 nets over a limit, 6 endpoints under 0.055 ns of hold slack, 7 early branches given smaller buffers
   eco: round 4, 4 early registers given buffers in front of their clock pins
   eco: round 5, 0 macro pins and 0 nets over a limit, 1 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: core_clk registers from 1.912 to 2.410 ns at the slow corner, with the 5% late derate
   eco: done after 5 rounds, 0 pins, nets, hold or setup endpoints or early branches left

The final report of that layout met func (setup +0.184 ns, hold +0.063 ns)
but missed shift mode by 0.701 ns on 106 endpoints: the 20 ns bound from
``core_rst_n`` through the same reset tree, which the stages never repair
because they load the func constraints alone. Release 2.0 now names a
shift round (``flow/scripts/eco_shift.tcl``, ``ECO_EXTRA`` in its make
targets) after the ECO rounds. It found 180 endpoints under 0 ns on the
ECO's extraction, sized ``_42237_`` up to ``sg13g2_nand2b_2``, and rerouted
six nets:

.. code-block:: text

   corner   check     wns_ns     tns_ns  failing     (final report, func)
   slow     setup      0.184      0.000        0
   fast     hold       0.063      0.000        0
   corner   check     wns_ns     tns_ns  failing     (final report, shift)
   slow     setup      0.625      0.000        0
   fast     hold       0.063      0.000        0
   core_clk slow   5721 flops   1.911 to 2.410 ns   spread 0.498 ns (with the 5% derate)

The spares stage on that base then stopped at its check round:

.. code-block:: text

   farthest row point from a spare of its kind 456.5 um, at (1130.2 1234.2)
   PASS setup: 0 endpoints under 0 ns, worst 0.171 ns
   PASS skew core_clk slow: 0.501 ns over 5721 registers, limit 0.6
   FAIL clock_pin_slew: 262.1 ps at buf_wr_data[2]_reg/CLK, typical corner, limit 150 ps

The slow clock pin is the base's, not the spares': in the base's final
layout the same pin reads 262.9 ps at typical (an STA session on its
typical parasitics), where leaf buffer ``clkbuf_4_1__f_u_ingress.track_clk`` at (125, 826)
um drives five ``buf_wr_data`` registers at y = 622 to 645 um, across the
band buffer between them. An STA session with the typical corner alone on
the base's final parasitics counts 16 register clock pins over 150 ps, on
five leaf nets of the ``u_ingress.track_clk`` and ``u_monitor.sequence_clk``
subtrees (release 1.4's final layout: none). A scratch run on a copy of the
base moved ``clkbuf_4_1__f_u_ingress.track_clk`` to the mean location of
its registers and routed its two nets again with the incremental route: the
five registers then read 21.6 ps at typical, and 0.112 ns earlier (1.342
against 1.454 ns), the buffer's input 48.9 ps, and the worst pin became
``u_monitor.sequences[498]_reg/CLK`` at 258 ps, on another of the five
nets. The scratch layout was not kept. The spare plan's farthest row point, 456.5 um
against the plan's bound of 200 um, is at the top of the 78 um gap between
``u_table_ram`` and ``u_cal_ram2`` by the north edge, 340 um above the
macros' south edges. The plan added ten clusters there (``c82`` to
``c91``), and its report puts their cells 472 to 562 um from that point:
each cell takes the nearest free site off the clock wiring, and the gap and
the row above the macros have none near it. The plan on the
earlier release 2.0 layout missed the same bound, at 438.5 um. Release 2.0 is therefore still not signed off: its
views, own checks, power figures and sign-off did not run. The next work is
a tree stage or ECO step that keeps a leaf buffer on the side of the macro
where its registers are, and free sites kept for a spare cluster in that
gap at placement.
