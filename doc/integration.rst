Integration of fpr_engine
=========================

``fpr_engine`` is one flat hard macro in IHP SG13G2 with six SRAM macros of
the kit and one supply, VDD and VSS. It drives the rows of the sensor array
and takes the sample beats of the AFE on its west edge, streams corrected
pixels from its east edge and is reached over an AHB-Lite slave on its north
edge. The datapath runs on ``core_clk`` and the host port on ``hclk``, which
are asynchronous to each other. Function, ports and registers are given in
the Specification of fpr_engine and the Interface of fpr_engine.

The figures measured on a layout are those of the release run of commit
3258dde, in which ``make signoff`` and ``signoff run --release`` both gave
SIGNOFF PASS from a clean checkout (Whole sign-off runs, section Release
1.0 from a clean checkout of commit 3258dde). They stand in tables, and each
table names its source in that run.

Views
-----

``make views`` builds the views from the final layout into
``build/fpr_engine/views``. ``make signoff`` builds them as part of each
whole run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - View
     - File in ``build/fpr_engine/views``
     - Committed copy
     - Contents
   * - GDS
     - ``fpr_engine.gds``
     - none
     - Layout of the block, cells and SRAM macros included
   * - LEF
     - ``fpr_engine.lef``
     - ``views/fpr_engine.lef``
     - Outline, signal and supply pins, obstructions
   * - Netlist
     - ``fpr_engine.v``
     - none
     - Verilog netlist of the final layout, scan inserted, fill cells left
       out
   * - SPEF
     - ``fpr_engine_slow.spef``, ``fpr_engine_typ.spef``,
       ``fpr_engine_fast.spef``
     - none
     - Parasitics at the slow, typical and fast corners. The extraction rules
       of the kit are nominal, so the slow and fast extractions scale their
       capacitance by 1.12 and 0.88.
   * - Liberty, slow
     - ``fpr_engine_slow.lib``
     - ``views/fpr_engine_slow.lib``
     - 1.08 V, 125 C
   * - Liberty, fast
     - ``fpr_engine_fast.lib``
     - ``views/fpr_engine_fast.lib``
     - 1.32 V, cells at -40 C and SRAM macros at -55 C, the nearest fast
       views of the kit
   * - SDC
     - ``fpr_engine_func.sdc``, ``fpr_engine_shift.sdc``
     - none
     - Constraints of the ``func`` and ``shift`` modes

Each Liberty view is written in a session that has only its own corner
loaded, because with both corners loaded the fast model takes the clock to
output of the slow corner. The arcs are timed with the propagated clocks of
the block, so they include its clock insertion delay.

The LEF and both Liberty views are written by make and committed under
``views/``. The ``rebuilt`` check of sign-off compares them with the views
that each whole run builds. The GDS, the netlist and the SPEF are not
committed. In the release run the ``rebuilt`` check found the committed
views equal to the ones that the run built.

Outline
-------

The outline is frozen at the boxes below, which the settings of the flow
hold as fixed values. The Specification of fpr_engine, section Floorplan,
derives them from 54% utilization at the start and a core of about 1.6 to 1.
The margins between core and die are three rows high on the north and south
edges. The origin is the lower left corner of the die, and the long side
runs east to west.

.. list-table:: Outline, release run of commit 3258dde
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - Die
     - (0, 0) to (2,150.88, 1,353.24) um
     - final DEF
   * - Core
     - (10.08, 11.34) to (2,140.80, 1,341.90) um
     - final DEF, rows
   * - Die size and area
     - 2,150.88 x 1,353.24 um, 2,910,657 um2
     - final DEF
   * - Core size and area
     - 2,130.72 x 1,330.56 um, 2,835,051 um2
     - floorplan report
   * - Margins, west and east
     - 10.08 um each
     - final DEF
   * - Margins, south and north
     - 11.34 um each, three rows of 3.78 um
     - final DEF
   * - Core aspect
     - 1.601 to 1
     - ``make check-outline``
   * - Utilization, floorplan and routed
     - 54.06% and 61.8%
     - floorplan report, ``make check-outline``
   * - Signal pin shape
     - 0.20 um wide, 0.72 um deep from the die edge
     - final DEF

.. figure:: images/layout.png
   :width: 100%

   Final layout of the release run of commit 3258dde. The band
   buffers are on the west edge, the code table at north centre and the
   calibration column on the east edge.

Signal pins
-----------

Pins on the west and east edges are on Metal3 and pins on the north edge on
Metal2, apart from three scan outputs on Metal4. The south edge has no pin.
Along the west and east edges a place is given as y, along the north edge as
x, both at the centre of the pin.

.. list-table:: Signal pins by group, release run of commit 3258dde (PINS of the final DEF)
   :header-rows: 1
   :widths: 30 8 10 20 32

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``afe_in_*``
     - 51
     - west
     - Metal3
     - y 656.04 to 698.04
   * - ``afe_row_*``
     - 68
     - west
     - Metal3
     - y 432.60 to 489.72
   * - ``afe_col_band[2:0]``
     - 3
     - west
     - Metal3
     - y 430.92 to 442.68
   * - ``pix_*``
     - 19
     - east
     - Metal3
     - y 475.44 to 490.56
   * - ``ahb_*``
     - 90
     - north
     - Metal2
     - x 831.36 to 916.80
   * - ``core_clk``
     - 1
     - north
     - Metal2
     - x 1,241.28
   * - ``hclk``
     - 1
     - north
     - Metal2
     - x 1,239.36
   * - ``core_rst_n``
     - 1
     - north
     - Metal2
     - x 1,240.32
   * - ``hresetn``
     - 1
     - north
     - Metal2
     - x 1,238.40
   * - ``scan_*``
     - 12
     - north
     - Metal2 (9), Metal4 (3)
     - x 1,234.56 to 1,433.28

