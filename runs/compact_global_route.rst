Release 2.0 clock tree and first global route
=============================================

``make compact-grt`` built the clock tree on the placement of the trial and routed it globally at 7 threads, with the layer adjustments of release 1.0 (0.65 on Metal2, 0.35 on Metal3, 0.15 on Metal4 and Metal5).
The clock tree stage took 36 min, about as long as release 1.0's, most of it in the trim of the buffers above the gates, and the repair after it and the global route another 10 min.

Clock tree
----------

At the slow corner the ``core_clk`` registers are reached between 1.991 and 2.432 ns (release 1.0: 1.989 and 2.370), a spread of 0.441 ns on placement parasitics, under the limits of 2.7 ns and 0.6 ns.
Each macro clock leads the registers' mean arrival as planned, by 0.437 to 0.558 ns at the slow corner:

===========  ===============  ===============
Macro        Lead, 1.0 (ns)   Lead, 2.0 (ns)
===========  ===============  ===============
band_ram0    0.470            0.454
band_ram1    0.485            0.523
cal_ram0     0.494            0.437
cal_ram1     0.495            0.438
cal_ram2     0.479            0.500
table_ram    0.544            0.558
===========  ===============  ===============

The hold repair after the tree added 332 delay cells (release 1.0: 274), and setup after it read +0.075 ns at the slow corner.

Global route
------------

The first route left overflow, which the router's extra iterations removed at the 13th, as in release 1.0:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 13/50
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          121706         77320           63.53%             0 /  0 /  0
   Metal3          299260        158343           52.91%             0 /  0 /  0
   Metal4          296649         65317           22.02%             0 /  0 /  0
   Metal5          358369         58322           16.27%             0 /  0 /  0
   Total          1075984        359302           33.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3457260 um

Release 1.0 used 50.6% of Metal2 and 41.6% of Metal3 with 3,100,075 um of wire.
The smaller core has fewer tracks for the same nets, so every layer is fuller. The wire is 12% longer, with the lane array and the kernel register spread into the rows west of the centre.

.. figure:: ../doc/images/compact_congestion.png
   :width: 100%

   Congestion of the first global route of release 2.0 (``make compact-congestion``).
   Green is free and dark red full, and the macros are drawn full.

The map shows the upper channel's mouth, at the west end of the column between the code table and the middle calibration macro, no fuller than the centre around it.
The busiest area is north-west of the centre, between the monitor above the band buffers and the lane array.
It has no overflow after the extra iterations.

Timing
------

On the global-route parasitics before repair the slow corner read a setup WNS of -3.020 ns on 830 endpoints (release 1.0: -0.549 ns on 48), with 226 slew and 137 capacitance misses on long nets.
Repair fixed every one with 312 buffers, setup ended at +0.032 ns and hold at +0.031 ns at the slow corner, and the incremental route after it had no overflow.
The hold margin of 0.06 ns was not reached everywhere (RSZ-0064), as in release 1.0, and the routed stages repair hold again.

==================================  ===============  ===============
Global route                        Release 1.0      Release 2.0
==================================  ===============  ===============
Setup WNS, slow, before repair      -0.549 ns        -3.020 ns
Setup WNS, slow, after repair       -0.031 ns        +0.032 ns
Hold WNS, after repair              +0.033 ns        +0.031 ns
Cells                               39,192           40,312
Antenna diodes                      41               141
Overflow                            0                0
==================================  ===============  ===============

With no overflow and setup met, the layout went on to detailed routing.

Second floorplan: release 1.0's pin order
-----------------------------------------

The placer of the first floorplan had put the scan outputs and ``scan_mode`` in another order than release 1.0 along the north edge (6 of the 106 north pins), since it orders the pins within each group by their nets.
The floorplan now takes each group's order from the committed release 1.0 abstract, and ``check_floorplan`` compares the order on every edge (``port_order``).
Release 1.0's floorplan database is unchanged by it, byte for byte.
The layout was built again from the floorplan, and this second run is the one that goes on:

==================================  ===============  ===============
After the tree and global route     First floorplan  Second floorplan
==================================  ===============  ===============
Register spread, slow, placement    0.441 ns         0.520 ns
Setup WNS, slow, after the tree     +0.075 ns        +0.421 ns
Hold delay cells after the tree     332              301
Setup WNS, slow, global route       +0.032 ns        -0.115 ns (8 endpoints)
Hold WNS, global route              +0.031 ns        +0.041 ns
Metal3 usage                        52.9%            50.6%
Wire length                         3,457,260 um     3,263,040 um
Overflow                            0                0
==================================  ===============  ===============

The second run misses setup at global route by 0.115 ns on 8 endpoints, which the repair after detailed routing, on extracted parasitics, is there to take; release 1.0 went on from -0.031 ns.
Its register spread is 0.520 ns on placement parasitics, near the 0.6 ns limit, and the trim of the routed tree in the ECO stage judges it again.
