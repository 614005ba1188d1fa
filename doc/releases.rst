Releases
========

Each release of fpr_engine is listed below with its build commit, its
change, its measured figures and the runs that made them, oldest first and
newest last. Run records are given by their path from this folder, while
the other paths and every command are those of the top of the checkout.
Releases 1.0 to 1.3 were built from release 1.0's RTL, with releases 1.1 to
1.3 as an ECO, spare cells and a metal-only change on its layout. Their
stages, patches and configurations stay in the tree and run at commit
fe1e94e, so the commands of their sections are those of that commit. From
release 1.4 on the RTL holds the whole function and each release is a
fresh run of the flow.

Release 1.0
-----------

Release 1.0 is commit 3258dde. From a clean checkout of it, with ``build/``
empty, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every stage
from synthesis to the GDS and the views in 5,354 s and gave SIGNOFF PASS
with every own check passed, and ``signoff run signoff/fpr_engine.toml
--release`` on the same build gave SIGNOFF PASS with nothing open
(``../runs/signoff_whole.rst``, figures in ``../runs/signoff.csv``). The
outline is frozen at the die of 2,150.88 by 1,353.24 um, ``signoff/pending``
is empty, and the LEF and both Liberty views in ``views/`` are those of this
layout. The integration notes and the power note give this run's figures.

Nothing is open. The closest margins are the register skew at the slow
corner (0.528 ns against 0.6 ns) and the clock pin slew at typical (136 ps
against 150 ps). The clock pin of ``u_band_ram0`` runs 0.31 ns ahead of the
mean register at the slow corner, short of the 0.5 ns planned, with its
paths met (``../runs/clock_tree_skew.rst``).

Release 1.1
-----------

Release 1.1 adds the hop hold-off: HOP_HOLDOFF at 0x060 sets a number of
frame boundaries (0 to 15) after a change of the active code set at which
the hop rule may not change it again, and FLAGS bit 7 (HOP_HELD) shows where
the hold kept a hop. With HOP_HOLDOFF at 0, its reset value, the engine
behaves as release 1.0. Release 1.1 is commit fd668b8, and every later
commit changes only documents, run records and an unused variable of the
ECO script.

It reaches the layout as an ECO on the final database of release 1.0, which
``make`` still builds unchanged: the RTL and bench changes are patches in
``eco/``, applied to copies under ``build/``, and ``flow/eco`` holds the
ECO's stages. The registers whose next state changed are found on the
elaborated RTL with z3, their cones are copied from the patched netlist into
the release 1.0 database with every reused net proved equal, and repair
rounds add buffers without moving or resizing a cell of release 1.0
(``../runs/eco_holdoff.rst``).

.. image:: images/layout_holdoff.png
   :width: 100%
   :alt: Release 1.1 layout, with the cells that the ECO added marked in
         yellow, near the register file and hop controller at the north