The ``afe_in_`` pins sit at the mouth of the channel between the band
buffers, the ``afe_row_`` and ``afe_col_band`` pins below the lower band
buffer, and the ``pix_`` pins at the east end of the lower calibration
channel. The ``ahb_`` pins are west of the code table, and the clock, reset
and scan pins east of it. Each of the three scan outputs on Metal4 shares
its x with a pin on Metal2.

.. list-table:: Clock, reset and scan pins, release run of commit 3258dde (PINS of the final DEF)
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - Layer
     - x (um)
   * - ``scan_out[1]``
     - Metal2
     - 1,234.56
   * - ``scan_out[3]``
     - Metal4
     - 1,234.56
   * - ``scan_out[0]``
     - Metal2
     - 1,235.52
   * - ``scan_out[4]``
     - Metal4
     - 1,235.52
   * - ``scan_mode``
     - Metal2
     - 1,236.48
   * - ``scan_out[2]``
     - Metal4
     - 1,236.48
   * - ``scan_en``
     - Metal2
     - 1,237.44
   * - ``hresetn``
     - Metal2
     - 1,238.40
   * - ``hclk``
     - Metal2
     - 1,239.36
   * - ``core_rst_n``
     - Metal2
     - 1,240.32
   * - ``core_clk``
     - Metal2
     - 1,241.28
   * - ``scan_in[4]``
     - Metal2
     - 1,429.44
   * - ``scan_in[3]``
     - Metal2
     - 1,430.40
   * - ``scan_in[2]``
     - Metal2
     - 1,431.36
   * - ``scan_in[1]``
     - Metal2
     - 1,432.32
   * - ``scan_in[0]``
     - Metal2
     - 1,433.28

The AFE must return the beats of each chip with the marks that the chip was
strobed with, as the Interface of fpr_engine, section AFE timing, requires.
Neither the ingress nor the pixel stream takes back-pressure. The bursts of
the pixel stream and the spacing of its bands are given in the Specification
of fpr_engine, sections Decoder and Latency and throughput. A host transfer
takes wait states while it crosses to ``core_clk`` and back (Interface of
fpr_engine, section Host interface).

Supplies
--------

The supply pins are the vertical TopMetal1 straps of the grid, VDD and VSS
in turn across the whole core. The chip joins them from its own TopMetal2
grid. Signals are routed on Metal2 to Metal5, and the grid uses Metal1,
Metal5 and TopMetal1. Nothing of the block is drawn on TopVia2 or TopMetal2,
so that layer is left to the chip, including its spacing rules. In the run
of commit 3258dde ``make check-top-metal`` found no TopVia2 or TopMetal2
shape in the database, the GDS or the LEF.

.. list-table:: Supply pins, release run of commit 3258dde (PINS of the final DEF)
   :header-rows: 1
   :widths: 10 14 10 12 24 10 20

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres, x (um)
     - Pitch (um)
     - Extent, y (um)
   * - VDD
     - TopMetal1
     - 42
     - 3.0
     - 47.88 to 2,114.28
     - 50.4
     - 11.12 to 1,342.12
   * - VSS
     - TopMetal1
     - 43
     - 3.0
     - 22.68 to 2,139.48
     - 50.4
     - 10.71 to 1,342.53

The grid is made by the power grid stage of the flow. Pitches are those of
one net, and VDD and VSS alternate at half the pitch. Offsets are measured
from the lower left corner of the core to the centre of a strap. The macros'
VDDARRAY! pins are joined to VDD.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 22 14 12 16 14 22

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Joined to
   * - Metal1
     - horizontal
     - 0.44
     - 7.56 (two rows)
     - on the rows
     - cell supply pins, TopMetal1 through via stacks
   * - Metal5, core
     - horizontal
     - 2.2
     - 83.16 (22 rows)
     - 35.91 (9.5 rows)
     - TopMetal1
   * - Metal5, over the macros
     - horizontal
     - 2.2
     - 30.0
     - 7.5
     - the macros' Metal4 supply pins, TopMetal1
   * - TopMetal1
     - vertical
     - 3.0
     - 50.4
     - 12.6
     - Metal1, Metal5, TopMetal2 of the chip

A static drop of 2% is allowed on each rail (Specification of
fpr_engine, section Power grid). The analysis of sign-off holds each
TopMetal1 pin shape at the ideal supply, so the figures below are the drop
inside the block, and the drop of the chip down to the straps adds to them.

.. list-table:: Static IR drop, release run of commit 3258dde (sign-off ``ir``)
   :header-rows: 1
   :widths: 10 14 16 10 50

   * - Rail
     - Drop (mV)
     - Of 1.2 V
     - Limit
     - Worst at
   * - VDD
     - 0.487
     - 0.04%
     - 2%
     - delaybuf_2_hclk, (1,219.92, 1,331.07) um
   * - VSS
     - 0.491
     - 0.04%
     - 2%
     - delaybuf_2_hclk, (1,219.92, 1,333.95) um

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - 100 MHz
     - 25 MHz
     - Datapath, code table, calibration memory, band buffers and scan
       chains 0 to 3
   * - ``hclk``
     - 50 MHz
     - 25 MHz
     - AHB-Lite port and scan chain 4, asynchronous to ``core_clk``

