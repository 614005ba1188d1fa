# fpr_engine

`fpr_engine` is the spread-spectrum capacitive fingerprint readout engine of an
under-glass sensor chip, hardened as one flat macro in IHP SG13G2. It drives
the rows of a 126 by 96 array with code sequences, deconvolves the column
samples in 16 parallel MAC lanes, corrects every pixel with its own
offset and gain, and hops once per frame to the quietest of eight code sets.
The datapath runs on `core_clk` at 100 MHz and the AHB-Lite host port on `hclk`
at 50 MHz, with six kit SRAMs and about 32,000 cells.

![Routed layout of fpr_engine: band buffers on the west edge, code table at north centre, calibration column on the east edge, lanes in the centre](doc/images/layout.png)

## Release 1.0

Release 1.0 is commit 3258dde. From a clean checkout of it, with `build/`
empty, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built every stage from
synthesis to the GDS and the views in 5,354 s and gave SIGNOFF PASS with
every own check passed, and `signoff run signoff/fpr_engine.toml --release`
on the same build gave SIGNOFF PASS with nothing open
(`runs/signoff_whole.rst`, figures in `runs/signoff.csv`). The outline is
frozen at the die of 2,150.88 by 1,353.24 um, `signoff/pending` is empty, and
the LEF and both Liberty views in `views/` are those of this layout.
The integration notes and the power note give this run's figures.

Nothing is open. The closest margins are the register skew at the slow
corner (0.528 ns against 0.6 ns) and the clock pin slew at typical (136 ps
against 150 ps). The clock pin of `u_band_ram0` runs 0.31 ns ahead of the
mean register at the slow corner, short of the 0.5 ns planned, with its
paths met (`runs/clock_tree_skew.rst`).

## Release 1.1

Release 1.1 adds the hop hold-off: HOP_HOLDOFF at 0x060 sets a number of
frame boundaries (0 to 15) after a change of the active code set at which
the hop rule may not change it again, and FLAGS bit 7 (HOP_HELD) shows where
the hold kept a hop. With HOP_HOLDOFF at 0, its reset value, the engine
behaves as release 1.0. Release 1.1 is commit fd668b8, and every later commit changes only documents, run records and an unused variable of the ECO script.

It reaches the layout as an ECO on the final database of release 1.0, which
`make` still builds unchanged: the RTL and bench changes are patches in
`eco/`, applied to copies under `build/`, and `flow/eco` holds the ECO's
stages. The registers whose next state changed are found on the elaborated
RTL with z3, their cones are copied from the patched netlist into the
release 1.0 database with every reused net proved equal, and repair rounds
add buffers without moving or resizing a cell of release 1.0
(`runs/eco_holdoff.rst`).

![Release 1.1 layout, with the cells that the ECO added marked in yellow, near the register file and hop controller at the north](doc/images/layout_holdoff.png)

From a clean checkout with `build/` empty, `make signoff THREADS=8
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` rebuilt release 1.0 byte for byte
(`make check-base`), gave SIGNOFF PASS for it with every own check passed,
then built the ECO and gave SIGNOFF PASS for
`signoff/fpr_engine_holdoff.toml`, `frozen` and the ECO's goals among its
checks, again with every own check passed on the ECO layout
(`runs/signoff_whole.rst`, section Release 1.1 from a clean checkout, which
also says how that checkout was updated during the run).
`signoff run signoff/fpr_engine_holdoff.toml --release` on the same build
gave SIGNOFF PASS with nothing open, in 657 s. `signoff/pending` is empty.

| ECO figure | Goal | Release 1.1 |
|---|---|---|
| Cells added | at most 400 | 334 (285 copied, 11 registers, 2 clock gates, 36 buffers) |
| Cells of release 1.0 moved | 0 | 0 |
| Cells of release 1.0 removed | none set | 216, logic that drove nothing once its cones were replaced |
| Nets rerouted | none set | 1,164 |
| LEF | equal to release 1.0's | equal |

## Release 1.2

Release 1.2 adds spare cells to the release 1.1 layout, so that a later logic
fix can be made in Metal1 to Metal5 and their vias alone. The function, the
pins, the abstract and every release 1.1 cell are unchanged. Release 1.2 is
commit 92d7227, and every later commit changes only documents and run
records.

