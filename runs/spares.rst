Release 1.2: spare cells in the release 1.1 layout
==================================================

Release 1.2 puts 100 clusters of spare cells into the final layout of release
1.1 with every release 1.1 cell where it is. The stages are the scripts in
``flow/spares``, run by ``make spares-route``, ``spares-check``,
``spares-gds``, ``spares-views`` and ``spares-tables``, and the sign-off is
``signoff/fpr_engine_spares.toml``. The figures below come from the build of
commit 92d7227 in the working build folder, whose spares stages ran on the
release 1.1 layout (its DEF checksum equal to the release run's). The
clean-checkout run of the same commit (Whole sign-off runs, section Release
1.2 from a clean checkout) gave the same release 1.2 DEF to the byte.

The base
--------

``flow/spares/check_base.sh`` holds the start of the stage to the release run
of release 1.1: the checksums of its DEF and synthesized netlist in
``eco/release_1_1.sha256``, and its cell area and slacks in
``runs/signoff.csv``. The flow's own report reads the fast-corner hold 1.8 ps
under sign-off's figure on this layout, so the slacks are compared within
2 ps.

.. code-block:: text

   PASS base 6_final.def equals release 1.1's
   PASS base 1_synth.v equals release 1.1's
   PASS base cell_area_um2 741055, release run 741055
   PASS base setup_slack_ns 0.476, release run 0.476113
   PASS base hold_slack_ns 0.059, release run 0.06077

``make check-spares-base-bad`` runs the check on the same DEF with one cell
moved by 10 nm, and it fails as it must.

The plan
--------

The grid of 15 by 9 points (142.0 by 147.8 um) and the three channel lines
gave 99 clusters. The first plan judged coverage by the clusters' target
points alone, and found every row point within 147.1 um of a target. The
cells themselves tell another story: in the dense logic at the south-west
(about 86% of the sites taken near the grid point at 80.9, 232.5 um) the
largest cells found free windows only up to 121 um from their target, and
the register of that cluster ended 210.2 um from the west edge of the core.
The plan now measures coverage on the placed cells, kind by kind, and adds a
cluster where a kind is still beyond the bound less 5 um. One cluster was
added at that edge, and the farthest row point from a spare of its kind is
now 194.3 um (a register, at 419.3, 277.8 um).

The first layout
----------------

The stage placed the 2,200 cells, tied their 600 nets and routed without a
router violation, but one release 1.1 net broke the antenna rule:

.. code-block:: text

   Net: _17483_
     Pin:   _42027_/A (sg13g2_and3_1)
       Cumulative area ratio:  284.94
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs from ``drive13992`` in the lower calibration channel round the
west side of the middle calibration macro, on a Metal2 run of about 250 um
just inside the macro's halo. Cluster ``c044`` sat at the row ends under that
run, and the router moved the net onto a long Metal3 segment. The rounds of
``repair_antennas -jumper_only`` after detailed routing inserted nothing.
A scratch session that destroyed the net's wiring and routed it again, with
jumpers asked for at global route, ended in ``DRT-0206`` (connectivity
error). A diode would join a release 1.1 net and break ``[frozen]``
netlist.

Keeping the spares off every long Metal2 run was tried on the plan alone.
With runs of 20, 60 and 150 um blocked, 197,229, 139,672 and 135,040 sites
were lost and a kind was left 536, 420 and 380 um from a point in the centre,
where the lane broadcasts run on Metal2. The plan instead keeps the spares
off the wiring of the nets in ``flow/spares/keep_off.txt``, which holds
``_17483_`` alone.

The second layout
-----------------

With the net kept off, the router finished with no violation and no antenna
violation in its first round, and the check round on the extracted
parasitics passed:

.. code-block:: text

   spares: 2200 cells and 600 tie nets added, 600 nets routed
   PASS slew_capacitance: 0 macro pins and 0 nets over a limit
   PASS hold: 0 endpoints under 0.055 ns, worst 0.062 ns
   PASS setup: 0 endpoints under 0 ns, worst 0.474 ns
   PASS skew core_clk slow: 0.552 ns over 5719 registers, limit 0.6
   PASS clock_pin_slew: 140.8 ps at u_ahb_port.u_ready_sync.stage1_reg/CLK, typical corner, limit 150 ps

The check round's skew is the spread of every register's latest arrival with
the flow's settings. The same script read 0.555 ns on the release 1.1
layout.

``signoff run signoff/fpr_engine_spares.toml`` passed every check but
``record``, which had no release 1.2 rows before a run with ``--record``,
and all seven own checks and the coverage check passed. The coverage check
fails on the DEF without cluster ``c034`` at the east end of the lower
channel, with every kind 333 to 354 um from the channel's east end.

Nets rerouted
-------------

Sign-off counts 1,132 rerouted nets. A comparison of the two DEFs finds the
600 new tie nets and 534 release 1.1 nets whose wiring changed, 94 of them
clock nets. The router moves neighbours of the new pins and wires, clock
trunks included, whatever the placement keeps clear under the clock wiring.
The tree's figures moved by 3 ps or less, and the clock pin slew by 0.2 ps.

Release 1.1 against release 1.2
-------------------------------

=================================  ==============  ==============
Figure                             Release 1.1     Release 1.2
=================================  ==============  ==============
Setup slack (ns)                   +0.476          +0.474
Hold slack (ns)                    +0.061          +0.061
Register skew, slow (ns)           0.528           0.526
Insertion delay, slow (ns)         2.211           2.210
Clock pin slew, typical (ps)       140.6           140.8
Power, full load (mW)              30.85           30.87
Power, idle (mW)                   3.72            3.72
Power, partial load (mW)           8.29            8.29
Cells placed                       39,412          41,612
Cell area (um2)                    741,055         768,997
Utilization                        61.9%           62.9%
Nets rerouted                      n/a             1,132
=================================  ==============  ==============

Slacks, skew, clock pin slew and nets rerouted are sign-off's, insertion
delay that of ``make check-clock-tree``, and the powers those of ``make
check-power`` on each layout's own netlist and the bench's own runs. The
idle ratio is 12.06% and the partial-load ratio 26.87%.

Not checked
-----------

The spare cells are not simulated in a changed netlist, and no metal-only
change was made with them. The candidate clock table was generated, and its
figures were not checked against a fix. The first layout's failure shows
that the keep-off list can grow: another start layout could push another
long net into an antenna violation, which this stage then reports and does
not mend.

Sign-off's mutants check passed in every configuration, and its notes name
surviving mutants that no test has been written for. On release 1.0's RTL,
mutant 104 (``rx_phase == MONITOR`` held at 1 in the hop controller's state
logic) survives. On release 1.1's RTL, which release 1.2 keeps, mutant 104
and mutant 18 (``u_hop.best_set`` left without reset) survive. They were in
the earlier whole runs too, and the bench of neither release has a run that
kills them. Both releases' benches stay as released here, so these stay open
for a later change to the bench.

Three pieces repeat code that stays as it was. ``flow/spares/check_base.sh``
is a copy of release 1.1's ``flow/eco/check_base.sh`` with the release, the
checksum file and the record's configuration changed, because release 1.1's
scripts stay unchanged. ``scripts/check_spares.py`` reads cell widths from
the LEF as ``flow/spares/plan.py`` does, so that the check does not rest on
the plan's code. ``flow/spares/tables.tcl`` has its own small ``driver_of``,
as the release scripts do.