The registers of the block see a clock at its pin plus the insertion delay
in the table below. The port budgets are counted from the mean arrival at
these registers, and the Liberty views carry the insertion delay inside
their arcs. To clock the registers of the block in step with the flops of
the chip, the clock tree of the chip must reach each clock pin of the block
earlier than those flops by the mean arrival at the corner in question. The
figures below leave out the 5% derates of the constraints.

.. list-table:: Clock arrival at the registers, release run of commit 3258dde (``make check-clock-tree``, mean from sign-off ``clocks``)
   :header-rows: 1
   :widths: 12 9 10 12 12 15 13 17

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest, insertion delay (ns)
     - Register skew (ns)
     - Skew with macro pins at their lead (ns)
   * - ``core_clk``
     - slow
     - 5,708
     - 1.681
     - 1.902
     - 2.209
     - 0.528
     - 0.528
   * - ``core_clk``
     - fast
     - 5,708
     - 0.729
     - 0.830
     - 0.926
     - 0.198
     - 0.198
   * - ``hclk``
     - slow
     - 90
     - 0.973
     - 0.998
     - 1.031
     - 0.058
     - no macro
   * - ``hclk``
     - fast
     - 90
     - 0.420
     - 0.427
     - 0.470
     - 0.050
     - no macro

The insertion delay is limited to 2.7 ns and the skew to 0.6 ns at the
slow corner (Specification of fpr_engine, section Clock tree and gating). The clock pin of each SRAM macro is taken ahead of the registers on
purpose, by a lead planned at 0.5 ns at the slow corner, so that the macros'
read fits the period (Specification of fpr_engine, section Read path). The
lead needs nothing from the chip, but it makes a macro clock pin the
earliest sink of ``core_clk``. The last column above counts each macro clock
pin later by the planned lead, which at the fast corner is scaled with the
registers' mean arrival.

The final clock report of the flow gives the lead of each macro over the
mean register arrival. Its figures include the 5% late derate of the
constraints, so they are about 5% above those of the clock tree check.

.. list-table:: Macro clock pins, release run of commit 3258dde (final clock report of the flow, ``func`` mode, with the 5% late derate)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Macro clock pin
     - Arrival, slow (ns)
     - Lead, slow (ns)
     - Arrival, fast (ns)
     - Lead, fast (ns)
   * - ``u_band_ram0.u_macro/A_CLK``
     - 1.687
     - 0.310
     - 0.714
     - 0.157
   * - ``u_band_ram1.u_macro/A_CLK``
     - 1.575
     - 0.422
     - 0.691
     - 0.180
   * - ``u_cal_ram0.u_macro/A_CLK``
     - 1.497
     - 0.500
     - 0.653
     - 0.219
   * - ``u_cal_ram1.u_macro/A_CLK``
     - 1.500
     - 0.497
     - 0.653
     - 0.218
   * - ``u_cal_ram2.u_macro/A_CLK``
     - 1.504
     - 0.493
     - 0.655
     - 0.216
   * - ``u_table_ram.u_macro/A_CLK``
     - 1.441
     - 0.555
     - 0.629
     - 0.243
   * - register mean, for reference
     - 1.997
     -
     - 0.871
     -

The lead of ``u_band_ram0`` is 0.31 ns at the slow corner, short of the
planned 0.5 ns (Register skew on the routed layout, in the run records).
Its read and write paths meet setup and hold at every corner.

Resets
------

Both resets are active low. Each must be held for at least 80 ns with both
clocks running, which is four ``hclk`` cycles and eight ``core_clk`` cycles,
so both clocks must run during power-on reset. The resets may be applied
alone or together. What each one clears is given in the Specification of
fpr_engine, section Resets, and the outcome for a transfer in flight in the
Interface of fpr_engine, section Requests that meet.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - Timing
     - Effect when asserted alone
   * - ``core_rst_n``
     - Asynchronous. Taken through a two-flop synchronizer on ``core_clk``
       in both edges, so no register or macro input changes between clock
       edges when it asserts.
     - Every core register is cleared and the active set becomes 0. The
       macros are deselected and keep their contents. Row outputs and
       ``pix_valid`` go low, and the ingress ignores beats until the first
       frame mark. The host port keeps running and answers ERROR until it
       has seen the core leave reset, and a transfer in flight ends with
       ERROR.
   * - ``hresetn``
     - Asserted at any time, released on a rising edge of ``hclk`` within
       the AHB-Lite input budget of 10 ns.
     - The AHB-Lite side is reset at once, with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY. The core side of the link is reset on
       ``core_clk`` through its own synchronizer and cancels an access that
       it has not performed yet. The rest of the core runs on. The first
       transfer after the release is accepted and waits until the core side
       of the link has left reset.

With ``scan_mode`` at 1 the reset synchronizers are bypassed, and both reset
ports drive their registers directly (see Scan).

Port timing
-----------

Every port was closed against the outside budgets of the Specification of
fpr_engine, sections Port budgets and Modes and uncertainty. A budget is
counted from the mean clock arrival at the registers of the block, and each
minimum outside delay is 0. Inputs are driven by sg13g2_buf_2 and outputs
load 15 fF. The setup uncertainty is 300 ps on ``core_clk`` and 600 ps on
``hclk``, the hold uncertainty 50 ps on both, and 5% derates, early and
late, apply to cells and nets at every corner.