100 clusters of 22 cells (a scan register, a clock gate, a `buf_4` and a
`buf_2`, a mux, an xor, an a21oi and an o21ai, an and, an or, two each of
nand, nor and inverter, and five `tielo` and one `tiehi`) lie on a grid of
about 150 um over the standard-cell rows and along each of the three
channels, at free sites off the clock wiring (specification, section
Release 1.2: spare cells). Every point of the rows is within 200 um of a
spare of each kind (194.6 um at most, `make check-spares`). Inputs are tied,
the clock pins low, outputs open, and every spare and tie is named
`spare_*`. `views/spares` lists the spares and, for each cluster, the
candidate clock nets with their arrivals, and the integration notes give
the rules of a metal-only change.

![Release 1.2 layout, with the spare cells marked in yellow on the grid and along the channels](doc/images/layout_spares.png)

| Spares figure | Goal | Release 1.2 |
|---|---|---|
| Cells added | at most 2,200, the generated listing | 2,200 (100 clusters, 27,942 um2) |
| Cells of release 1.1 moved, removed or resized | 0 | 0 |
| Nets rerouted | none set | 1,132: the 600 tie nets and 534 release 1.1 nets that the router moved, 94 of them clock nets |
| LEF | equal to release 1.0's | equal |

The first layout broke the antenna rule on one release 1.1 net that the
router moved off a spare cluster, and jumpers did not mend it. The plan now
keeps the spares off that net's wiring (`runs/spares.rst`).

From a clean checkout of commit 92d7227 with `build/` empty, `make signoff
THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` rebuilt releases 1.0 and
1.1 byte for byte (their DEF and netlist checksums), and gave SIGNOFF PASS
for `signoff/fpr_engine.toml`, `signoff/fpr_engine_holdoff.toml` and
`signoff/fpr_engine_spares.toml`, with every own check passed on each layout
and the coverage check passed, in 11,332 s. This is also release 1.1's first
record from a single commit. `signoff run signoff/fpr_engine_spares.toml
--release` on the same build gave SIGNOFF PASS with nothing open
(`runs/signoff_whole.rst`, section Release 1.2 from a clean checkout).
`signoff/pending` is empty.

## Release 1.3

Release 1.3 parks the rows whenever no band chip is driven (`afe_row_park`
is now high in the frame gap, at a frame boundary and while stopped, as well
as in the listen slot) and adds FLAGS bit 8, CLIPPED, set when correction
saturates a pixel (specification, section Release 1.3: parked rows and
clipped pixels). Release 1.3 is commit 59ff22d, and every later commit
changes only documents and run records.

It is a metal-only change of the release 1.2 layout, which `make` still
builds unchanged: only Metal1 to Metal5 and Via1 to Via4 differ
(`make check-park-clip-gds`), so the base layers, TopVia1, TopMetal1,
TopVia2 and TopMetal2 masks of release 1.2 stay in use. The RTL and bench
changes are patches in `eco/` on release 1.1's patched copies. The changed
registers' logic is taken from the release 1.2 netlist where z3 proves a net
equal, mapped onto the spare kinds alone, and bound to 40 free spares, with
repeaters on every connection over 170 um. The changed nets are routed with
every other net's wiring held, and the spare register joins an ungated leaf
of the tree from the candidate table (`runs/park_clip.rst`).

![Release 1.3 layout, with the spares put into use marked in yellow and the new wiring in red, between the row sequencer in the west, the register file at the north centre and correction in the east](doc/images/layout_park_clip.png)

| Metal-only figure | Goal | Release 1.3 |
|---|---|---|
| Cells added, removed, moved or resized | 0 | 0 |
| Spares put into use | from the release 1.2 listing | 40: 11 gates of the logic, the register, 25 repeater cells on long connections, and 3 buffers on reused nets, one of them for a net with 8 loads |
| Nets rerouted | at most the 91 changed nets of the binding | 91: 40 new nets and 51 that gain or lose a pin, 2 of them left with one pin |
| Masks changed | Metal1 to Metal5 and Via1 to Via4 only | 9: Metal1 to Metal5 and Via1 to Via4; the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 equal release 1.2's |
| LEF | equal to release 1.0's | equal |

