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

Release 2.0 is release 1.3's function in a new layout with a die of 85% of
the earlier releases' area. It is routed but **not signed off**: its clock
tree now meets the skew and insertion limits, but the final layout of its
base misses setup by 0.038 ns on three endpoints, a clock pin breaks the
slew limit at the typical corner, and its spares, views and sign-off runs
have not been built (see `signoff/pending` and
[runs/compact_clock.rst](runs/compact_clock.rst)). Release 1.3, at the
earlier outline, is the signed-off layout; its figures are those of its
working-build sign-off, which a clean-checkout run repeated. The release 2.0
figures are the flow's own reports and checks on the final layout of its
base (the layout before the spares, `build/fpr_engine_compact_base`).

| Target (limit) | Release 2.0 | Release 1.3 |
|---|---|---|
| `core_clk` setup, slow corner, func (0 ns) | **-0.030 ns** on 2 endpoints (shift: -0.038 ns on 1), not met | +0.468 ns |
| Hold, slow, typical and fast, both modes (0 ns) | +0.059 ns (fast corner, flow report; typical not read) | +0.058 ns (fast corner) |
| `hclk` and shift mode (25 MHz) | shift misses setup by 0.038 ns on 1 endpoint (flow report, slow corner) | met |
| Port budgets | not measured on a final layout | met |
| Latency, last beat to first pixel (80 cycles) | 76 cycles, release 1.3's RTL and bench | 76 cycles |
| Band cycles at full load (4,032) | 4,032, release 1.3's RTL and bench | 4,032 |
| Clock insertion delay, slow (2.7 ns) | 2.18 ns (`core_clk`), 1.08 ns (`hclk`) | 2.23 ns (`core_clk`), 1.03 ns (`hclk`) |
| Clock skew, slow (0.6 ns) | 0.464 ns, 0.467 ns with the macro pins | 0.535 ns, the same with the macro pins |
| Clock pin slew, typical (150 ps) | **233.8 ps** at `afe_row_band_start_reg/CLK` in the spares layout's check round, not met | 141 ps |
| Flops behind clock gates (90%) | not measured on a final layout | 95.7%, the spare register in use counted as ungated |
| Idle power against full load (15%) | not measured | 12.1% (3.73 of 30.88 mW) |
| Partial-load power against full load (35%) | not measured | 26.9% (8.30 of 30.88 mW) |
| Static IR drop per rail (2%) | not measured | 0.04% |
| Die area (2,473,000 to 2,474,000 um2 for 2.0) | 1,982.88 x 1,247.40 um, 2,473,444 um2 | 2,150.88 x 1,353.24 um, 2,910,657 um2 |
| Starting utilization (64% for 2.0, 54% before) | 63.9% | 54.1% |
| Outline aspect (about 1.6:1) | 1.603 | 1.601 |
| Pins | same edges and order as release 1.0 (`check_floorplan`) | the same |
| Layers | Metal2 to Metal5 routed, nothing on TopMetal2 at placement | as required, and only Metal1 to Metal5 and Via1 to Via4 changed |
| DRC and LVS | router: 0 violations after every routing stage of the base; sign-off not run | clean |
| Cells (64,000) | 40,091 on the final layout of the base, without spares | 29,744 synthesized logic cells; 41,612 placed, 40 of the spares in use |
| Macros placed | 6, 1,013,212 um2, legal at placement (CI) | the same |
| Scan | 4 x 1,430 and 90 flops stitched at placement (`check_floorplan`) | as release 1.1, chain 1 with 1,428 flops, the spare register among them |
| Control outputs after reset | known from the end of reset, release 1.3's RTL | known from the end of reset |

The limits and the figures of every release, with the runs that made them,
are in [doc/releases.rst](doc/releases.rst). A Release 1.3 cell that reads
"the same" or "as release 1.1" refers to the earlier figures listed there.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, memories, floorplan, clocking, power grid and timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, address map and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supplies, clocks, resets, port timing and the timing models for the chip |
| [doc/power.rst](doc/power.rst) | power note: standard-cell power at full load, idle and partial load, and the macros' share |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 2.0 with their commits, changes, sign-off runs and figures against the targets, and the make targets of releases 1.1 to 1.3 |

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
| `make synth`, `make floorplan`, `make place` | release 1.0's synthesized netlist, floorplan and placed design in `build/fpr_engine` |
| `make route`, `make eco`, `make gds`, `make views` | release 1.0's routed layout, ECO, GDS, and the hand-off views in `build/fpr_engine/views`, with the port timing of their Liberty models in `build/fpr_engine/reports/7_views_liberty.rst` |
| `make update-views` | the committed LEF and Liberty views in `views/` replaced by the built ones, after a run that changes the layout |
| `make signoff-own` | the project's own checks of a final layout |
| `make compact-place`, `make compact-grt`, `make compact-route`, `make compact-base-gds` | release 2.0's stages through placement, global route, routing with repair and ECO, and the layout before the spares, in `build/fpr_engine_compact_base` |
| `make compact-gds`, `make compact-views` | release 2.0 with its spares, GDS and views, in `build/fpr_engine_compact` |
| `make compact-signoff` | `signoff run signoff/fpr_engine_compact.toml`, the own checks on the release 2.0 layout with its settings, the spare coverage and floorplan checks, and every bad input |
| `make compact-congestion` | the congestion map of release 2.0's global route |
| `make update-compact` | the committed views and listings in `views/compact` replaced by the built ones |
| `make signoff` | releases 1.0 to 1.3 (`make signoff-releases`, at 8 threads) and release 2.0 (at 7 threads) side by side, every stage from a clean checkout, then the sign-off of each; logs in `build/logs` |
| `bash .ci/run` | the CI test: the model's checks; `signoff run --only lock,design,bench,coverage,mutants` on releases 1.0, 1.1 and 1.3, and lock and design on releases 1.2 and 2.0; the flow through placement of releases 1.0 and 2.0 with the floorplan, scan and placement checks and `signoff run --early` on each placed database |

The make targets of releases 1.1 to 1.3 are listed in
[doc/releases.rst](doc/releases.rst). Built files go to `build/`, which is not
committed. Releases 1.0 to 1.3 take 229 minutes of `make signoff` at 8
threads. The flow repeats its results exactly only at one thread count, so
releases 1.0 to 1.3 are pinned at 8 threads and release 2.0 at 7.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and golden-data generator |
| `flow/` | constraints by mode and flow scripts by stage, with the ECO's scripts in `flow/eco`, the spares stage in `flow/spares`, release 1.3's stages in `flow/park_clip` and release 2.0's settings and region figures in `flow/compact` |
| `signoff/` | sign-off configurations (release 1.0, the ECO, the spares, release 1.3 and release 2.0), limits and the pending list |
| `eco/` | releases 1.1 and 1.3 as patches to the RTL and testbench, and the checksums of the release 1.0, 1.1 and 1.2 netlists and layouts |
| `doc/` | specification, interface, design review, integration notes, power note and releases |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
| `scripts/` | the project's own checks, the spare coverage check among them |
| `views/` | LEF and Liberty views of the release 1.0 layout, in `views/holdoff` the Liberty views of the release 1.1 layout, in `views/spares` those of the release 1.2 layout with its spare listing and candidate clock table, and in `views/park_clip` those of the release 1.3 layout with its binding and chain listings, copies of the ones that `make views`, `make eco-views`, `make spares-views`, `make spares-tables` and `make park-clip-views` build, which sign-off's `rebuilt` check compares |