.. list-table:: Outside budgets
   :header-rows: 1
   :widths: 18 30 10 14 14 14

   * - Interface
     - Ports
     - Direction
     - Clock
     - Func (ns)
     - Shift (ns)
   * - AFE samples
     - ``afe_in_*``
     - in
     - ``core_clk``
     - 4.5
     - 10
   * - AFE rows
     - ``afe_row_*``, ``afe_col_band``
     - out
     - ``core_clk``
     - 4.5
     - 10
   * - Pixel stream
     - ``pix_*``
     - out
     - ``core_clk``
     - 4.0
     - 10
   * - AHB-Lite
     - ``ahb_*``
     - in, out
     - ``hclk``
     - 10
     - 10
   * - Host reset
     - ``hresetn``
     - in
     - ``hclk``
     - 10
     - 10
   * - Scan, chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``core_clk``
     - 2.0
     - 10
   * - Scan, chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - ``hclk``
     - 2.0
     - 10

The scan ports carry no data in ``func`` mode, but their registers still
switch, so they keep a small budget there. In ``func`` mode ``core_rst_n``
has no port budget. Its path to the first stage of its synchronizer is
bounded at 10 ns without clock latency and has no hold check. In ``shift``
mode it has the 10 ns budget of the other ``core_clk`` inputs, and both
resets are bounded at 20 ns to every register they reach.

The only crossing between the clocks is inside the block. The SDC of the
block bounds every path between ``hclk`` and ``core_clk`` at 10 ns without
clock latency and removes their hold checks (Specification of fpr_engine,
section Crossing bound). A chip analysis that reads the netlist of the block
instead of its Liberty views must keep those bounds.

A port register clocked later than the mean arrival needs that much delay in
its input path, since an input may change at the mean arrival. The port
registers are therefore kept close to the mean, and the table gives the
largest distance of their clock arrival from it.

.. list-table:: Port registers against the mean arrival, release run of commit 3258dde (sign-off ``clocks``, ``func`` mode)
   :header-rows: 1
   :widths: 14 16 16 18 18 18

   * - Clock
     - Port registers
     - Limit (ns)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 149
     - 0.5
     - 0.291
     - 0.143
     - 0.087
   * - ``hclk``
     - 90
     - 0.6
     - 0.033
     - 0.032
     - 0.043

Sign-off timed all ports in both modes at the slow, typical and fast corners
and found no violation. It reports the worst path of each kind of check, and
the final timing reports of the flow give the worst path of each clock,
neither of them by interface. The port paths among them are below, all in
``func`` mode. The port timing of the Liberty views is given under Timing
models.

.. list-table:: Worst port paths, release run of commit 3258dde
   :header-rows: 1
   :widths: 20 9 11 40 20

   * - Check
     - Corner
     - Slack (ns)
     - Path
     - Source
   * - Output setup
     - slow
     - 2.824
     - ``afe_row_park_reg`` to ``afe_row_park``
     - sign-off ``slack``
   * - Output setup
     - fast
     - 4.390
     - ``afe_row_park_reg`` to ``afe_row_park``
     - sign-off ``slack``
   * - Output hold
     - slow
     - 0.461
     - ``ahb_hrdata[10]_reg`` to ``ahb_hrdata[10]``
     - sign-off ``slack``
   * - Output hold
     - fast
     - 0.153
     - ``ahb_hrdata[6]_reg`` to ``ahb_hrdata[6]``
     - sign-off ``slack``
   * - Setup, worst of the corner
     - fast
     - 4.371
     - ``afe_in_valid`` to ``u_ingress.u_beat_gate.u_cell/GATE``
     - sign-off ``slack``
   * - Input setup, ``hclk``
     - slow
     - 6.68
     - ``ahb_haddr[9]`` to ``h_req_reg``
     - final timing report of the flow
   * - Input hold, ``hclk``
     - fast
     - 0.06
     - ``ahb_haddr[11]`` to ``h_addr[11]_reg``
     - final timing report of the flow
   * - Removal, ``hresetn``
     - slow
     - 0.799
     - ``hresetn`` to ``h_up_reg/RESET_B``
     - sign-off ``slack``
   * - Removal, ``hresetn``
     - fast
     - 0.288
     - ``hresetn`` to ``h_up_reg/RESET_B``
     - sign-off ``slack``
   * - ``core_rst_n`` bound
     - slow
     - 7.53
     - ``core_rst_n`` to ``u_core_reset.stage1_reg``
     - final timing report of the flow

Timing models
~~~~~~~~~~~~~

The Liberty views model the ports of the block as one cell. The table is
printed by ``scripts/liberty_summary.py`` from the two committed views and is
also written to ``build/fpr_engine/reports/7_views_liberty.rst`` by every
``make views``.

Models of ``fpr_engine``: slow, ``fpr_engine_slow.lib``, 1.08 V, 125.0 C; fast, ``fpr_engine_fast.lib``, 1.32 V, -40.0 C.
Each cell gives slow / fast. Setup and hold are the largest constraint of any port of the row.
Each output's clock to output arc is its latest path; the columns give the fastest and the
slowest port of the row at a 15 fF load.