On the working build, whose releases 1.0 to 1.2 are those of their release
runs (the start's DEF and netlist checksums, `make check-park-clip-base`),
`make park-clip-signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS for `signoff/fpr_engine_park_clip.toml` (31 passed,
`frozen` and the goals among them) with every own check passed, the GDS
comparison passed, and the base, GDS and fanout checks failing their bad
inputs. `signoff run signoff/fpr_engine_park_clip.toml --release` on the same
build gave SIGNOFF PASS with nothing open (32 passed, 910 s).
From a clean checkout of commit 59ff22d with `build/` empty, `make signoff
THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` rebuilt releases 1.0, 1.1
and 1.2 byte for byte (their DEF and netlist checksums) and gave SIGNOFF PASS
for all four configurations, with every own check passed on each layout and
every bad input failing, in 13,749 s. Its release 1.3 layout equals the
working build's to the byte (`runs/signoff_whole.rst`, section Release 1.3
from a clean checkout). `signoff run signoff/fpr_engine_park_clip.toml
--release` on that build gave SIGNOFF PASS with nothing open, in 713 s.
`signoff/pending` is empty. The first layout that reached sign-off failed
`routing` and `lvs` on a short against a neighbour's minimum-area patch,
which the held route had not seen, and the route now holds the patches too
(`runs/park_clip.rst`). The mutants check names two survivors of release
1.1's hop controller that no test at the ports can kill, and the record says
why.

## Targets and results

Release 1.0 figures are from the release run above, release 1.1 and 1.2
figures from their runs, and release 1.3 figures from the working build's
sign-off of release 1.3 (`runs/park_clip.rst`). The SRAM figures rest on the kit's Liberty views at
each corner.

| Target | Limit | Release 1.0 | Release 1.1 (ECO) | Release 1.2 (spares) | Release 1.3 (metal only) | Run |
|---|---|---|---|---|---|---|
| `core_clk` setup, slow corner, func | 10 ns with 0.3 ns uncertainty, 5% derate | +0.432 ns worst setup slack over both modes and corners | +0.476 ns | +0.474 ns | +0.468 ns | sign-off `slack` |
| Hold, slow, typical and fast, both modes | slack at least 0 | +0.061 ns worst hold slack (fast corner) | +0.061 ns (fast corner) | +0.061 ns (fast corner) | +0.058 ns (fast corner) | sign-off `slack` |
| `hclk` and shift mode (25 MHz) | 20 ns and 40 ns | met | met | met | met | sign-off `slack` |
| Port budgets | `afe_` 4.5 ns, `pix_` 4.0 ns, `ahb_` 10 ns outside | met | met | met | met | sign-off `slack`, `sdc` |
| Latency, last beat to first pixel | at most 80 cycles | 76 cycles | 76 cycles | 76 cycles | 76 cycles | bench `workload` |
| Band cycles at full load | at most 4,032 | 4,032 | 4,032 | 4,032 | 4,032 | bench `workload` |
| Clock insertion delay, slow | at most 2.7 ns | 2.21 ns (`core_clk`), 1.03 ns (`hclk`) | 2.21 ns (`core_clk`), 1.03 ns (`hclk`) | 2.21 ns (`core_clk`), 1.03 ns (`hclk`) | 2.23 ns (`core_clk`), 1.03 ns (`hclk`) | `make check-clock-tree` |
| Clock skew, slow | within 0.6 ns | 0.528 ns over the registers, and the same with the six macro clock pins counted 0.5 ns later, their planned lead | 0.528 ns, the same with the macro pins | 0.526 ns, the same with the macro pins | 0.535 ns, the same with the macro pins | `make check-clock-tree` |
| Clock pin slew, typical | at most 150 ps | 136 ps | 141 ps | 141 ps | 141 ps | sign-off `clocks` |
| Flops behind clock gates | at least 90% | 97.4% | 97.3% | 95.7%, with the 100 spare registers counted as ungated | 95.7%, the spare register in use counted as ungated | `make check-clock-gating` |
| Idle power against full load | at most 15% | 12.0% (3.71 of 30.84 mW) | 12.1% (3.72 of 30.85 mW) | 12.1% (3.72 of 30.87 mW) | 12.1% (3.73 of 30.88 mW) | `make check-power` |
| Partial-load power against full load | at most 35% | 26.8% (8.27 of 30.84 mW) | 26.9% (8.29 of 30.85 mW) | 26.9% (8.29 of 30.87 mW) | 26.9% (8.30 of 30.88 mW) | `make check-power` |
| Static IR drop per rail | within 2% | 0.04% on VDD and on VSS, fed at every TopMetal1 pin shape | 0.04% | 0.04% | 0.04% | sign-off `ir` |
| Outline | about 1.6:1, 54% starting utilization | die 2,150.88 x 1,353.24 um, core 2,130.72 x 1,330.56 um, 1.601:1, 54.1% at the floorplan, 61.8% routed | the same outline, 61.9% routed | the same outline, 62.9% routed | the same outline, 62.9% routed | `make check-outline`, sign-off `goals` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | as required | as required, and only Metal1 to Metal5 and Via1 to Via4 changed | sign-off `routing`, `make check-top-metal` |
| DRC and LVS | clean, no waiver | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Cells | about 32,000 | 29,410 synthesized logic cells at `LANES` = 16; 39,291 placed with buffers, ties, 404 delay cells and 63 diodes | 29,474 synthesized logic cells; 39,412 placed, with 404 delay cells and 66 diodes | 29,474 synthesized logic cells; 41,612 placed, 2,200 of them spares | 29,744 synthesized logic cells; 41,612 placed, 40 of the spares in use | sign-off `size`, flow report |
| Macros placed | 6 | 6, 1,013,212 um2 | the same | the same | the same | sign-off `macros` |
| Scan | four `core_clk` chains, one `hclk` chain | 4 x 1,427 and 90 flops, shifted intact | 3 x 1,427, 1,438 and 90 flops, shifted intact | as release 1.1; the spare registers are on no chain | as release 1.1, chain 1 with 1,428 flops, the spare register among them | `make check-scan` |
| Control outputs after reset | never unknown | known from the end of reset | known from the end of reset | known from the end of reset | known from the end of reset | `make check-reset-x` |

Standard-cell power at full load, idle and partial load is 30.84, 3.71 and
8.27 mW for release 1.0, 30.85, 3.72 and 8.29 mW for release 1.1, and 30.87,
3.72 and 8.29 mW for release 1.2, and 30.88, 3.73 and 8.30 mW for release
1.3 (typical corner, extracted typical parasitics, `doc/power.rst`).

The RTL of release 1.0 is frozen at commit aa3ff5c. Release 1.1 changes it
only through `eco/rtl.patch`, release 1.2 not at all, and release 1.3 only
through `eco/park_clip_rtl.patch` on release 1.1's patched copies.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, memories, floorplan, clocking, power grid and timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, address map and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supplies, clocks, resets, port timing and the timing models for the chip |
| [doc/power.rst](doc/power.rst) | power note: standard-cell power at full load, idle and partial load, and the macros' share |

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | checks the block, and its SIGNOFF PASS is the sign-off |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Yosys with its built-in `read_slang` | synthesis |
| Verilator and Icarus Verilog | testbench and four-state simulation |
| KLayout | layout views, GDS and release 1.3's layer-by-layer GDS comparison |
| Python 3 with NumPy | reference model, the ECO's cone comparison, the spares' plan and coverage check, and release 1.3's mapping and binding |
| z3 | proofs of the ECOs' changed registers, copied cones and release 1.3's rectified terms |
| GNU patch | the ECOs' patches on copies of the RTL and testbench |
| IHP SG13G2 PDK in `$PDK_ROOT` | cells, SRAM macros and rules |

## Build and test

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | floorplan with macros and pins |
| `make place` | placed design |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off |
| `make route`, `make eco`, `make gds`, `make views` | routed layout, ECO, GDS, and the hand-off views in `build/fpr_engine/views`, with the port timing of their Liberty models in `build/fpr_engine/reports/7_views_liberty.rst` (`scripts/liberty_summary.py`) |
| `make update-views` | the committed LEF and Liberty views in `views/` replaced by the built ones, after a run that changes the layout |
| `make signoff-own` | the project's own checks of the final layout |
| `make eco-sources`, `make eco-patch`, `make eco-route`, `make eco-gds`, `make eco-views` | release 1.1: patched copies and their design file, the functional patch on release 1.0's final database, the repair rounds, the GDS and the views, all in `build/fpr_engine_holdoff` |
| `make eco-signoff` | `signoff run signoff/fpr_engine_holdoff.toml` and the project's own checks on the ECO layout |
| `make check-base`, `make check-base-bad` | the ECO's start compared with the release 1.0 run, and the same check on a DEF with one cell moved, which must fail |
| `make update-frozen` | the committed `[frozen]` table of the ECO replaced by the one that the patch stage writes |
| `make spares-plan`, `make spares-route`, `make spares-check`, `make spares-gds`, `make spares-views`, `make spares-tables` | release 1.2: the cluster plan, the spares placed, tied and routed on release 1.1's final database, the check round on the extracted parasitics, the GDS, the views, and the spare listing and candidate clock table, all in `build/fpr_engine_spares` |
| `make spares-signoff` | `signoff run signoff/fpr_engine_spares.toml`, the project's own checks on the spares layout, and the coverage check with its bad input |
| `make check-spares`, `make check-spares-bad` | every row point within the specification's bound of a spare of each kind, and the same check on a DEF without one cluster, which must fail |
| `make check-spares-base`, `make check-spares-base-bad` | the spares stage's start compared with the release 1.1 run, and the same check on a DEF with one cell moved, which must fail |
| `make update-spares` | the committed views and tables in `views/spares` replaced by the built ones |
| `make park-clip-sources`, `make park-clip-cones`, `make park-clip-route`, `make park-clip-check`, `make park-clip-gds`, `make park-clip-views` | release 1.3: patched copies and their design file, the changed logic mapped onto the spare kinds, binding and metal-only route in rounds, the check round on the extracted parasitics with fanout, the GDS and the views, all in `build/fpr_engine_park_clip` |
| `make park-clip-signoff` | `signoff run signoff/fpr_engine_park_clip.toml`, the project's own checks on the release 1.3 layout, the GDS comparison with release 1.2, the bad inputs of the base, GDS and fanout checks, and the coverage of the unused spares |
| `make check-park-clip-gds`, `make check-park-clip-gds-bad` | the layers of the release 1.3 GDS that differ from release 1.2's, failing on any but Metal1 to Metal5 and Via1 to Via4, and the same check on a copy with shapes added on Activ and TopMetal1, which must fail |
| `make check-park-clip-base`, `make check-park-clip-base-bad` | the release 1.3 stages' start compared with the release 1.2 run, and the same check on a DEF with one cell moved, which must fail |
| `make update-park-clip` | the committed views, listings and `[frozen]` table of release 1.3 replaced by the built ones |
| `bash .ci/run` | the CI test: the model's checks, `signoff run signoff/fpr_engine.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check, `signoff run --early` on the placed database, the ECO configuration's lock, design, bench, coverage and mutants on the patched copies, the spares configuration's lock and design, and release 1.3's lock, design, bench, coverage and mutants on its patched copies |

Built files go to `build/`, which is not committed. `make signoff` takes
a little over three hours at `THREADS=8` for releases 1.0 to 1.2, and the
stages and sign-off of release 1.3 bring it to 229 minutes. It runs outside
CI. The flow
repeats its results exactly only at one thread count, so the figures above
come from `make signoff THREADS=8`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and golden-data generator |
| `flow/` | constraints by mode and flow scripts by stage, with the ECO's scripts in `flow/eco`, the spares stage in `flow/spares` and release 1.3's stages in `flow/park_clip` |
| `signoff/` | sign-off configurations (release 1.0, the ECO, the spares and release 1.3) and limits |
| `eco/` | releases 1.1 and 1.3 as patches to the RTL and testbench, and the checksums of the release 1.0, 1.1 and 1.2 netlists and layouts |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
| `scripts/` | the project's own checks, the spare coverage check among them |
| `views/` | LEF and Liberty views of the release 1.0 layout, in `views/holdoff` the Liberty views of the release 1.1 layout, in `views/spares` those of the release 1.2 layout with its spare listing and candidate clock table, and in `views/park_clip` those of the release 1.3 layout with its binding and chain listings, copies of the ones that `make views`, `make eco-views`, `make spares-views`, `make spares-tables` and `make park-clip-views` build, which sign-off's `rebuilt` check compares |
