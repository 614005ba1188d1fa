Global route: the mouth of the upper calibration channel
========================================================

``make grt`` routes the clock-tree database globally on Metal2 to Metal5.
With the layer adjustments that the placement report used (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), the router ran all 50 extra iterations and stopped with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          157969         75152           47.57%             0 /  1 /  9
   Metal3          292505        140342           47.98%             1 /  0 / 35
   Metal4          385707         52185           13.53%             0 /  1 / 13
   Metal5          462625         57466           12.42%             2 /  0 / 20
   Total          1298806        325145           25.03%             3 /  2 / 77
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 76 congested gcells lie between x 1,350 and 1,450 um and y 700 and 1,000 um, along the west edge of the calibration column around the mouth of the upper channel (y 828 to 930 um).
The whole design uses a quarter of its resources, so the cause is local.
Correction's prefetch words (``u_correct.g_word``, 516 cells) are placed at x 1,084 to 1,349 um and y 820 to 1,100 um, right at that mouth.
The read data of all three calibration macros (``cal_rd_data0`` to ``cal_rd_data2``), the address and the write data meet them there, so most of the congested nets run east and west.
With Metal3 derated by half, a 7.2 um gcell at the mouth offered 17 to 22 horizontal tracks, and every overflow was one or two wires.

Metal2 is kept at 0.65, because a crowded Metal2 slows detailed routing most, and Metal3 goes to 0.35.
The placement report reads the same setting, so its congestion figure now follows the router's.

==================================  ==========  ==================  ===========
Adjustment, Metal2 / 3 / 4 / 5      Overflow    Metal3 resources    Route time
==================================  ==========  ==================  ===========
0.65 / 0.5 / 0.15 / 0.15            77          292,505             4 min 45 s
0.5 / 0.4 / 0.15 / 0.15             0           352,970             51 s
0.65 / 0.35 / 0.15 / 0.15           0           388,870             49 s
==================================  ==========  ==================  ===========

The last row is the flow's setting.
Before repair the slow corner then reads a setup WNS of -0.597 ns on 44 endpoints, against +0.370 ns after the tree on placement parasitics.
Repair on the global-route parasitics, with the 40% slew and capacitance margin described in the routing record, resized 64 cells and added 211 buffers, and setup ended at -0.011 ns on two endpoints.
The incremental routes after it left no overflow.

The mouth stays the busiest place in the core.
Keeping the prefetch words west of the mouth, nearer the rest of correction, would take the pressure off for good. That is a placement change and was not tried.