.. list-table:: Port timing
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Pin capacitance, largest (fF)
     - Setup (ns)
     - Hold (ns)
     - Clock to output, fastest port (ns)
     - Clock to output, slowest port (ns)
   * - AFE inputs
     - ``afe_in_band_start``, ``afe_in_data[47:0]``, ``afe_in_frame_start``, ``afe_in_valid``
     - ``core_clk``
     - 17.1 / 14.2
     - 0.229 / -0.081
     - 1.126 / 0.558
     - n/a
     - n/a
   * - AFE outputs
     - ``afe_col_band[2:0]``, ``afe_row_band_start``, ``afe_row_drive[62:0]``, ``afe_row_frame_start``, ``afe_row_group``, ``afe_row_park``, ``afe_row_strobe``
     - ``core_clk``
     - 11.2 / 8.8
     - n/a
     - n/a
     - 2.444 / 1.066
     - 4.130 / 1.592
   * - Pixel outputs
     - ``pix_band[3:0]``, ``pix_band_start``, ``pix_data[11:0]``, ``pix_frame_start``, ``pix_valid``
     - ``core_clk``
     - 8.2 / 6.4
     - n/a
     - n/a
     - 2.934 / 1.223
     - 4.280 / 1.638
   * - AHB-Lite inputs
     - ``ahb_haddr[15:0]``, ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize[2:0]``, ``ahb_htrans[1]``, ``ahb_hwdata[31:0]``, ``ahb_hwrite``
     - ``hclk``
     - 25.9 / 21.2
     - 1.520 / 0.507
     - 0.589 / 0.251
     - n/a
     - n/a
   * - AHB-Lite inputs
     - ``ahb_htrans[0]``
     - none (no arcs)
     - 0.0 / 0.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - AHB-Lite outputs
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - 19.5 / 15.3
     - n/a
     - n/a
     - 1.458 / 0.619
     - 1.971 / 0.810
   * - Core reset
     - ``core_rst_n``
     - ``core_clk``
     - 5.5 / 5.1
     - -1.586 / -0.675
     - n/a
     - n/a
     - n/a
   * - Host reset
     - ``hresetn``
     - ``hclk``
     - 4.7 / 4.2
     - 1.944 / 0.697
     - -0.050 / 0.006
     - n/a
     - n/a
   * - Scan inputs
     - ``scan_in[3:0]``
     - ``core_clk``
     - 5.4 / 5.0
     - -0.111 / -0.202
     - 1.159 / 0.535
     - n/a
     - n/a
   * - Scan inputs
     - ``scan_in[4]``
     - ``hclk``
     - 3.8 / 3.8
     - 0.312 / 0.026
     - -0.112 / 0.050
     - n/a
     - n/a
   * - Scan inputs
     - ``scan_en``, ``scan_mode``
     - none (no arcs)
     - 19.2 / 19.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Scan outputs
     - ``scan_out[3:0]``
     - ``core_clk``
     - 4.1 / 3.2
     - n/a
     - n/a
     - 2.652 / 1.102
     - 3.426 / 1.373
   * - Scan outputs
     - ``scan_out[4]``
     - ``hclk``
     - 2.3 / 1.8
     - n/a
     - n/a
     - 2.106 / 0.824
     - 2.220 / 0.864
   * - Supplies
     - ``VDD``, ``VSS``
     - none (no arcs)
     - 0.0 / 0.0
     - n/a
     - n/a
     - n/a
     - n/a

.. list-table:: Clock insertion delay in the models
   :header-rows: 1

   * - Clock
     - Pin capacitance (fF)
     - Shortest (ns)
     - Longest (ns)
   * - ``core_clk``
     - 19.7 / 21.3
     - 1.283 / 0.565
     - 2.119 / 0.894
   * - ``hclk``
     - 19.4 / 21.1
     - 0.861 / 0.371
     - 1.001 / 0.460

The models are written with the ``func`` constraints and the extracted
parasitics of the final layout. The chip's timing should not rely on them
for the following:

- Shift mode. ``scan_en`` and ``scan_mode`` are held at 0 and have no arcs.
  Shift timing needs the netlist, the SPEF and ``fpr_engine_shift.sdc``.
- Paths inside the block. Register to register paths, the SRAM paths and the
  crossing between ``hclk`` and ``core_clk`` are not modelled.
- Early clock to output. Each output arc is its latest path, so a hold check
  at a receiving flop of the chip reads optimistic (``pix_data[0]`` at the
  slow corner: 3.86 ns in the model, 3.69 ns on its earliest path).
- Derates and uncertainty. The arcs carry none, and the chip applies its
  own. The block's clock tree is inside every arc, and the clock pins carry
  minimum and maximum clock tree path arcs that must not be added again.
- Input slew. Setup and hold are single values at an ideal input and clock
  slew.
- Design rules. The models have no max_transition, max_capacitance or
  max_fanout. The output tables span 1 to 300 fF. An output's pin
  capacitance is the block's own port net, up to 36 fF.
- Supplies. VDD and VSS are listed as plain untimed input pins without
  pg_pin groups. The LEF gives them as power and ground pins, and the
  netlist has no supply ports.
- Resets. ``core_rst_n`` has only the setup arc of its 10 ns bound, and its
  assertion is asynchronous. ``hresetn`` is checked on its release only.
- ``ahb_htrans[0]`` is not read and has no arc.
- The fast model mixes cells at -40 C with SRAM views at -55 C, the kit's
  nearest fast views, and its header gives -40 C. There is no typical model.
- The area attribute is the sum of the instance areas, not the outline, and
  the writer leaves the semicolon off that line.

Power
-----

The power at the three loads is given in the power note, Power of
fpr_engine, which also defines the loads' runs and windows. The figures are
at the typical corner (1.2 V, 25 C) on the final netlist with extracted
typical parasitics.