From a clean checkout with ``build/`` empty, ``make signoff THREADS=8
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` rebuilt release 1.0 byte for byte
(``make check-base``), gave SIGNOFF PASS for it with every own check passed,
then built the ECO and gave SIGNOFF PASS for
``signoff/fpr_engine_holdoff.toml``, ``frozen`` and the ECO's goals among
its checks, again with every own check passed on the ECO layout
(``../runs/signoff_whole.rst``, section Release 1.1 from a clean checkout,
which also says how that checkout was updated during the run).
``signoff run signoff/fpr_engine_holdoff.toml --release`` on the same build
gave SIGNOFF PASS with nothing open, in 657 s. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - ECO figure
     - Goal
     - Release 1.1
   * - Cells added
     - at most 400
     - 334 (285 copied, 11 registers, 2 clock gates, 36 buffers)
   * - Cells of release 1.0 moved
     - 0
     - 0
   * - Cells of release 1.0 removed
     - none set
     - 216, logic that drove nothing once its cones were replaced
   * - Nets rerouted
     - none set
     - 1,164
   * - LEF
     - equal to release 1.0's
     - equal

Release 1.2
-----------

Release 1.2 adds spare cells to the release 1.1 layout, so that a later
logic fix can be made in Metal1 to Metal5 and their vias alone. The
function, the pins, the abstract and every release 1.1 cell are unchanged.
Release 1.2 is commit 92d7227, and every later commit changes only documents
and run records.

100 clusters of 22 cells (a scan register, a clock gate, a ``buf_4`` and a
``buf_2``, a mux, an xor, an a21oi and an o21ai, an and, an or, two each of
nand, nor and inverter, and five ``tielo`` and one ``tiehi``) lie on a grid
of about 150 um over the standard-cell rows and along each of the three
channels, at free sites off the clock wiring (specification, section
Release 1.2: spare cells). Every point of the rows is within 200 um of a
spare of each kind (194.6 um at most, ``make check-spares``). Inputs are
tied, the clock pins low, outputs open, and every spare and tie is named
``spare_*``. ``views/spares`` lists the spares and, for each cluster, the
candidate clock nets with their arrivals, and the integration notes give
the rules of a metal-only change.

.. image:: images/layout_spares.png
   :width: 100%
   :alt: Release 1.2 layout, with the spare cells marked in yellow on the
         grid and along the channels

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Spares figure
     - Goal
     - Release 1.2
   * - Cells added
     - at most 2,200, the generated listing
     - 2,200 (100 clusters, 27,942 um2)
   * - Cells of release 1.1 moved, removed or resized
     - 0
     - 0
   * - Nets rerouted
     - none set
     - 1,132: the 600 tie nets and 534 release 1.1 nets that the router
       moved, 94 of them clock nets
   * - LEF
     - equal to release 1.0's
     - equal

The first layout broke the antenna rule on one release 1.1 net that the
router moved off a spare cluster, and jumpers did not mend it. The plan now
keeps the spares off that net's wiring (``../runs/spares.rst``).

From a clean checkout of commit 92d7227 with ``build/`` empty, ``make
signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` rebuilt releases
1.0 and 1.1 byte for byte (their DEF and netlist checksums), and gave
SIGNOFF PASS for ``signoff/fpr_engine.toml``,
``signoff/fpr_engine_holdoff.toml`` and ``signoff/fpr_engine_spares.toml``,
with every own check passed on each layout and the coverage check passed,
in 11,332 s. This is also release 1.1's first record from a single commit.
``signoff run signoff/fpr_engine_spares.toml --release`` on the same build
gave SIGNOFF PASS with nothing open (``../runs/signoff_whole.rst``, section
Release 1.2 from a clean checkout). ``signoff/pending`` is empty.

Release 1.3
-----------

Release 1.3 parks the rows whenever no band chip is driven
(``afe_row_park`` is now high in the frame gap, at a frame boundary and
while stopped, as well as in the listen slot) and adds FLAGS bit 8, CLIPPED,
set when correction saturates a pixel (specification, section Release 1.3:
parked rows and clipped pixels). Release 1.3 is commit 59ff22d, and every
later commit changes only documents and run records.

It is a metal-only change of the release 1.2 layout, which ``make`` still
builds unchanged: only Metal1 to Metal5 and Via1 to Via4 differ (``make
check-park-clip-gds``), so the base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 masks of release 1.2 stay in use. The RTL and bench changes are
patches in ``eco/`` on release 1.1's patched copies. The changed registers'
logic is taken from the release 1.2 netlist where z3 proves a net equal,
mapped onto the spare kinds alone, and bound to 40 free spares, with
repeaters on every connection over 170 um. The changed nets are routed with
every other net's wiring held, and the spare register joins an ungated leaf
of the tree from the candidate table (``../runs/park_clip.rst``).

.. image:: images/layout_park_clip.png
   :width: 100%
   :alt: Release 1.3 layout, with the spares put into use marked in yellow
         and the new wiring in red, between the row sequencer in the west,
         the register file at the north centre and correction in the east

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Metal-only figure
     - Goal
     - Release 1.3
   * - Cells added, removed, moved or resized
     - 0
     - 0
   * - Spares put into use
     - from the release 1.2 listing
     - 40: 11 gates of the logic, the register, 25 repeater cells on long
       connections, and 3 buffers on reused nets, one of them for a net
       with 8 loads
   * - Nets rerouted
     - at most the 91 changed nets of the binding
     - 91: 40 new nets and 51 that gain or lose a pin, 2 of them left with
       one pin
   * - Masks changed
     - Metal1 to Metal5 and Via1 to Via4 only
     - 9: Metal1 to Metal5 and Via1 to Via4; the base layers, TopVia1,
       TopMetal1, TopVia2 and TopMetal2 equal release 1.2's
   * - LEF
     - equal to release 1.0's
     - equal

