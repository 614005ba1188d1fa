Power grid: Metal5 straps over the rails
========================================

``make pdn`` was first run with the core Metal5 straps at a pitch of 20 rows and an offset of 9 rows, so that every strap lay on top of a Metal1 rail.
The netlist was an interim one of about 39,000 cells, built while most RTL units were still stubs, with the floorplan of the real design.
pdngen stopped after 20 s:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (626.8800, 661.2800) - (1409.2800, 676.8400) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (626.8800, 786.0200) - (1409.2800, 801.5800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels repeat at the strap pitch, one band for each strap.
The rails reach TopMetal1 through via stacks that pass Metal5, and pdngen drops a stack that would land on a strap.
The first strap of a pair is VSS by default, so the first attempt also put VSS straps over VDD rails.
Making the straps start with VDD and sit on rails of their own net left the same error, because the grid has no Metal1 to Metal5 connection and a stack into a strap of its own net is dropped too.

The straps now run midway between two rails (offset 9.5 rows, pitch 22 rows, 2.2 um wide), which leaves 0.57 um to the nearest rail.
pdngen then finished in 1.2 s, and ``check_power_grid`` found every shape of VDD and VSS connected, with 772 to 836 vias inside each calibration macro.

===============================  =========  =========
Strap placement                  Result     Time
===============================  =========  =========
on rails, either net first       PDN-0179   20 s
between rails, VDD first         clean      1.2 s
===============================  =========  =========

Static drop was not run, so the 2% budget rests on the estimate in ``flow/scripts/pdn.tcl``.