.. list-table:: Power, release run of commit 3258dde (``make check-power``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Load
     - Standard cells (mW)
     - Macros (mW)
     - Ratio to full load
   * - Full load
     - 30.84
     - 1.002
     -
   * - Idle
     - 3.71
     - 0.003
     - 12.0%
   * - Partial load
     - 8.27
     - 0.021
     - 26.8%

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in test. Bypasses the reset synchronizers, so the reset ports drive
       the registers directly.
   * - ``scan_en``
     - 1 during shift. Opens every clock gate and selects the scan inputs.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - Chains 0 to 3, on ``core_clk``
   * - ``scan_in[4]``, ``scan_out[4]``
     - Chain 4, on ``hclk``

In functional use ``scan_mode`` and ``scan_en`` must be tied to 0. Every
flop of the block is on a chain, and no chain mixes clocks. The chains are
stitched after global placement, each in a loop over its strip of the core
that starts and ends by the scan pins, and no chain ends on the first stage
of a synchronizer.

.. list-table:: Scan chains, release run of commit 3258dde (chain listing of the stitch stage, ``make check-scan``)
   :header-rows: 1
   :widths: 14 20 16 25 25

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - ``core_clk``
     - 1,427
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``core_clk``
     - 1,427
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``core_clk``
     - 1,427
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``core_clk``
     - 1,427
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``hclk``
     - 90
     - ``scan_in[4]``
     - ``scan_out[4]``

In that run ``make check-scan`` shifted a pattern through each chain of the
final netlist and found each one intact.

The ``shift`` mode (``fpr_engine_shift.sdc``) runs both clocks at 25 MHz
with ``scan_mode`` and ``scan_en`` held at 1. Every port has 10 ns outside
on its own clock, and the crossing bounds of 10 ns stay as in ``func`` mode,
because the same wires carry them. Through the bypass both
resets reach the registers of the other clock too. The tester must therefore
hold both resets inactive while it shifts and change them only with the
clocks stopped, which is why the reset paths of this mode carry only the
bound given under Port timing.

The SRAM macros are not on the chains, and their BIST ports are tied off
inside the block. The code table and the calibration memory can be written
and read over AHB-Lite, while the band buffers are reached only through the
sample path.

Release 1.1
-----------

Release 1.1 adds the hop hold-off (Interface of fpr_engine, section Release
1.1) as an ECO on the release 1.0 layout. Outline, pins, macros, power grid,
clock tree and every cell outside the changed logic are those of release
1.0, so the abstract is unchanged: the LEF that ``make eco-views`` writes is
the committed ``views/fpr_engine.lef`` byte for byte, and sign-off's
``rebuilt`` check compares them. The SDC of both modes is unchanged too. The
GDS, the netlist, the SPEF of all three corners and both Liberty models are
new (``build/fpr_engine_holdoff/views``), and the models are committed in
``views/holdoff``.

The models differ from release 1.0's at the host port, where the decode of
0x060 lengthens the paths from the address, and by a few picoseconds
elsewhere, where rerouted nets changed their neighbours' loads. The figures
below are those of ``scripts/liberty_summary.py`` on both sets of models,
slow / fast, in ns.

.. list-table:: Port timing that moved by more than 10 ps
   :header-rows: 1

   * - Interface
     - Figure
     - Release 1.0
     - Release 1.1
   * - AHB-Lite inputs
     - setup
     - 1.520 / 0.507
     - 1.604 / 0.534
   * - AHB-Lite inputs
     - hold
     - 0.589 / 0.251
     - 0.565 / 0.247
   * - AHB-Lite outputs
     - clock to output, slowest port
     - 1.971 / 0.810
     - 2.011 / 0.820

Every other figure of the port timing tables moved by 6 ps or less, the
clock insertion delays by 3 ps or less, and no pin capacitance by more than
0.1 fF. The host's 10 ns budget on each side of the AHB-Lite port is met as
before. Software of release 1.0 runs unchanged, because HOP_HOLDOFF resets
to 0, and with FRAMES at 0 the engine behaves as release 1.0.

Release 1.2
-----------

Release 1.2 adds 100 clusters of spare cells to the release 1.1 layout
(Specification of fpr_engine, section Release 1.2: spare cells). The
function, the SDC of both modes and the abstract are those of release 1.1:
the LEF that ``make spares-views`` writes equals ``views/fpr_engine.lef``
byte for byte, and sign-off's ``rebuilt`` check compares them. The GDS, the
netlist, the SPEF of all three corners and both Liberty models are new
(``build/fpr_engine_spares/views``). The models, the spare listing and the
candidate clock table are committed in ``views/spares``.

The models differ from release 1.1's only where the router moved nets beside
the spares. The figures below are those of ``scripts/liberty_summary.py`` on
both sets of models, slow / fast, in ns.

.. list-table:: Port timing that moved by more than 5 ps
   :header-rows: 1

   * - Interface
     - Figure
     - Release 1.1
     - Release 1.2
   * - AFE outputs
     - clock to output, slowest port
     - 4.127 / 1.589
     - 4.145 / 1.595
   * - AFE inputs
     - hold
     - 1.122 / 0.560
     - 1.131 / 0.560

Every other figure of the port timing tables moved by 3 ps or less.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later logic fix on this layout uses the spares and changes only Metal1 to
Metal5 and Via1 to Via4. The base layers (wells, active, poly, implants and
contacts), TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as they are, and so
do the power grid's stripes and vias on Metal1 and Metal5, the pins and the
outline. The abstract and the chip's grid connection are therefore unchanged
by such a fix.

The fix cuts the wires that it replaces, cuts the tie of each spare input that
it uses, and connects the spares within Metal1 to Metal5. The rules for
clocks, resets and scan are those of the specification's section on spare
cells: a spare gate or register takes its clock from the nets that
``views/spares/spare_clocks.txt`` lists for its cluster, with that table
regenerated on the changed layout, and a register put into use joins the
nearest chain. A functional fix changes the netlist and the logic, so its
``[frozen]`` table keeps only what metal alone leaves as it is:
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with the spares that it puts into use as the only
exceptions, and ``layers`` naming TopVia1, TopMetal1, TopVia2 and TopMetal2.
Release 1.3 is signed off so.

Release 1.3
-----------

Release 1.3 parks the rows whenever no band chip is driven and adds FLAGS
bit 8, CLIPPED (Interface of fpr_engine, section Release 1.3). It is a
metal-only change of the release 1.2 layout: only Metal1 to Metal5 and Via1
to Via4 differ, so the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2
masks of release 1.2 stay in use. The LEF equals ``views/fpr_engine.lef``
byte for byte, and the SDC of both modes is release 1.2's. The GDS, the
netlist, the SPEF of all three corners and both Liberty models are new
(``build/fpr_engine_park_clip/views``). The models, the binding listing and
the scan chain listing are committed in ``views/park_clip``.

The models differ from release 1.2's where the changed nets run: the leaf of
the clock tree that the new register joined, the scan chain that it was
stitched into and the nets beside the new wiring. The figures below are
those of ``scripts/liberty_summary.py`` on both sets of models, slow / fast,
in ns.

.. list-table:: Port timing that moved by more than 5 ps
   :header-rows: 1

   * - Interface
     - Figure
     - Release 1.2
     - Release 1.3
   * - AFE inputs
     - setup / hold
     - 0.225 / -0.083, 1.131 / 0.560
     - 0.208 / -0.090, 1.132 / 0.567
   * - AFE outputs
     - clock to output, fastest port
     - 2.448 / 1.068
     - 2.467 / 1.076
   * - Scan inputs (``core_clk``)
     - setup / hold
     - -0.113 / -0.204, 1.149 / 0.532
     - -0.132 / -0.211, 1.157 / 0.535
   * - Scan outputs (``core_clk``)
     - clock to output, slowest port
     - 3.429 / 1.375
     - 3.447 / 1.382
   * - ``core_clk`` insertion in the models
     - shortest / longest
     - 1.286 / 0.568, 2.121 / 0.895
     - 1.294 / 0.571, 2.137 / 0.902

Every other figure of the port timing tables moved by 3 ps or less.

AFE
~~~

``afe_row_park`` is now high in the frame gap, in the wait at a frame
boundary and while the sequencer is stopped, as well as in the listen slot,
and the drive word is 0 whenever it is high. The AFE can therefore park its
row drivers on this pin alone instead of decoding the strobes. The pin is
still low while the core is in reset, because its register keeps its
release 1.0 cell, which resets to 0. It rises at the third rising
``core_clk`` edge at which ``core_rst_n`` is seen high and falls at the
second edge at which it is seen low. An AFE that must park its rows during
reset as well has to combine ``afe_row_park`` with ``core_rst_n``, since the
drive word is 0 then too.

Host
~~~~

FLAGS bit 8 (CLIPPED, write 1 to clear) is set when correction saturates a
pixel to 0 or 4095. Software that reads FLAGS after a frame can use it to
lower a gain or raise SHIFT. Writes of 0 to bit 8 keep it, so the usual
read, then write back the bits that were read, clears it together with the
other flags. Software written for release 1.2 that compares FLAGS with 0
must mask bit 8.

Later fixes
~~~~~~~~~~~

Release 1.3 used 40 of the 2,200 spares (``views/park_clip/binding.txt``).
The rule for a further fix is the one above, on the release 1.3 layout, with
the spares of that listing and those set aside in
``flow/park_clip/avoid.txt`` left out.

Release 1.4
-----------

Release 1.4 is release 1.3's function with four faults mended (Design
review of fpr_engine, section Release 1.4), laid out afresh at release
1.0's outline. Ports, pin edges and pin order, the LEF, the SDC of both
modes, the port budgets, the clocks, the supplies and the grid's figures are
release 1.3's. Its tree was new, so the arrival at the registers moved
(Releases of fpr_engine, section Release 1.4). It was handed off with
release 1.2's spares, numbered anew.