On the working build, whose releases 1.0 to 1.2 are those of their release
runs (the start's DEF and netlist checksums, ``make
check-park-clip-base``), ``make park-clip-signoff THREADS=8
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``signoff/fpr_engine_park_clip.toml`` (31 passed, ``frozen`` and the goals
among them) with every own check passed, the GDS comparison passed, and the
base, GDS and fanout checks failing their bad inputs. ``signoff run
signoff/fpr_engine_park_clip.toml --release`` on the same build gave SIGNOFF
PASS with nothing open (32 passed, 910 s).

From a clean checkout of commit 59ff22d with ``build/`` empty, ``make
signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` rebuilt releases
1.0, 1.1 and 1.2 byte for byte (their DEF and netlist checksums) and gave
SIGNOFF PASS for all four configurations, with every own check passed on
each layout and every bad input failing, in 13,749 s. Its release 1.3
layout equals the working build's to the byte
(``../runs/signoff_whole.rst``, section Release 1.3 from a clean checkout).
``signoff run signoff/fpr_engine_park_clip.toml --release`` on that build
gave SIGNOFF PASS with nothing open, in 713 s. ``signoff/pending`` is empty.

The first layout that reached sign-off failed ``routing`` and ``lvs`` on a
short against a neighbour's minimum-area patch, which the held route had
not seen, and the route now holds the patches too
(``../runs/park_clip.rst``). The mutants check names two survivors of
release 1.1's hop controller that no test at the ports can kill, and the
record says why.

Release 1.4
-----------

Release 1.4 lays out release 1.3's function with four faults mended, in a
fresh run of the flow at release 1.0's outline (die 2,150.88 by 1,353.24
um), with release 1.2's spare cells added to its final layout. The RTL and
bench now hold releases 1.1 and 1.3 directly, so the patches in ``eco/`` are
no longer applied. The mends (Design review of fpr_engine, section Release
1.4):

* A host write into the active set that meets a load burst with nothing to
  load clears both loaded flags, so the set is reloaded at the next
  boundary.
* A core reset clears the kernel's shadow and rotating register.
* A transfer that waits for link ready after ``hresetn`` ends with ERROR
  when the core is reset during the wait.
* ``hresetn`` leaves the held request alone, so the core never performs an
  access that the host did not issue, and a code table write is
  acknowledged at the edge that writes the memory.

The ports, registers, pin edges and order, SDC, clocks and grid are release
1.3's. ``make gds views`` builds the layout without spares in
``build/fpr_engine`` and ``make spares-gds spares-views spares-tables`` the
release in ``build/fpr_engine_spares``. The ECO stage moves the root buffer
of a subtree beside a clock gate placed far from it and buffers the clock
pins of registers left early, both found on this layout
(``../runs/release_1_4.rst``).

On the working build, ``make gds views THREADS=8`` and ``make
signoff-own`` gave every own check passed (scan shift through all five
chains, the four-state reset check, the link reset simulation, the clock
tree with a register skew of 0.513 ns and an insertion delay of 2.480 ns at
the slow corner, 97.3% of flops behind gates, outline, TopMetal2, and power
ratios of 12.2% and 26.9%), and ``signoff run signoff/fpr_engine.toml
--record``, which wrote this layout's figures to ``../runs/signoff.csv``,
ended in SIGNOFF PASS with 30 checks passed: setup +0.338 ns (shift) and
+0.602 ns (func) at the slow corner, hold +0.062 ns at the fast corner, a
clock pin slew of 119.3 ps at typical, DRC and LVS clean, and an IR drop of
0.044%. The run that made these figures, and the two faults of the ECO's
incremental route that an earlier layout of this release had, are in
``../runs/release_1_4.rst``.

``make spares-gds spares-views spares-tables`` then added 2,178 spare
cells in 99 clusters, at free sites of the signed-off layout off its clock
wiring, and routed their 594 tie nets with every other cell locked. On that
layout ``signoff run signoff/fpr_engine_spares.toml --record`` ended in
SIGNOFF PASS with 31 checks passed (setup +0.320 ns in shift and +0.372
ns in func at the slow corner, hold +0.061 ns, skew 0.515 ns, a clock pin
slew of 119.2 ps, ``frozen`` with no cell of the layout moved), ``make
signoff-own`` passed all eight own checks on it (power ratios 12.2% and
26.9%, 95.6% of flops behind gates with the spare registers counted), and
``make check-spares`` found every kind of spare within 166.4 um of every
row point, against 200 um. The first spares layout of this release failed
``antenna`` on one net that the detailed router had rerouted beside the
spares, without its jumper; the spares stage now routes such a net again
from the global route (``../runs/release_1_4.rst``).

Release 1.5
-----------

Release 1.5 lays out release 1.4's function with one fault mended, in a
fresh run of the flow at release 1.0's outline, with release 1.2's spare
cells added to its final layout. A calibration write was answered three
``core_clk`` cycles after the edge that wrote the macro, so a core reset in
between ended a performed write with ERROR. It is now answered at that edge,
like a code table write (Design review of fpr_engine, section Release 1.5).
The ports, registers, pin edges and order, SDC, clocks and grid are release
1.4's, and the LEF is unchanged. ``make gds views`` builds the layout without
spares in ``build/fpr_engine`` and ``make spares-gds spares-views
spares-tables`` the release in ``build/fpr_engine_spares``, with release
1.4's settings and stage scripts; the steps that those scripts gained for
release 2.0 do nothing without its settings.

On the working build, ``make gds views THREADS=8`` ran every stage from
synthesis in about 90 minutes. Its ECO left the tree as it was built: no
root buffer moved, and no register clock pin got a buffer (release 1.4:
596). The ECO stage now reads the parasitics before the constraints, as
sign-off does, so that it times the port budgets against the same reference
register; run again so, its three rounds repaired hold at 19 endpoints, 17
of them ``afe_in_data`` inputs, and left one. ``make signoff-own`` passed every own check (scan shift
through all five chains, the four-state reset check, the link reset
simulation, the clock tree with a register skew of 0.469 ns and an insertion
delay of 2.158 ns at the slow corner, 97.3% of flops behind gates, outline,
TopMetal2, and power ratios of 12.5% and 27.3%), and ``signoff run
signoff/fpr_engine.toml --record``, which wrote this layout's figures to
``../runs/signoff.csv``, ended in SIGNOFF PASS with 30 checks passed: setup
+0.406 ns (func) and +0.783 ns (shift) at the slow corner, hold +0.019 ns at
the fast corner, a clock pin slew of 133.9 ps at typical, DRC and LVS clean,
and an IR drop of 0.033%. The hold figure is the input ``afe_in_data[45]``
to its ingress register against the port budget's minimum of 0 ns, which the
ECO's third round left there and had no round left to repair; the first ECO
run, which read the constraints before the parasitics, had timed the port
budgets against another reference register and left +0.016 ns
(``../runs/release_1_5.rst``).

``make spares-gds spares-views spares-tables`` then added 2,178 spare cells
in 99 clusters and routed their 594 tie nets with every other cell locked.
On that layout ``signoff run signoff/fpr_engine_spares.toml --record`` ended
in SIGNOFF PASS with 31 checks passed (setup +0.402 ns in func and +0.780 ns
in shift at the slow corner, hold +0.019 ns, skew 0.487 ns, a clock pin slew
of 134.2 ps), ``make signoff-own`` passed all eight own checks on it, and
``make check-spares`` found every kind of spare within 180.1 um of every row
point, against 200 um (``../runs/release_1_5.rst``). ``views/spares``
holds this layout's Liberty views, spare listing and candidate clock table.

Release 2.0
-----------

Release 2.0 lays out release 1.3's function afresh in a die of 2,473,444
um2, 85% of the earlier releases' 2,910,657 um2, with every other target
unchanged (Specification of fpr_engine, section Release 2.0: smaller
outline). It keeps release 1.0's arrangement of the macros, the channel
widths that the new height leaves (136.04 and 75.56 um), release 1.0's pin
order along every edge and the grid's figures. The starting utilization is
63.9%, and the placer runs at its minimum feasible density of 0.68. Its
settings are ``flow/compact/settings.tcl``, its make targets ``compact-*``
and its configuration ``signoff/fpr_engine_compact.toml``, which includes
the locked ``signoff/fpr_engine_compact.limits.toml``.

Release 2.0 is not signed off. Its tree is now built, trimmed and judged
on a clock wire estimate calibrated on a routed release 2.0 layout (1.0 ohm
and 0.17 fF per um), and the ECO stage changes the tree alone in its first
rounds, then repairs setup and hold. On the final layout of its base (the
layout before the spares) the tree reads a skew of 0.464 ns and an
insertion delay of 2.175 ns at the slow corner, against 0.6 and 2.7 ns
(1.158 and 2.804 ns in the best earlier layout), and hold is met (+0.059 ns
at the fast corner), but setup misses by 0.030 ns on two endpoints in func
and 0.038 ns on one in shift at the slow corner, behind a long net that
setup repair cannot buffer. The spare plan on that layout leaves a row
point 438.5 um from a spare of its kind, against the bound of 200 um, and
the spares layout's check round read setup -0.080 ns on five endpoints and
a clock pin slew of 233.8 ps at the typical corner, against 150 ps. The
spares, views, own checks, power figures and sign-off of release 2.0 have
not run to the end. The runs are recorded in
``../runs/compact_placement.rst``, ``../runs/compact_global_route.rst``,
``../runs/compact_route.rst`` and ``../runs/compact_clock.rst``, and the
misses stand in ``signoff/pending``.

The figures above are those of release 1.3's function. On release 1.4's
RTL, with the mended incremental routes and a shift round after the ECO
(``flow/scripts/eco_shift.tcl``), the final layout of release 2.0's base
meets setup (+0.184 ns in func, +0.625 ns in shift at the slow corner) and
hold (+0.063 ns at the fast corner) in the flow's final report, with a
register spread of 0.498 ns at the slow corner with the derate. Its spares
stage stops at the check round on a clock pin slew of 262.1 ps at the
typical corner, against 150 ps, which the base already has, and the spare
plan leaves a row point 456.5 um from a spare of its kind
(``../runs/release_1_4.rst``).

For both, release 2.0 now keeps a box of sites at the north end of the slot
between ``u_table_ram`` and ``u_cal_ram2`` free for a spare cluster
(``flow/compact/reserve.tcl``), and its ECO mends register clock pins over
0.17 ns at the slow corner (``flow/compact/eco_slews.tcl``), which one
scratch round on the earlier base took from 262.9 to 107.0 ps at typical.
Its run on release 1.5's RTL stopped in global route: the stage's hold
repair put 236 buffers around the ingress channel, for misses down to
-0.549 ns at the band buffers' write registers, and the incremental global
route after them ran for an hour without ending (a copy of the stage stopped
after 1 hour 44 minutes on routing congestion, GRT-0232)
(``../runs/release_1_5.rst``). Release 2.0 has not been laid out on release
1.5's RTL.

CI runs release 2.0's lock and design checks, its flow through placement,
``make compact-check-floorplan`` and ``signoff run --early`` on its placed
database.

Targets and results
-------------------

Release 1.0 figures are from the release run above, release 1.1 and 1.2
figures from their runs, and release 1.3 figures from the working build's
sign-off of release 1.3 (``../runs/park_clip.rst``). The SRAM figures rest
on the kit's Liberty views at each corner.

.. list-table::
   :header-rows: 1
   :widths: 15 15 16 13 14 14 13

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1 (ECO)
     - Release 1.2 (spares)
     - Release 1.3 (metal only)
     - Run
   * - ``core_clk`` setup, slow corner, func
     - 10 ns with 0.3 ns uncertainty, 5% derate
     - +0.432 ns worst setup slack over both modes and corners
     - +0.476 ns
     - +0.474 ns
     - +0.468 ns
     - sign-off ``slack``
   * - Hold, slow, typical and fast, both modes
     - slack at least 0
     - +0.061 ns worst hold slack (fast corner)
     - +0.061 ns (fast corner)
     - +0.061 ns (fast corner)
     - +0.058 ns (fast corner)
     - sign-off ``slack``
   * - ``hclk`` and shift mode (25 MHz)
     - 20 ns and 40 ns
     - met
     - met
     - met
     - met
     - sign-off ``slack``
   * - Port budgets
     - ``afe_`` 4.5 ns, ``pix_`` 4.0 ns, ``ahb_`` 10 ns outside
     - met
     - met
     - met
     - met
     - sign-off ``slack``, ``sdc``
   * - Latency, last beat to first pixel
     - at most 80 cycles
     - 76 cycles
     - 76 cycles
     - 76 cycles
     - 76 cycles
     - bench ``workload``
   * - Band cycles at full load
     - at most 4,032
     - 4,032
     - 4,032
     - 4,032
     - 4,032
     - bench ``workload``
   * - Clock insertion delay, slow
     - at most 2.7 ns
     - 2.21 ns (``core_clk``), 1.03 ns (``hclk``)
     - 2.21 ns (``core_clk``), 1.03 ns (``hclk``)
     - 2.21 ns (``core_clk``), 1.03 ns (``hclk``)
     - 2.23 ns (``core_clk``), 1.03 ns (``hclk``)
     - ``make check-clock-tree``
   * - Clock skew, slow
     - within 0.6 ns
     - 0.528 ns over the registers, and the same with the six macro clock
       pins counted 0.5 ns later, their planned lead
     - 0.528 ns, the same with the macro pins
     - 0.526 ns, the same with the macro pins
     - 0.535 ns, the same with the macro pins
     - ``make check-clock-tree``
   * - Clock pin slew, typical
     - at most 150 ps
     - 136 ps
     - 141 ps
     - 141 ps
     - 141 ps
     - sign-off ``clocks``
   * - Flops behind clock gates
     - at least 90%
     - 97.4%
     - 97.3%
     - 95.7%, with the 100 spare registers counted as ungated
     - 95.7%, the spare register in use counted as ungated
     - ``make check-clock-gating``
   * - Idle power against full load
     - at most 15%
     - 12.0% (3.71 of 30.84 mW)
     - 12.1% (3.72 of 30.85 mW)
     - 12.1% (3.72 of 30.87 mW)
     - 12.1% (3.73 of 30.88 mW)
     - ``make check-power``
   * - Partial-load power against full load
     - at most 35%
     - 26.8% (8.27 of 30.84 mW)
     - 26.9% (8.29 of 30.85 mW)
     - 26.9% (8.29 of 30.87 mW)
     - 26.9% (8.30 of 30.88 mW)
     - ``make check-power``
   * - Static IR drop per rail
     - within 2%
     - 0.04% on VDD and on VSS, fed at every TopMetal1 pin shape
     - 0.04%
     - 0.04%
     - 0.04%
     - sign-off ``ir``
   * - Outline
     - about 1.6:1, 54% starting utilization
     - die 2,150.88 x 1,353.24 um, core 2,130.72 x 1,330.56 um, 1.601:1,
       54.1% at the floorplan, 61.8% routed
     - the same outline, 61.9% routed
     - the same outline, 62.9% routed
     - the same outline, 62.9% routed
     - ``make check-outline``, sign-off ``goals``
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on
       TopMetal2
     - as required
     - as required
     - as required
     - as required, and only Metal1 to Metal5 and Via1 to Via4 changed
     - sign-off ``routing``, ``make check-top-metal``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Cells
     - about 32,000
     - 29,410 synthesized logic cells at ``LANES`` = 16; 39,291 placed with
       buffers, ties, 404 delay cells and 63 diodes
     - 29,474 synthesized logic cells; 39,412 placed, with 404 delay cells
       and 66 diodes
     - 29,474 synthesized logic cells; 41,612 placed, 2,200 of them spares
     - 29,744 synthesized logic cells; 41,612 placed, 40 of the spares in
       use
     - sign-off ``size``, flow report
   * - Macros placed
     - 6
     - 6, 1,013,212 um2
     - the same
     - the same
     - the same
     - sign-off ``macros``
   * - Scan
     - four ``core_clk`` chains, one ``hclk`` chain
     - 4 x 1,427 and 90 flops, shifted intact
     - 3 x 1,427, 1,438 and 90 flops, shifted intact
     - as release 1.1; the spare registers are on no chain
     - as release 1.1, chain 1 with 1,428 flops, the spare register among
       them
     - ``make check-scan``
   * - Control outputs after reset
     - never unknown
     - known from the end of reset
     - known from the end of reset
     - known from the end of reset
     - known from the end of reset
     - ``make check-reset-x``

Standard-cell power at full load, idle and partial load is 30.84, 3.71 and
8.27 mW for release 1.0, 30.85, 3.72 and 8.29 mW for release 1.1, and
30.87, 3.72 and 8.29 mW for release 1.2, and 30.88, 3.73 and 8.30 mW for
release 1.3 (typical corner, extracted typical parasitics, ``power.rst``).

The RTL of release 1.0 is frozen at commit aa3ff5c. Release 1.1 changes it
only through ``eco/rtl.patch``, release 1.2 not at all, and release 1.3 only
through ``eco/park_clip_rtl.patch`` on release 1.1's patched copies.

Make targets of releases 1.1 to 1.3
-----------------------------------

Each earlier release has make targets of its own, in a build folder of its
own. ``make signoff`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make eco-sources``, ``make eco-patch``, ``make eco-route``, ``make eco-gds``, ``make eco-views``
     - release 1.1: patched copies and their design file, the functional patch on release 1.0's final database, the repair rounds, the GDS and the views, all in ``build/fpr_engine_holdoff``
   * - ``make eco-signoff``
     - ``signoff run signoff/fpr_engine_holdoff.toml`` and the project's own checks on the ECO layout
   * - ``make check-base``, ``make check-base-bad``
     - the ECO's start compared with the release 1.0 run, and the same check on a DEF with one cell moved, which must fail
   * - ``make update-frozen``
     - the committed ``[frozen]`` table of the ECO replaced by the one that the patch stage writes
   * - ``make spares-plan``, ``make spares-route``, ``make spares-check``, ``make spares-gds``, ``make spares-views``, ``make spares-tables``
     - release 1.2: the cluster plan, the spares placed, tied and routed on release 1.1's final database, the check round on the extracted parasitics, the GDS, the views, and the spare listing and candidate clock table, all in ``build/fpr_engine_spares``
   * - ``make spares-signoff``
     - ``signoff run signoff/fpr_engine_spares.toml``, the project's own checks on the spares layout, and the coverage check with its bad input
   * - ``make check-spares``, ``make check-spares-bad``
     - every row point within the specification's bound of a spare of each kind, and the same check on a DEF without one cluster, which must fail
   * - ``make check-spares-base``, ``make check-spares-base-bad``
     - the spares stage's start compared with the release 1.1 run, and the same check on a DEF with one cell moved, which must fail
   * - ``make update-spares``
     - the committed views and tables in ``views/spares`` replaced by the built ones
   * - ``make park-clip-sources``, ``make park-clip-cones``, ``make park-clip-route``, ``make park-clip-check``, ``make park-clip-gds``, ``make park-clip-views``
     - release 1.3: patched copies and their design file, the changed logic mapped onto the spare kinds, binding and metal-only route in rounds, the check round on the extracted parasitics with fanout, the GDS and the views, all in ``build/fpr_engine_park_clip``
   * - ``make park-clip-signoff``
     - ``signoff run signoff/fpr_engine_park_clip.toml``, the project's own checks on the release 1.3 layout, the GDS comparison with release 1.2, the bad inputs of the base, GDS and fanout checks, and the coverage of the unused spares
   * - ``make check-park-clip-gds``, ``make check-park-clip-gds-bad``
     - the layers of the release 1.3 GDS that differ from release 1.2's, failing on any but Metal1 to Metal5 and Via1 to Via4, and the same check on a copy with shapes added on Activ and TopMetal1, which must fail
   * - ``make check-park-clip-base``, ``make check-park-clip-base-bad``
     - the release 1.3 stages' start compared with the release 1.2 run, and the same check on a DEF with one cell moved, which must fail
   * - ``make update-park-clip``
     - the committed views, listings and ``[frozen]`` table of release 1.3 replaced by the built ones
