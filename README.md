# fpr_engine

`fpr_engine` is the spread-spectrum capacitive fingerprint readout engine of an
under-glass sensor chip, hardened as one flat macro in IHP SG13G2. It drives
the rows of a 126 by 96 array with code sequences, deconvolves the column
samples in 16 parallel MAC lanes, corrects every pixel with its own
offset and gain, and hops once per frame to the quietest of eight code sets.
The datapath runs on `core_clk` at 100 MHz and the AHB-Lite host port on `hclk`
at 50 MHz, with six kit SRAMs and about 32,000 cells.

![Routed layout of fpr_engine: band buffers on the west edge, code table at north centre, calibration column on the east edge, lanes in the centre](doc/images/layout.png)

## Targets and results

The Release 1.3 figures are those of the working build's sign-off of release
1.3. The figures of release 2.0 are not yet measured, so each of its cells
reads open.

| Target | Release 2.0 | Release 1.3 |
|---|---|---|
| `core_clk` setup, slow corner, func | open | +0.468 ns |
| Hold, slow, typical and fast, both modes | open | +0.058 ns (fast corner) |
| `hclk` and shift mode (25 MHz) | open | met |
| Port budgets | open | met |
| Latency, last beat to first pixel | open | 76 cycles |
| Band cycles at full load | open | 4,032 |
| Clock insertion delay, slow | open | 2.23 ns (`core_clk`), 1.03 ns (`hclk`) |
| Clock skew, slow | open | 0.535 ns, the same with the macro pins |
| Clock pin slew, typical | open | 141 ps |
| Flops behind clock gates | open | 95.7%, the spare register in use counted as ungated |
| Idle power against full load | open | 12.1% (3.73 of 30.88 mW) |
| Partial-load power against full load | open | 26.9% (8.30 of 30.88 mW) |
| Static IR drop per rail | open | 0.04% |
| Outline | open | the same outline, 62.9% routed |
| Layers | open | as required, and only Metal1 to Metal5 and Via1 to Via4 changed |
| DRC and LVS | open | clean |
| Cells | open | 29,744 synthesized logic cells; 41,612 placed, 40 of the spares in use |
| Macros placed | open | the same |
| Scan | open | as release 1.1, chain 1 with 1,428 flops, the spare register among them |
| Control outputs after reset | open | known from the end of reset |

The limit of each target and the figures of every release, with the runs
that made them, are in [doc/releases.rst](doc/releases.rst). A Release 1.3
cell that reads "the same" or "as release 1.1" refers to the earlier figures
listed there.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, memories, floorplan, clocking, power grid and timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, address map and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supplies, clocks, resets, port timing and the timing models for the chip |
| [doc/power.rst](doc/power.rst) | power note: standard-cell power at full load, idle and partial load, and the macros' share |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.3 with their commits, changes, sign-off runs and figures against the targets |

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | needed to check the block, and only a run that ends in SIGNOFF PASS is signed off |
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
CI. The flow repeats its results exactly only at one thread count, so the
figures of every release come from `make signoff THREADS=8`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and golden-data generator |
| `flow/` | constraints by mode and flow scripts by stage, with the ECO's scripts in `flow/eco`, the spares stage in `flow/spares` and release 1.3's stages in `flow/park_clip` |
| `signoff/` | sign-off configurations (release 1.0, the ECO, the spares and release 1.3) and limits |
| `eco/` | releases 1.1 and 1.3 as patches to the RTL and testbench, and the checksums of the release 1.0, 1.1 and 1.2 netlists and layouts |
| `doc/` | specification, interface, design review, integration notes, power note and releases |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
| `scripts/` | the project's own checks, the spare coverage check among them |
| `views/` | LEF and Liberty views of the release 1.0 layout, in `views/holdoff` the Liberty views of the release 1.1 layout, in `views/spares` those of the release 1.2 layout with its spare listing and candidate clock table, and in `views/park_clip` those of the release 1.3 layout with its binding and chain listings, copies of the ones that `make views`, `make eco-views`, `make spares-views`, `make spares-tables` and `make park-clip-views` build, which sign-off's `rebuilt` check compares |