For the chip, the mends change what is seen at the ports in three places:

* After a core reset the decoder's kernel is zero until a set is loaded,
  so a band decoded before any load gives the correction of d = 0 in every
  pixel instead of the last set's deconvolution.
* A transfer held in wait states after ``hresetn``, because the link is not
  up yet, ends with ERROR if the core is reset during the wait.
* A code table write is answered one ``core_clk`` cycle later than in
  release 1.3, at the edge that writes the memory.

The host must drive IDLE while ``hresetn`` is asserted, as AHB-Lite
requires, because the held request no longer clears with the reset.

Release 1.5
-----------

Release 1.5 is release 1.4's function with one fault mended (Design review
of fpr_engine, section Release 1.5), laid out afresh at release 1.0's
outline. Ports, pin edges and pin order, the LEF (byte for byte
``views/fpr_engine.lef``), the SDC of both modes, the port budgets, the
clocks, the supplies and the grid's figures are release 1.4's. ``make
views`` builds its views into ``build/fpr_engine/views``, and both Liberty
models in ``views/`` are those of its layout, which ``signoff run
signoff/fpr_engine.toml`` signed off (Releases of fpr_engine, section
Release 1.5).

Its tree is new, so the arrival at the registers moved. The chip's tree
must reach each clock pin earlier than its own flops by the mean arrival
below, at the corner in question. The figures leave out the 5% derates of
the constraints.

