Whole sign-off runs
===================

``make signoff`` ends in ``signoff run signoff/fpr_engine.toml`` in full and
``make signoff-own``. Each whole run that decided a change, and the run of
release 1.0, has a section below.

Run on the third routed layout
------------------------------

The first whole run read the layout of the third routed run of
``route_extracted`` (the netlist before commit aa3ff5c). It passed timing,
DRC, LVS, gate simulation, equivalence with the synthesized netlist,
mutants, IR drop and power, and failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  crossings    1 crossings with no [[crossing]] entry: h_up_reg (hclk) to u_link_reset.stage1_reg (core_clk)
   FAIL  electrical   slew: 12 pins over; u_cal_ram0.u_macro/A_DIN[9] 0.8224 ns (at most 0.5952)
   FAIL  rtl          70 of 5862 registers' next states differ from the RTL: c_rdata[0], kernel_loaded, active_set ...
                      12 registers of the final netlist have no partner: u_hop.req_phase[0] ...

The unread input and the new crossing got their entries with reasons. The RTL
comparison failed because synthesis had recoded the hop controller's state
machine and merged the two halves of the calibration write word, so no
register of the final netlist matched those of the RTL. Synthesis now keeps
state encodings (``-nofsm``), and the RTL registers the write word once. The
electrical misses were those that the fourth routed run repaired.

The project's own checks on the same layout found scan chain 2 held in
reset while zeros shifted through the link-up register, which drove the
core side of the link in test mode. The test-mode reset of each
synchronizer now comes from its port (commit aa3ff5c). The shift constraints
then needed a bound on both resets through that bypass (commit aae3afc).

Run on the layout of commit aae3afc
-----------------------------------

Every check that finished passed apart from electrical, with two pins over
their limits:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_band_ram0.u_macro/A_CLK 0.8135 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pix_band[1]_reg/Q 351.4 fF (at most 300)

The repair stage after routing skips clock nets, and it did not find
instance names with escaped bus brackets. A scripted ECO stage on the
repaired layout (``flow/scripts/eco.tcl``) now buffers each remaining miss
beside its macro pin or driver, reroutes the nine touched nets and refills.
The band buffer's clock buffer makes that macro's clock later, so slow-corner
hold fell from +0.209 to +0.041 ns. DRC was stopped in this run, to be run on
the new GDS.

The own checks passed apart from the idle power ratio, 16.32% against 15%
(5.356 of 32.826 mW). The clock tree above the gates takes 84% of the idle
power.

Run on the layout with the ECO
------------------------------

28 checks passed, DRC (main and extra rules, 1,560 s) and LVS among them,
and electrical failed on one pin, moved by the ECO's own rerouting:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_band_ram0.u_macro/A_DOUT[24] 64.26 fF (at most 64)
   figures: setup_slack_ns=0.187 hold_slack_ns=0.04101 synth_cells=29417 cell_area_um2=7.4489e+05
   SIGNOFF FAIL fpr_engine (not signed off): 28 passed; failed: electrical

The ECO runs one round on the extraction from before it, so a wire that it
moves is not checked again; a second round is the fix. The miss stands in
``signoff/pending``. The buffer on u_band_ram0's clock pin also made that
pin the latest sink at the slow corner (2.218 ns against 2.036 ns for the
latest register), so that macro is no longer clocked early. Timing and
hold still pass in every mode and corner, but the intended offset is lost
for that macro.

The own checks on this layout:

.. code-block:: text

   PASS skew core_clk slow: 0.465 ns over 5708 registers ... limit 0.6
   INFO spread core_clk slow, with 6 macro clock pins: 0.871 ns
   PASS clock_gating: 97.4% of flip-flops behind a clock gate (5645 of 5798), limit 90%
   FAIL power_idle: 16.31% of full load (5.356 of 32.831 mW), limit 15%
   PASS power_partial: 30.39% of full load (9.977 of 32.831 mW), limit 35%

This run wrote ``runs/signoff.csv`` (``--record``).

End to end from a clean checkout of commit 58b5971
--------------------------------------------------

The first ``make signoff THREADS=8`` from a clean checkout ran every stage
from synthesis to the views, the signoff command in full and the own checks
in 5,444 s. It built the trimmed clock tree of ``clock_tree_power`` and the
ECO in rounds. 25 checks passed and four failed:

