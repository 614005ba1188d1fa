First placement of the full netlist
===================================

``make ci-flow`` and ``make report`` were run on the RTL with every unit in place, at 16 lanes and 4 threads.
Synthesis gave 29,785 cells and 519,465 um2 of standard cells, so the floorplan script sized the core to 2,131.20 by 1,330.56 um (aspect 1.602), for a starting utilization of 54.0% with the six macros.

Stage times were 33 s for synthesis, 3 s for the floorplan, 1 s each for scan replacement and the grid, 2 min 13 s for global placement, 3 s for stitching, 18 s for repair and detailed placement, 52 s for the CI checks of both modes and about 5 min for the report, most of it global routing and the static drop analysis.
A second global placement from the same grid database gave a byte-identical result.

Global placement ran routability and timing driven on the scan netlist and ended at an overflow of 0.0997 (iteration 1,509).
Repair then added 1,182 buffers on 105 nets (the scan enable among them), 242 port buffers and 3,265 tie cells, and the legalizer moved cells 3.2 um on average.
The four ``core_clk`` chains hold 1,429 flops each and the ``hclk`` chain 90.
``check_floorplan`` passed every item, and the CI checks found, with the constraints of both modes, no unmatched constraint, no unconstrained endpoint, legal macros and every supply pin on the grid.

Placed timing, ideal clocks, placement parasitics:

=======  ==========  ==============  ==============  ============
Corner   Group       Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
=======  ==========  ==============  ==============  ============
slow     product     1.333           0               0.499
slow     accumulate  0.599           0               0.488
slow     macro_read  1.589           0               5.115
slow     core_clk    0.501           0               -0.507
slow     hclk        7.044           0               0.307
slow     scan        -2.444          -13.567         0.481
fast     product     6.241           0               0.176
fast     accumulate  5.931           0               0.172
fast     macro_read  6.705           0               1.852
fast     core_clk    4.355           0               -0.211
fast     hclk        8.443           0               0.096
fast     scan        -1.298          -7.274          0.168
=======  ==========  ==============  ==============  ============

The product, accumulate and macro read groups keep positive setup slack at the slow corner, as the plan requires at placement.
The worst functional ``core_clk`` path runs from the monitor's score select to the score registers.
The 148 hold misses at slow are macro data and address inputs (``u_band_ram1.u_macro/A_DIN[45]`` at -0.507 ns), as budgeted for hold repair after the clock tree.
The scan misses are the first flop of each chain and the scan outputs: the functional constraints give ``scan_in`` and ``scan_out`` the 10 ns shift budget against the 10 ns ``core_clk`` period, so no placement can meet them.

The channel figures below are with the final grid (TopMetal1 straps every 50.4 um, see the record on static drop).
Rows and cells are areas in um2.

================================  =======  ======  ==========  ========
Channel                           Rows     Cells   Used        Overflow
================================  =======  ======  ==========  ========
ingress (band buffers)            33,820   10,101  29.9%       0
lower calibration                 77,130   14,375  18.6%       0
upper calibration                 44,498   8,383   18.8%       23
================================  =======  ======  ==========  ========

Global routing with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left 34 overflows (21 on Metal5, 9 on Metal3, 4 on Metal4).
The first grid, with straps every 100.8 um, left 7.
Most of them sit at the west mouth of the upper calibration channel (x 1,390 um, y 835 to 936 um), where the read data, address and write data of the top macro enter beside the correction logic.
Total utilization after placement is 59%.

Not run: clock tree, detailed routing and ``signoff run --early``.
