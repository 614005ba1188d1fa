Trial synthesis for the lane count
==================================

The lane count ``LANES`` is chosen from 9, 11, 13, 16 and 21, as the value whose synthesized logic cells (buffers and ties aside) come nearest 32,000.
Each value was synthesized from the same RTL with ``flow/synth/synth.tcl`` at the slow corner (1.08 V, 125 C), one output folder per value:

.. code-block:: sh

   LANES=21 TMPDIR=/tmp SYNTH_DIR=build/fpr_engine/lanes_21 yosys -c flow/synth/synth.tcl

The run at 16 lanes wrote the default ``build/fpr_engine/1_synth.v``.
A run takes about 25 s and 430 MB.

Report lines at 16 lanes (``synth_cells.txt`` and the Yosys log):

.. code-block:: text

   12. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
   Converted 531 FFs.
   macros        6
   cells         29785
   logic cells   29778
   buffers       5
   ties          2
   flops         5792
   clock gates   197
   gated flops   5632
   gated share   97.2%

Results
-------

Cells and area are those of the standard cells, without the six macros.

======  ======  ===========  =====  ===========  ============  ===========  ==========
Lanes   Cells   Logic cells  Flops  Clock gates  Gated flops   Gated share  Area (mm2)
======  ======  ===========  =====  ===========  ============  ===========  ==========
9       22,785  22,778       5,112  175          4,952         96.9%        0.425
11      24,714  24,707       5,352  182          5,192         97.0%        0.455
13      26,919  26,912       5,528  188          5,368         97.1%        0.483
16      29,785  29,778       5,792  197          5,632         97.2%        0.522
21      35,143  35,136       6,362  214          6,202         97.5%        0.596
======  ======  ===========  =====  ===========  ============  ===========  ==========

Each lane adds about 1,070 logic cells and 88 flops (coefficient, product and accumulator in the lane, and its hold register in the scaler).
The rest of the engine is about 12,600 logic cells, against 12,000 estimated before synthesis.
The 160 flops that no gate covers are synchronizer stages, state registers, single-cycle strobes and the pixel output registers.

Decision
--------

``LANES`` stays at 16.
Its 29,778 logic cells are 2,222 below 32,000, while 21 lanes give 35,136, which is 3,136 above.
The margin is small: if the logic outside the lanes shrinks by more than about 450 cells, 21 lanes come nearer.
The count is therefore taken again at RTL freeze.

Timing at 16 lanes was read in OpenROAD on the synthesized netlist, after ``repair_design`` for fanout and with ideal clocks and no wires, against the functional constraints.
The product path arrives at 4.51 ns (slack 4.97 ns) and the accumulate at 4.22 ns (slack 5.26 ns).
The worst core_clk path is the calibration read into its capture register, 7.64 ns with 1.86 ns of slack.
No negative setup slack was found.

Not checked
-----------

The RTL was taken as it stood when every unit had first been filled in, before any testbench run on it, so the count will move.
No run was placed, so the placed cell count, hold buffers and wire delays are not known yet.
The SRAM timing comes from the kit's slow Liberty views.
