Release 2.0 placement trial
===========================

``make compact-place`` ran the release 2.0 stages through placement at 7 threads, on a fresh synthesis of release 1.3's patched copies.
The synthesized netlist equals release 1.3's byte for byte (522,295 um2 of standard cells), and in the outline of the Specification, section Release 2.0, it fills 63.9% of the core with the macros.
Synthesis to the placement report took 3 min 38 s.

The trial asked the placer for a density of 0.66, which it raised:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6600 is too low for the available free area.
   Automatically adjusting to uniform density 0.6800.
   [INFO GPL-1004] Minimum Feasible Density        0.6800 (cell_area / free_area)
   [INFO GPL-0110] Timing-driven: new target density: 0.7216944
   [INFO GPL-1014] Final placement area: 799720.48 (+4.64%)

Release 1.0 ran at 0.60 against a minimum feasible density of 0.50.
The setting of release 2.0 is therefore 0.68, the density that the trial ran at, and the run at that setting gave the same placement and the same report as the trial.
The four ``core_clk`` chains hold 1,430 flops each and the ``hclk`` chain 90.

Placed timing, ideal clocks and placement parasitics, slow corner:

==========  ================  ================  ================  ================
Group       Setup, 1.0 (ns)   Setup, 2.0 (ns)   Hold, 1.0 (ns)    Hold, 2.0 (ns)
==========  ================  ================  ================  ================
product     1.631             0.791             0.502             0.506
accumulate  1.830             1.778             0.486             0.492
macro_read  1.658             1.055             5.102             5.112
core_clk    0.512             0.218             -0.504            -0.517
hclk        6.979             6.924             0.305             0.324
==========  ================  ================  ================  ================

The product, accumulate and macro read groups keep positive setup slack, as the specification requires at placement.
The product group lost most.
Its worst path starts at a broadcast sample register that synthesis shares between lanes, whose inverter drives seven loads with a slew of 1.59 ns before the placement buffers.
The lane array is spread wider than in release 1.0, into the rows below the band buffers, so the broadcast wires are longer.
The hold misses are the macro inputs (150 endpoints at slow), which the hold repair after the clock tree takes.

Region fill of the placed cells, from ``flow/compact/region_fill.txt``:

=====================  ==========  ===========  =====  ================================
Region                 Rows (um2)  Cells (um2)  Fill   Most flops
=====================  ==========  ===========  =====  ================================
west above             258,663     152,362      0.589  monitor, kernel, registers
west below             260,993     158,343      0.607  kernel, lanes, monitor
ingress channel        34,954      11,902       0.341  ingress, buffer write and read
centre                 467,120     263,957      0.565  lanes, scaler, correction
north centre           95,208      56,666       0.595  monitor scores, hop control
lower calibration      73,011      14,524       0.199  calibration capture
upper calibration      24,337      5,657        0.232  calibration capture
total                  1,214,287   663,412      0.546
=====================  ==========  ===========  =====  ================================

Release 1.0's placement, read by the same script, fills 40.4% of its rows (658,591 of 1,630,342 um2), with 0.444 in the centre and 0.487 below the band buffers.

The channels' partial blockages held: the calibration channels are filled to a fifth, with the capture registers, and the ingress channel to a third.
The kernel register is spread over the west and the centre, with 673 of its flops below the band buffers and 139 above them.

Not checked here: routability, which the first global route judges, and the clock tree.
