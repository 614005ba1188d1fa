# fpr_engine

`fpr_engine` is the spread-spectrum capacitive fingerprint readout engine of an
under-glass sensor chip, hardened as one flat macro in IHP SG13G2. It drives
the rows of a 126 by 96 array with code sequences, deconvolves the column
samples in parallel MAC lanes (16 planned), corrects every pixel with its own
offset and gain, and hops once per frame to the quietest of eight code sets.
The datapath runs on `core_clk` at 100 MHz and the AHB-Lite host port on `hclk`
at 50 MHz, with six kit SRAMs and about 32,000 cells.

![Placed layout of fpr_engine](doc/images/placed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `core_clk` setup, slow corner (1.08 V, 125 C) | 100 MHz, slack at least 0 | not measured yet | |
| `core_clk` hold, slow and fast corners | slack at least 0 | not measured yet | |
| `hclk` setup and hold | 50 MHz, slack at least 0 | not measured yet | |
| Port budgets (outside) | `afe_` 4.5 ns, `pix_` 4.0 ns, `ahb_` 10 ns | not measured yet | |
| Latency, last beat to first pixel | at most 80 cycles | not measured yet | |
| Band cycles at full load | at most 4,032 | not measured yet | |
| Clock insertion delay, slow | at most 2.7 ns | not measured yet | |
| Clock skew, slow | within 0.6 ns | not measured yet | |
| Flops behind clock gates | at least 90% | not measured yet | |
| Idle power, share of full load | at most 15% | not measured yet | |
| Partial-load power, share of full load | at most 35% | not measured yet | |
| Static IR drop per rail | within 2% | not measured yet | |
| Outline | about 1.6:1, 54% starting utilization | not measured yet | |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | not measured yet | |
| Cells | about 32,000 | not measured yet | |
| Macros placed | 6 | not measured yet | |

## Status

The design is not signed off. The specification, the interface and the design
review are written. The RTL, the testbench, the reference model and the flow
are in progress, and no layout exists yet.

Commit: not recorded yet.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, memories, floorplan, clocking, power grid and timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, address map and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supplies, clocks, resets and port timing for the chip |

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed on the machine) | checks the block, and its SIGNOFF PASS is the sign-off |
| OpenROAD and OpenSTA | floorplan, placement, clock tree, routing and timing |
| Yosys with its built-in `read_slang` | synthesis |
| Verilator and Icarus Verilog | testbench and four-state simulation |
| KLayout | layout views and GDS |
| Python 3 | reference model |
| IHP SG13G2 PDK in `$PDK_ROOT` | cells, SRAM macros and rules |

## Build and test

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | floorplan with macros and pins |
| `make place` | placed design |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off |
| `bash .ci/run` | the CI test, `signoff run signoff/fpr_engine.toml --only lock,design,bench` |

Built files go to `build/`, which is not committed. `make signoff` takes hours
and runs outside CI.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and golden-data generator |
| `flow/` | constraints by mode and flow scripts by stage |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `scripts/` | the project's own checks |
