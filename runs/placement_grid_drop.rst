Power grid: TopMetal1 pitch and static drop
===========================================

The report stage runs a vectorless static drop analysis on the placed design at the slow corner, with every input toggling at 0.1 and the grid fed over its TopMetal1 pins.
The design then draws 71.5 mW, which the xor trees of the datapath inflate beyond what the bench will show.

With TopMetal1 straps 6 um wide every 100.8 um, the drop exceeded the 2% budget on both rails:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 3.65e-02 V
   Percentage drop  : 3.38 %

The worst nodes lie on two rails at y 1,172 to 1,176 um, between straps at x 741 and 842 um, under a cluster of xor cells and buffers of up to 0.26 mW each.
Every rail had its stack at every strap, so the drop is the rail's own resistance (0.31 ohm/um) over a loaded span of 100 um.
Rail drop grows with the square of the strap pitch, so the straps were halved in width and pitch, which keeps the share of Metal2 to Metal5 that the rail stacks take at 12%.

=====================  ===========  ===========  ===================
TopMetal1 straps       VDD drop     VSS drop     Global route overflow
=====================  ===========  ===========  ===================
6 um every 100.8 um    31.9 mV      36.5 mV      7
3 um every 50.4 um     17.5 mV      12.4 mV      34
=====================  ===========  ===========  ===================

The drop is now 1.6% and 1.2% of 1.08 V.
The extra stacks cost routing resources, and the overflow rose at the mouth of the upper calibration channel.
The drop with the bench's activity and the chip's real feed points has not been run.