.. code-block:: text

   FAIL  routing      5 of 10 items passed, 461 s
           fail rules/Min_Area/Metal2: 8759 in build/signoff/fpr_engine/routing/violations.txt
   FAIL  drc          3 of 8 items passed, 1429 s
           fail rule/M2.d: 30939 of 'Min. Metal2 area (µm²) = 0.144'
           fail rule/M3.d: 2631 of 'Min. Metal3 area (µm²) = 0.144'
           fail rule/M4.d: 610 of 'Min. Metal4 area (µm²) = 0.144'
   FAIL  electrical   19 of 20 items passed, 65 s
           fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row fpr_engine:electrical:capacitance/*/slow_1p08V_125C: remove the row
   FAIL  record       16 of 19 items passed, 0 s
           fail setup_slack_ns: 0.43997, recorded as 0.187 (within 0.2)
   figures: setup_slack_ns=0.43997 hold_slack_ns=0.055805 power_mw=13.536 cell_area_um2=7.4011e+05

The ECO had extracted the layout in its own session between rounds and
written the database afterwards, and ``extract_parasitics`` drops the
router's patches from the database that it reads, so every minimum-area
patch was lost. The router itself had ended with no marker. Each ECO round
now runs in a session of its own on the layout and the extraction before
it, with ``extract.tcl`` in a process of its own between rounds (commit
766fdd0). The capacitance miss of the run before is gone, so its pending
row was removed, and the record failed because the figures moved with the
new tree.

Every own check passed on this layout:

.. code-block:: text

   PASS skew core_clk slow: 0.571 ns over 5708 registers ... limit 0.6
   PASS skew_with_macros core_clk slow: 0.571 ns over 5708 registers and 6 macro pins counted 0.500 ns later ... limit 0.6
   PASS insertion_delay core_clk slow: 2.326 ns at afe_row_park_reg/CLK, limit 2.7
   PASS clock_gating: 97.4% of flip-flops behind a clock gate (5645 of 5798), limit 90%
   PASS power_idle: 11.16% of full load (3.418 of 30.641 mW), limit 15%
   PASS power_partial: 26.11% of full load (8.000 of 30.641 mW), limit 35%

The register skew grew from 0.477 ns at the clock tree stage to 0.571 ns
once routed and extracted, which leaves 29 ps to the limit.

End to end from a clean checkout of commit e8d0196
--------------------------------------------------

The second ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout, with the ECO rounds in sessions of their own, ran in 4,906 s and
passed in full. Its layout is the same, to the byte of the DEF, as a trial
of the new ECO stage on the repaired layout of the run before, whose
routing check passed alone.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 440 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  lvs          12 of 12 items passed, 580 s
   figures: setup_slack_ns=0.43997 hold_slack_ns=0.055805 power_mw=13.536 cell_area_um2=7.4011e+05 wire_length_um=2.3245e+06
   SIGNOFF PASS fpr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine/6_final.odb

The ECO took one round, two nets over their capacitance limit after the
repair stage, and the extraction after it found none. The own checks gave
the same figures as on the run of commit 58b5971, since only the ECO's
wiring patches differ. The closest margins are the register skew at the
slow corner (0.571 ns against 0.6 ns), the clock pin slew at typical
(139 ps against 150 ps, at ``u_ahb_port.u_ready_sync.stage1_reg``) and the
slew at ``u_cal_ram2`` ``A_DIN[40]`` (0.585 ns against 0.595 ns). This run
wrote ``runs/signoff.csv`` (``--record``), so its record check was not
compared.

Not run in any of these: density rules (not configured), and a transistor
level check inside the kit's SRAM macros, which sign-off treats as black boxes.

Release 1.0 from a clean checkout of commit 3258dde
---------------------------------------------------

Commit 3258dde holds the frozen outline in the flow settings, the trim
rule and the ECO steps of ``clock_tree_skew``, the views of each mode and
corner, and the committed LEF and Liberty views. From a clean checkout of
it, with an empty ``build/``, ``make signoff THREADS=8 SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record`` ran in 5,354 s, and ``signoff run
signoff/fpr_engine.toml --release -j 14`` followed on the same build.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 60 s
   PASS  clocks       16 of 16 items passed, 102 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: lock, frozen, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine/6_final.odb
   make signoff exit 0 after 5354 s

The release run on the same build passed with nothing open:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 626 s
   PASS  drc          3 of 3 items passed, 640 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpr_engine: 30 passed; not applicable: lock, frozen, levels, faults
   signoff release exit 0 after 652 s

The final DEF and the LEF and Liberty views of this run are the same, to
the byte, as those of the build from which the views were committed, so the
``rebuilt`` check compared identical files. The ``lock`` check was not
applicable in the clean checkout, and in the working checkout it passed,
with the limits file equal to the locked one.

================================  ===============  ===============
Figure                            Commit e8d0196   Commit 3258dde
================================  ===============  ===============
Setup slack (ns)                  0.440            0.432
Hold slack, fast (ns)             0.056            0.061
Register skew, slow (ns)          0.571            0.528
Insertion, core_clk slow (ns)     2.326            2.209
Clock pin slew, typical (ps)      139              136
Idle power ratio                  11.16%           12.02%
Partial-load power ratio          26.11%           26.83%
Placed cells                      39,363           39,291
Cell area (um2)                   740,110          739,339
================================  ===============  ===============

Not run: density rules (not configured), the kit's extra DRC rules, which
the release run leaves out at this size, and a transistor level check
inside the kit's SRAM macros, which sign-off treats as black boxes.


Release 1.1 from a clean checkout
---------------------------------

A clean checkout of commit 41e588e, with an empty ``build/``, ran ``make
signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``. While it built
release 1.0, the checkout was updated in place to commit fd668b8, which
changed only the ECO's scripts under ``flow/eco``, documents, and the input
lists of the ECO's stages in the Makefile, so the stages of release 1.0 ran
as committed in both. The ECO's stages started after the update and ran
the scripts of fd668b8. The run took 8,167 s (136 minutes, with other runs
of the ECO sharing the machine).

.. code-block:: text

   SIGNOFF PASS fpr_engine: 29 passed; not applicable: lock, frozen, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine/6_final.odb
   PASS base 6_final.def equals release 1.0's
   PASS base 1_synth.v equals release 1.0's
   PASS  frozen       6 of 6 items passed, 154 s
           note: placement: frozen.except allows 216 changes
           note: clock_tree: frozen.except allows 15 changes
   PASS  goals        7 of 7 items passed, 0 s
           note: cells_removed = 216, with no bound
           note: nets_rerouted = 1164, with no bound
   SIGNOFF PASS fpr_engine_holdoff: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_holdoff/6_final.odb

The release 1.0 layout of this run is the release run's to the byte, and
its ECO layout equals, to the byte, the one from which the ECO's ``[frozen]``
table and Liberty views were committed. Commit d07b417 later removed an
unused variable from ``flow/eco/patch.tcl``, and the ECO's stages rebuilt
from it gave the same DEF.

The release run of the ECO's configuration on the same build passed with
nothing open:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 139 s
   PASS  drc          3 of 3 items passed, 651 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpr_engine_holdoff: 31 passed; not applicable: lock, levels, faults

================================  ===============  ===============
Figure                            Release 1.0      Release 1.1
================================  ===============  ===============
Setup slack (ns)                  0.432            0.476
Hold slack, fast (ns)             0.061            0.061
Register skew, slow (ns)          0.528            0.528
Insertion, core_clk slow (ns)     2.209            2.211
Clock pin slew, typical (ps)      136              141
Idle power ratio                  12.02%           12.06%
Partial-load power ratio          26.83%           26.86%
Placed cells                      39,291           39,412
Cell area (um2)                   739,339          741,055
================================  ===============  ===============

Not run, as for release 1.0: density rules, the kit's extra DRC rules in the
release run, and a transistor level check inside the SRAM macros.

The ``lock`` check was not applicable in the clean checkout. In the working
checkout it passed for both configurations.

Release 1.2 from a clean checkout
---------------------------------

A clean checkout of commit 92d7227, with an empty ``build/``, ran ``make
signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` from one commit,
without any update during the run. It built release 1.0, the release 1.1
ECO and the release 1.2 spares in turn, and ran each configuration and its
own checks. This is also release 1.1's first whole record from a single
commit. The run took 11,332 s (189 minutes), with CI run once on another
clone on the same machine during its first half hour.

.. code-block:: text

   SIGNOFF PASS fpr_engine: 29 passed; not applicable: lock, frozen, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine/6_final.odb
   PASS base 6_final.def equals release 1.0's
   PASS base 1_synth.v equals release 1.0's
   SIGNOFF PASS fpr_engine_holdoff: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_holdoff/6_final.odb
   PASS base 6_final.def equals release 1.1's
   PASS base 1_synth.v equals release 1.1's
   PASS  frozen       8 of 8 items passed, 216 s
           note: netlist: frozen.except allows 2200 changes
           note: logic: frozen.except allows 100 changes
           note: clock_tree: frozen.except allows 200 changes
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 1132, with no bound
   SIGNOFF PASS fpr_engine_spares: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_spares/6_final.odb
   spare_coverage: every kind within 200 um of every row point
   check_spares failed the bad input, as it must
   check_base failed the bad input, as it must

Releases 1.0 and 1.1 were rebuilt to the byte: their DEFs and synthesized
netlists equal the committed checksums of their release runs. The release
1.2 layout equals, to the byte, the one from which ``views/spares`` was
committed. Later commits changed only documents, the specification among
them, whose coverage bound the plan reads; the bound did not change, and the
plan rebuilt from the last of them is the same file.

The release run of the spares configuration on the same build passed with
nothing open, in 758 s:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 176 s
   PASS  drc          3 of 3 items passed, 753 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpr_engine_spares: 31 passed; not applicable: lock, levels, faults

================================  ===============  ===============
Figure                            Release 1.1      Release 1.2
================================  ===============  ===============
Setup slack (ns)                  0.476            0.474
Hold slack, fast (ns)             0.061            0.061
Register skew, slow (ns)          0.528            0.526
Insertion, core_clk slow (ns)     2.211            2.210
Clock pin slew, typical (ps)      141              141
Idle power ratio                  12.06%           12.06%
Partial-load power ratio          26.86%           26.87%
Placed cells                      39,412           41,612
Cell area (um2)                   741,055          768,997
================================  ===============  ===============

Not run, as for release 1.0: density rules, the kit's extra DRC rules in the
release run, and a transistor level check inside the SRAM macros. The
``lock`` check was not applicable in the clean checkout. In the working
checkout it passed for all three configurations.

Release 1.3 from a clean checkout
---------------------------------

A clean checkout of commit 59ff22d, with an empty ``build/``, ran ``make
signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from one commit,
without any update during the run. It built release 1.0, the release 1.1
ECO, the release 1.2 spares and the release 1.3 metal-only change in turn,
and ran each configuration and its own checks. The run took 13,749 s
(229 minutes). A sign-off and a release run of release 1.3 on the working
build, and CI on another clone, ran on the same machine during its first 70
minutes.

.. code-block:: text

   SIGNOFF PASS fpr_engine: 29 passed; not applicable: lock, frozen, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine/6_final.odb
   PASS base 6_final.def equals release 1.0's
   PASS base 1_synth.v equals release 1.0's
   SIGNOFF PASS fpr_engine_holdoff: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_holdoff/6_final.odb
   PASS base 6_final.def equals release 1.1's
   PASS base 1_synth.v equals release 1.1's
   SIGNOFF PASS fpr_engine_spares: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_spares/6_final.odb
   spare_coverage: every kind within 200 um of every row point
   check_spares failed the bad input, as it must
   PASS base 6_final.def equals release 1.2's
   PASS base 6_final.v equals release 1.2's
   PASS  frozen       11 of 11 items passed, 128 s
           note: clock_tree: frozen.except allows 1 changes
   SIGNOFF PASS fpr_engine_park_clip: 30 passed; not applicable: lock, levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_park_clip/6_final.odb
   PASS gds_layers
   compare_gds failed the bad input, as it must
   check_base failed the bad input, as it must
   fanout failed the bad input, as it must

Releases 1.0, 1.1 and 1.2 were rebuilt to the byte: their DEFs and netlists
equal the committed checksums of their release runs. The release 1.3 DEF
and slow Liberty model equal, to the byte, those of the working build from
which ``views/park_clip`` was committed, and the binding converged in its
first round with the committed set-aside list. Later commits changed only
documents and run records, the specification among them, whose coverage
bound the release 1.2 plan reads; the bound did not change.

The release run of the release 1.3 configuration on the same build passed
with nothing open, in 713 s:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 175 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpr_engine_park_clip: 31 passed; not applicable: lock, levels, faults

The ``lock`` check was not applicable in the clean checkout. In the working
checkout it passed for all four configurations.

The coverage that the unused spares of release 1.3 still give was reported
as in the working build (driver 289.3 um and buffer 283.9 um beyond the
bound of 200 um, every other kind within it); it is not judged.

Releases 1.0 to 1.3 after the release 2.0 settings
--------------------------------------------------

Release 2.0 moved the grid's figures from ``pdn.tcl`` into the shared
settings with release 1.0's values, let a release read a settings file of
its own over them, and changed two shared stage scripts: the floorplan can
keep the pin order of an abstract, and the ECO stage has a late-branch step.
Releases 1.0 to 1.3 name neither in their settings.

A clean checkout of commit 33ac8d5, the first of these changes, with an
empty ``build/``, ran ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` in 14,298 s (238 minutes), beside the release 2.0
runs on the working build:

.. code-block:: text

   SIGNOFF PASS fpr_engine: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS base 6_final.def equals release 1.0's
   PASS base 1_synth.v equals release 1.0's
   SIGNOFF PASS fpr_engine_holdoff: 30 passed; not applicable: lock, levels, faults, record
   PASS base 6_final.def equals release 1.1's
   PASS base 1_synth.v equals release 1.1's
   SIGNOFF PASS fpr_engine_spares: 30 passed; not applicable: lock, levels, faults, record
   spare_coverage: every kind within 200 um of every row point
   PASS base 6_final.def equals release 1.2's
   PASS base 6_final.v equals release 1.2's
   SIGNOFF PASS fpr_engine_park_clip: 30 passed; not applicable: lock, levels, faults, record
   PASS gds_layers

Every own check passed on each of the four layouts, and every bad input
failed. The figures that ``--record`` wrote equal the committed ones in
``runs/signoff.csv``. The coverage of the unused release 1.3 spares was
reported as before (driver 289.3 um and buffer 283.9 um beyond the bound),
and is not judged.

The later commits changed ``floorplan.tcl`` and ``eco.tcl`` and the
specification, which the release 1.2 spare plan reads. In the same build,
the checkout was moved to commit e9d5af2 and ``make gds views eco-gds
eco-views spares-gds spares-views spares-tables park-clip-gds
park-clip-views THREADS=8`` ran in 648 s. Only the stages whose inputs had
changed ran again: release 1.0's floorplan, its ECO stage (two rounds, as
before) and the release 1.2 spare plan. Each gave the same output, so no
later stage ran, and the netlists, DEFs, GDS files, LEF and Liberty models
of all four releases (27 files) equal those of the build of 33ac8d5 byte
for byte. The same make at commit 0dbd299, after two more edits of the
specification's Release 2.0 section, ran only the spare plan again (20 s),
and the 27 files were again equal. At commit 5dd935b, which lets a release
lock the clock tree's cells in the repair after routing and the ECO, the
same make ran release 1.0's repair and ECO stages again (1,136 s, two ECO
rounds as before), and the 27 files were again equal, as they were at
commit 7605bfa after a last edit of the specification (only the spare plan
ran, 20 s). At commit d2e758f, which lets a release change the clock tree
alone in an ECO round and cap the early branches' target, the same make ran
release 1.0's ECO stage again (663 s in all, two rounds as before), and the
27 files were again equal. At commit f083f7b, whose repair after routing
and ECO find a macro's bus pin by its plain name, the same make ran release
1.0's repair and ECO stages again (1,216 s in all), and the 27 files were
again equal. At commit 01d14e5, whose ECO stage can also repair setup
(release 2.0 only) and whose specification gained two paragraphs, the same
make ran release 1.0's ECO stage and the release 1.2 spare plan again
(789 s), and the 27 files were again equal. The sign-off results
above therefore stand for these commits too; the signoff command itself
was not run again at them.
