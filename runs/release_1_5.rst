Release 1.5 layout: the calibration write mended, and release 2.0's run stopped in global route
=============================================================================================

Release 1.5 is release 1.4's function with the calibration write answered at
the edge that writes the macro (Design review of fpr_engine, section Release
1.5). Every stage ran again from synthesis, since the RTL changed.

The fault and its test
----------------------

``fpr_correct`` acknowledged a calibration write through the read pipeline,
three ``core_clk`` cycles after the edge that wrote the macro, so a core
reset that the core entered in between ended a performed write with ERROR.
The reset_core run now sweeps a core reset across a calibration write
(``cal_write_core_reset``: 40 assertion times 5 ns apart, three banks, both
halves, a known word written before each step). Its random transfers cut by
a core reset also fail on a write answered ERROR and performed. On a copy of
the RTL before the mend, with that second check taken out so that the sweep
is reached, the run failed:

.. code-block:: text

   test reset_core: calibration write of 374dde3f to de6c answered 1, core_rst_n asserted 55.0 ns after its address phase, left 374dde3f (old 08b6a0c6)
   BENCH FAIL

With the mend (a write answered in the ``host_issued`` cycle, only reads in
the read pipeline) it passes:

.. code-block:: text

   reset_core: calibration writes swept by a core reset ended OKAY 28, ERROR 12
   BENCH PASS

The first sign-off run of the new layout failed ``gatesim`` on this test:
the sweep compared with the bench's mirror of words that the bench had never
written, which the gate-level runs start at random values, and the macro
model held other random values. The sweep now writes a known word before
each step, and the second run passed ``gatesim`` (24 of 24).

Stages of the layout without spares
-----------------------------------

``make gds views THREADS=8`` on the working build, with release 1.4's
scripts and settings, ran from 04:01 to 05:31 (UTC, on this machine). This
first layout's ECO and final report:

.. code-block:: text

   stage              slow setup  slow hold  fast hold   router
   clock tree           +0.297     +0.133     +0.052
   global route         +0.037     +0.041     +0.016
   detailed route       -0.255     -0.040     -0.025     0 violations
   eco: core_clk registers from 1.777 to 2.268 ns at the slow corner, with the 5% late derate
   eco: round 1, 0 macro pins and 1 nets over a limit, 0 endpoints under 0.055 ns of hold slack, 1 early branches given smaller buffers
   eco: done after 1 rounds, 0 pins, nets, hold or setup endpoints or early branches left
   final (func)         +0.418     +0.129     +0.015     0 violations
   final (shift)        +0.781     +0.129     +0.015

