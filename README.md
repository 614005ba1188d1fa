# fpr_engine

`fpr_engine` is the spread-spectrum capacitive fingerprint readout engine of an
under-glass sensor chip, hardened as one flat macro in IHP SG13G2. It drives
the rows of a 126 by 96 array with code sequences, deconvolves the column
samples in 16 parallel MAC lanes, corrects every pixel with its own
offset and gain, and hops once per frame to the quietest of eight code sets.
The datapath runs on `core_clk` at 100 MHz and the AHB-Lite host port on `hclk`
at 50 MHz, with six kit SRAMs and about 32,000 cells.

![Routed layout of release 1.5: band buffers on the west edge, code table at north centre, calibration column on the east edge, lanes in the centre](doc/images/layout_1_5.png)

## Targets and results

Release 1.5 is release 1.4's function with one fault mended (a
calibration write cut by a core reset was answered ERROR although the
memory had been written), laid out in one fresh run of the flow at release
1.0's outline. Its layout without spares is **signed off**: `signoff run
signoff/fpr_engine.toml` ends in SIGNOFF PASS on the final layout of
`build/fpr_engine`, and `make signoff-own` passes all eight own checks
there. Release 1.5 with its spares (2,178 spare cells in 99 clusters,
placed by release 1.2's rules) is **signed off** too: `signoff run
signoff/fpr_engine_spares.toml` ends in SIGNOFF PASS on
`build/fpr_engine_spares`, where the own checks and the spare coverage check
pass. Release 2.0 is not signed off on the mended RTL: its run of this
release stopped in global route (`signoff/pending`). The release 1.5
figures below are those of the layout without spares (see
[runs/release_1_5.rst](runs/release_1_5.rst)), and the release 1.4 figures
those of its signed-off layout.

| Target (limit) | Release 1.5 | Release 1.4 |
|---|---|---|
| `core_clk` setup, slow corner, func (0 ns) | +0.406 ns in func, +0.783 ns in shift mode; +0.406 ns is the worst over both modes and corners | +0.602 ns in func, +0.338 ns in shift mode |
| Hold, slow, typical and fast, both modes (0 ns) | +0.019 ns (fast corner, input `afe_in_data[45]`) | +0.062 ns (fast corner) |
| `hclk` and shift mode (25 MHz) | met (sign-off `slack`) | met |
| Port budgets | met (sign-off `constrained` and `corners`) | met |
| Latency, last beat to first pixel (80 cycles) | 76 cycles | 76 cycles |
| Band cycles at full load (4,032) | 4,032 | 4,032 |
| Clock insertion delay, slow (2.7 ns) | 2.16 ns (`core_clk`), 0.98 ns (`hclk`) | 2.48 ns (`core_clk`), 0.97 ns (`hclk`) |
| Clock skew, slow (0.6 ns) | 0.469 ns, the same with the macro pins | 0.513 ns, the same with the macro pins |
| Clock pin slew, typical (150 ps) | 133.9 ps | 119.3 ps |
| Flops behind clock gates (90%) | 97.3% (5,655 of 5,814) | the same |
| Idle power against full load (15%) | 12.5% (3.88 of 31.12 mW) | 12.2% (3.90 of 32.00 mW) |
| Partial-load power against full load (35%) | 27.3% (8.49 of 31.12 mW) | 26.9% (8.62 of 32.00 mW) |
| Static IR drop per rail (2%) | 0.033% on each rail (sign-off `ir`) | 0.044% and 0.037% |
| Die area | 2,150.88 x 1,353.24 um, 2,910,657 um2, frozen | the same |
| Starting utilization (54%) | 54.1% | the same |
| Outline aspect (about 1.6:1) | 1.601 | the same |
| Pins | same edges and order as release 1.0, LEF equal byte for byte | the same |
| Layers | Metal1 to Metal5 for signals, nothing on TopMetal2 | the same |
| DRC and LVS | clean | clean |
| Cells (64,000) | 29,588 synthesized (29,581 logic cells); 38,401 placed without the spares, 40,579 with them | 29,611 synthesized (29,604 logic cells); 39,710 placed without the spares, 41,888 with them |
| Macros placed | 6, legal (sign-off `macros`) | the same |
| Scan | chains of 1,430, 1,430, 1,430, 1,431 and 93 flops, each shifted intact (`make check-scan`) | the same |
| Control outputs after reset | known from the end of both resets (`make check-reset-x`) | the same |

The limits and the figures of every release, with the runs that made them,
are in [doc/releases.rst](doc/releases.rst). A Release 1.4 cell that reads
"the same" holds release 1.5's figure.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, memories, floorplan, clocking, power grid and timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, address map and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supplies, clocks, resets, port timing and the timing models for the chip |
| [doc/power.rst](doc/power.rst) | power note: standard-cell power at full load, idle and partial load, and the macros' share |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 2.0 with their commits, changes, sign-off runs and figures against the targets, and the make targets of releases 1.1 to 1.3 at commit fe1e94e |

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | needed to check the block, and only a run that ends in SIGNOFF PASS is signed off |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Yosys with its built-in `read_slang` | synthesis |
| Verilator and Icarus Verilog | testbench, four-state simulation and the link reset simulation |
| KLayout | layout views and GDS |
| Python 3 with NumPy | reference model, the spares' plan and coverage check, and the link reset simulation's netlist edit |
| GNU patch | the bad input of the link reset simulation, a patch on a copy of the RTL |
| IHP SG13G2 PDK in `$PDK_ROOT` | cells, SRAM macros and rules |

## Build and test

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | the synthesized netlist, floorplan and placed design in `build/fpr_engine` |
| `make route`, `make eco`, `make gds`, `make views` | the routed layout, its ECO stage, GDS, and the views of the layout without spares in `build/fpr_engine/views`, with the port timing of their Liberty models in `build/fpr_engine/reports/7_views_liberty.rst` |
| `make spares-gds`, `make spares-views`, `make spares-tables` | the same layout with spare cells added, its GDS, views, spare listing and candidate clock table, in `build/fpr_engine_spares` |
| `make update-views`, `make update-spares` | the committed views in `views/` and `views/spares` replaced by the built ones, after a run that changes the layout |
| `make signoff-own` | the project's own checks of a final layout |
| `make compact-place`, `make compact-grt`, `make compact-route`, `make compact-base-gds` | release 2.0's stages through placement, global route, routing with repair and ECO, and the layout before the spares, in `build/fpr_engine_compact_base` |
| `make compact-gds`, `make compact-views` | release 2.0 with its spares, GDS and views, in `build/fpr_engine_compact` |
| `make compact-signoff` | `signoff run signoff/fpr_engine_compact.toml`, the own checks on the release 2.0 layout with its settings, the spare coverage and floorplan checks, and every bad input |
| `make compact-congestion` | the congestion map of release 2.0's global route |
| `make update-compact` | the committed views and listings in `views/compact` replaced by the built ones |
| `make signoff` | release 1.5 (`make signoff-release`, at 8 threads) and release 2.0 (at 7 threads) side by side, every stage from a clean checkout, then `signoff run` on `signoff/fpr_engine.toml` and `signoff/fpr_engine_spares.toml` (and release 2.0's) and the own checks of each; logs in `build/logs` |
| `bash .ci/run` | the CI test: the model's checks; `signoff run --only lock,design,bench,coverage,mutants`; the flow through placement of releases 1.5 and 2.0 with the floorplan, scan and placement checks and `signoff run --early` on each placed database; the link reset simulation and its bad input; lock and design of the spares and release 2.0 configurations |

Built files go to `build/`, which is not committed. The flow repeats its
results exactly only at one thread count, so release 1.5 is pinned at 8
threads and release 2.0 at 7.

Releases 1.1 to 1.3 were built as an ECO, a spare-cell stage and a
metal-only change on the release 1.0 layout. Their patches (`eco/`), stage
scripts (`flow/eco` apart from its image script, `flow/park_clip`,
`flow/spares/check_base.sh`), configurations
(`signoff/fpr_engine_holdoff*.toml`, `signoff/fpr_engine_park_clip*.toml`),
checksums and committed views (`views/holdoff`, `views/park_clip`) stay in
the tree, outside the build and CI. They run at commit fe1e94e, whose README and
[doc/releases.rst](doc/releases.rst) give their make targets.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking top-level testbench, and the bench of the link reset simulation |
| `model/` | reference model and golden-data generator |
| `flow/` | constraints by mode and flow scripts by stage, with the spares stage in `flow/spares`, release 2.0's settings and region figures in `flow/compact`, and the stages of releases 1.1 and 1.3 in `flow/eco` and `flow/park_clip` |
| `signoff/` | sign-off configurations (the layout without spares, release 1.5 with its spares, release 2.0, and releases 1.1 and 1.3 for commit fe1e94e), limits and the pending list |
| `eco/` | releases 1.1 and 1.3 as patches to the release 1.0 RTL and testbench, and the checksums of the release 1.0, 1.1 and 1.2 netlists and layouts, for commit fe1e94e |
| `doc/` | specification, interface, design review, integration notes, power note and releases |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
| `scripts/` | the project's own checks, the spare coverage check and the link reset simulation among them |
| `views/` | LEF and Liberty views of the layout without spares, and in `views/spares` the Liberty views of release 1.5 with its spare listing and candidate clock table, copies of the ones that `make views`, `make spares-views` and `make spares-tables` build, which sign-off's `rebuilt` check compares; `views/compact` holds release 2.0's, and `views/holdoff` and `views/park_clip` those of releases 1.1 and 1.3 |
