Placement: channel blockages and the legalizer
==============================================

The macro channels carry placement blockages with a 35% density cap, so that global placement keeps general logic out while the capture registers and hold buffers still fit.
On the interim netlist of about 39,000 cells, global placement honoured the caps (11% to 20% of the channel rows filled), but detailed placement then failed after 2.5 minutes:

.. code-block:: text

   Total cells:                   46965
   Diamond Move Failure:            679
   Rip-up and replace Failure:      679
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were the capture registers, their tie cells and the pixel output buffers, all inside the two calibration channels.
The legalizer treats a blockage with a density cap as a hard one, so every cell in a channel had to leave it, and a channel open only to the west is 784 um deep, beyond the search window of 500 sites.

The caps are now made soft after global placement, which the legalizer ignores.
Detailed placement then succeeded in 20 s with an average displacement of 3.0 um and a largest one of 86.6 um.

==========================  ============  ==========  ==========
Channel blockages at DPL    Failed cells  Runtime     Max move
==========================  ============  ==========  ==========
35% cap                     679           2 min 33 s  n/a
soft                        0             21 s        86.6 um
==========================  ============  ==========  ==========