The tree needed no root move and no buffer at a register clock pin
(release 1.4's fourth layout: 2 roots moved, 596 buffers at clock pins).
The final report's fast hold of +0.015 ns is the input
``afe_in_data[21]`` to ``u_ingress.beat_data[21]_reg``: its budget is
timed against the mean arrival of ``core_clk``
(``at_mean_arrival``), whose reference register the constraints pick when
they are read. The flow's stages read them before the parasitics, the
final report and sign-off after them, so the ECO's hold judge timed the
port against another register and saw no endpoint under 0.055 ns. A session
on the ECO's database and extraction showed it:

.. code-block:: text

   constraints read as the stages do:  reference u_ingress.beat_band_reg/CLK         hold at beat_data[21]_reg/D +0.062 ns (fast)
   constraints read after the SPEF:    reference u_monitor.sequences[382]_reg/CLK   hold at beat_data[21]_reg/D +0.015 ns (fast)

The ECO stage now reads the parasitics before the constraints, as sign-off
does (``flow/scripts/eco.tcl``), and ran again from the same repaired
layout, followed by the final stage, the views, the spares and both
sign-off runs. The other stages still read the constraints first; changing
them would redo every stage:

.. code-block:: text

   eco: round 1, 0 macro pins and 1 nets over a limit, 17 endpoints under 0.055 ns of hold slack, 1 early branches given smaller buffers
   eco: round 2, 0 macro pins and 0 nets over a limit, 2 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: round 3, 0 macro pins and 0 nets over a limit, 1 endpoints under 0.055 ns of hold slack, 0 early branches given smaller buffers
   eco: done after 3 rounds, 1 pins, nets, hold or setup endpoints or early branches left
   final (func)         +0.406     +0.130     +0.019     0 violations

Rounds 1 and 2 repaired the 17 ``afe_in_data`` endpoints and two more, but
the third round's legalization and reroute left ``afe_in_data[45]`` to
``u_ingress.beat_data[45]_reg`` at +0.019 ns (it read over 0.06 ns in the
rounds before), and the settings' three rounds (``eco_rounds``) were spent.
The spares stage's check round reads its constraints before the parasitics
too, so it reads this layout's worst hold as +0.060 ns; with the order of
sign-off it would stop the build at its 0.055 ns target.

The first layout was signed off as well (``signoff run`` on both levels
ended in SIGNOFF PASS, with hold +0.016 ns at ``afe_in_data[21]``); its
figures were overwritten by the second layout's in ``runs/signoff.csv``,
``views/`` and the documents. Every figure below is the second layout's.

Sign-off
--------

``signoff run signoff/fpr_engine.toml -j 6 --record`` on the second layout
in ``build/fpr_engine``:

.. code-block:: text

   SIGNOFF PASS fpr_engine: 30 passed; not applicable: frozen, levels, faults, record
   setup_slack_func_slow_1p08V_125C_ns 0.406   setup_slack_shift_slow_1p08V_125C_ns 0.783
   hold_slack_ns 0.019 (func and shift, fast corner)
   clock_skew_ns 0.469   clock_slew_ps 133.9   ir drop/VDD 0.0325 %   drop/VSS 0.0328 %
   placed_cells 38401   synth_cells 29588   drc_violations 0

``make signoff-own`` passed all eight own checks: the five chains shifted
intact (1,430, 1,430, 1,430, 1,431 and 93 flops), the control outputs known
from the end of both resets, 0 of 837 link reset trials performing an access
that the host did not issue, a register skew of 0.469 ns and an insertion
delay of 2.158 ns at the slow corner, 97.3% of flops behind gates (5,655 of
5,814), the outline, nothing on TopMetal2, and power ratios of 12.47% (3.880
of 31.115 mW) and 27.28% (8.489 of 31.115 mW).

Spares
------

``make spares-gds spares-views spares-tables THREADS=8`` added 2,178 spare
cells in 99 clusters (the plan's farthest row point 179.6 um from a spare of
its kind, at (1158.5, 308.1)) and routed their 594 tie nets:

.. code-block:: text

   PASS hold: 0 endpoints under 0.055 ns, worst 0.060 ns
   PASS setup: 0 endpoints under 0 ns, worst 0.402 ns
   PASS skew core_clk slow: 0.512 ns over 5721 registers, limit 0.6
   PASS clock_pin_slew: 134.2 ps at kload_valid_reg/CLK, typical corner, limit 150 ps

``signoff run signoff/fpr_engine_spares.toml -j 5 --record`` ended in
SIGNOFF PASS with 31 checks passed: setup +0.402 ns (func) and +0.780 ns
(shift), hold +0.019 ns, skew 0.487 ns, clock pin slew 134.2 ps, 40,579
placed cells. ``make signoff-own BUILD_DIR=build/fpr_engine_spares
CHAINS=build/fpr_engine/reports/scan_chains.txt`` passed all eight own
checks on that layout (95.6% of flops behind gates, 5,655 of 5,913 with the
spare registers counted; power ratios 12.48% and 27.28%), ``make
check-spares`` found every kind of spare within 180.1 um of every row point
(flops, at (1173.1, 323.2)), against 200 um, and ``make check-spares-bad``
failed on the layout without cluster ``c33``, as it must (343.9 um for the
flops).

Release 2.0 on release 1.5's RTL
--------------------------------

Release 2.0 now takes two steps of its own. A floorplan step
(``flow/compact/reserve.tcl``) keeps the box (1114, 1120) to (1184, 1228) um
at the north end of the slot between ``u_table_ram`` and ``u_cal_ram2`` free
of cells with a hard blockage, which the spares stage takes away, so that
the spare plan finds free sites there. An ECO step
(``flow/compact/eco_slews.tcl``) mends register clock pins over 0.17 ns at
the slow corner, by moving a leaf buffer to its registers or buffering a pin
on a branch net. One scratch round of that step on the earlier release 2.0
base (4 leaves moved, 7 clock pins buffered) took the worst clock pin slew
at the typical corner from 262.9 to 107.0 ps, with a register skew of
0.512 ns at the slow corner before the hold rounds; that scratch layout was
not kept.

``make compact-views`` then ran at 7 threads beside release 1.5. Placement
kept the box empty (no cell inside it in ``4_place.odb``), and the tree met
its estimates (setup +0.038 ns, fast hold +0.061 ns). In global route the
repair found 212 hold misses down to -0.549 ns at ``buf_wr_data[2]_reg``,
whose clock crosses band buffer ``u_band_ram0`` on the global route's
parasitics, and inserted 236 hold buffers around the ingress channel. The
incremental global route after that legalization
(``global_route -end_incremental``) then ran for an hour without ending,
where release 2.0's earlier run finished the whole stage in 3 minutes. The
run was stopped. A copy of the stage started from the same tree database
reached the same point, where a stack sample showed FastRoute's maze routing
of the dirty nets, and stopped there after 1 hour 44 minutes with
GRT-0232, routing congestion too high. Release 2.0 is therefore not signed off on this RTL.

Two further scratch copies of the global route stage, on the same tree
database with tree cells moved first, did not remove the misses. With the 41
leaf buffers that lay more than 100 um from their registers moved to the
registers' mean location, the repair still started at -0.508 ns
(``buf_wr_data[23]_reg/SCD``). With the root buffers of three clock gates
also moved beside their gates (that of ``u_ingress.u_track_gate`` lay 170 um
away), it started at -0.520 ns. On the global route's parasitics of the
second copy, the capture clock of ``buf_wr_data[23]_reg`` reads 1.735 ns at
the fast corner, against 1.114 ns at its launching register
``u_monitor.sequences[456]_reg``:

.. code-block:: text

   u_ingress.u_track_gate.u_cell/GCLK          0.809
   clkbuf_0_u_ingress.track_clk/X              0.879   8 loads, 0.348 pF
   clkbuf_3_0_0_u_ingress.track_clk/X          1.363   0.485 ns after its driver
   clkbuf_4_1__f_u_ingress.track_clk/X         1.535   5 loads, 0.260 pF
   buf_wr_data[23]_reg/CLK                     1.735   slew 0.380 ns

The global router disabled the non-default rule of five clock nets there to
reduce congestion. The scratch copies were not kept. The next work is the
tree of ``u_ingress.track_clk`` around the band buffers in release 2.0's
narrower ingress channel, before global route.