.. list-table:: Clock arrival at the registers of release 1.5 (``make check-clock-tree`` on ``build/fpr_engine``, mean from sign-off ``clocks``)
   :header-rows: 1
   :widths: 12 9 10 12 12 15 13

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest, insertion delay (ns)
     - Register skew (ns)
   * - ``core_clk``
     - slow
     - 5,721
     - 1.689
     - 1.898
     - 2.158
     - 0.469
   * - ``core_clk``
     - fast
     - 5,721
     - 0.744
     - 0.831
     - 0.921
     - 0.177
   * - ``hclk``
     - slow
     - 93
     - 0.902
     - 0.943
     - 0.980
     - 0.078
   * - ``hclk``
     - fast
     - 93
     - 0.393
     - 0.409
     - 0.419
     - 0.027

The typical corner's means are 1.219 ns (``core_clk``) and 0.604 ns
(``hclk``).

Release 1.5 is handed off with its spares: ``make spares-gds spares-views
spares-tables`` adds 2,178 spare cells in 99 clusters to this layout by the
rules of release 1.2, and ``signoff run signoff/fpr_engine_spares.toml``
signed that layout off. Its LEF equals ``views/fpr_engine.lef``. Its
Liberty models, spare listing and candidate clock table are committed in
``views/spares``, and replace release 1.4's there. The clusters are
numbered anew, so a metal-only change on release 1.5 takes its spares from
that listing, by the rules of the section Release 1.2 above.

For the chip, the mend changes one thing at the ports: a calibration write
is answered three ``core_clk`` cycles earlier than in release 1.4, at the
edge that writes the memory, so a write that a core reset meets is either
performed and answered OKAY, or answered ERROR and not performed.

The hold margin of the ``afe_`` inputs against their minimum budget of 0 ns
is small at the fast corner: sign-off reads +0.019 ns on ``afe_in_data[45]``
to its ingress register.

Release 2.0
-----------

Release 2.0 is release 1.3's function in a new layout with a die of 85% of
release 1.0's area (Specification of fpr_engine, section Release 2.0:
smaller outline). Ports, pin edges and pin order, the SDC of both modes, the
port budgets, the clocks, the supplies and the grid's figures are those of
release 1.3. Its views are built by ``make compact-views`` into
``build/fpr_engine_compact/views``, and the LEF, both Liberty models, the
spare listing, the candidate clock table and the scan chain listing are to
be committed in ``views/compact``.

Release 2.0 is not signed off yet. Its routed clock tree now meets the skew
and insertion limits (0.464 and 2.175 ns at the slow corner on the final
layout of its base), but that layout misses setup by up to 0.038 ns at the
slow corner and its spares are not placed (Runs, record Release 2.0 clock
tree: the clock wire estimate and tree-only ECO rounds), so its views have
not been built. The figures below are those of its floorplan, which the later
stages do not move.

.. list-table:: Outline of release 2.0, from its settings and the routed database
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - Die
     - (0, 0) to (1,982.88, 1,247.40) um
     - ``flow/compact/settings.tcl``
   * - Core
     - (10.08, 11.34) to (1,972.80, 1,236.06) um
     - ``flow/compact/settings.tcl``, rows
   * - Die size and area
     - 1,982.88 x 1,247.40 um, 2,473,444 um2
     - floorplan
   * - Core size and area
     - 1,962.72 x 1,224.72 um, 2,403,782 um2
     - floorplan report
   * - Margins
     - 10.08 um west and east, 11.34 um south and north, as release 1.0
     - floorplan
   * - Core aspect
     - 1.603 to 1
     - ``make compact-check-floorplan``
   * - Utilization at the floorplan
     - 63.9%
     - floorplan report

.. list-table:: Signal pins of release 2.0 by group (routed database of the second floorplan)
   :header-rows: 1
   :widths: 30 8 10 20 32

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``afe_in_*``
     - 51
     - west
     - Metal3
     - y 591.36 to 633.36
   * - ``afe_row_*``
     - 68
     - west
     - Metal3
     - y 379.68 to 436.80
   * - ``afe_col_band[2:0]``
     - 3
     - west
     - Metal3
     - y 378.00 to 389.76
   * - ``pix_*``
     - 19
     - east
     - Metal3
     - y 460.32 to 475.44
   * - ``ahb_*``
     - 90
     - north
     - Metal2
     - x 746.88 to 832.32
   * - ``core_clk``
     - 1
     - north
     - Metal2
     - x 1,176.00
   * - ``hclk``
     - 1
     - north
     - Metal2
     - x 1,174.08
   * - ``core_rst_n``
     - 1
     - north
     - Metal2
     - x 1,175.04
   * - ``hresetn``
     - 1
     - north
     - Metal2
     - x 1,173.12
   * - ``scan_*``
     - 12
     - north
     - Metal2
     - x 1,166.40 to 1,180.80

Every edge holds its pins in release 1.0's order, which ``check_floorplan``
compares with the committed release 1.0 abstract. The TopMetal1 supply pins
follow the grid's pitch of 50.4 um over the new width.
